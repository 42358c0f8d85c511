// ============================================================================
// register_host.sv : host side of the register port on clk_reg
// ============================================================================

module register_host
  import ring_tb_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  output logic        reg_req_valid,
  input  logic        reg_req_ready,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  output logic        reg_rsp_ready,
  input  logic [31:0] reg_rsp_rdata,
  input  logic        reg_rsp_error
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 400;

  // The host drives on the falling edge and samples 1 ns later, away from
  // the rising edges on which the design moves and after its own drive, so
  // that every simulator sees the same values. What is sampled then is what
  // the next rising edge takes: a request seen valid and ready is accepted
  // at that edge, and ready must not be sampled again after it.
  localparam realtime SAMPLE_DELAY = 1.0ns;

  // The register side starts unknown and leaves its state behind only once
  // rst_reg_n has been low for this many clk_reg cycles, beyond the depth
  // of its synchronizer and reset pipeline. The port is neither driven nor
  // judged before.
  localparam int RESET_CYCLES = 16;

  int              outstanding;
  int              acceptances;
  int              accesses;
  longint unsigned reset_cycles;
  bit              reset_acted;
  longint unsigned reg_cycle;
  longint unsigned accept_cycle;
  longint unsigned taken_ring_cycle;
  longint unsigned answered_ring_cycle;
  longint unsigned first_ready_cycle;
  bit              ready_awaited;
  bit              trace_accesses;

  initial begin
    trace_accesses = $test$plusargs("trace_registers");
    reg_req_valid = 1'b0;
    reg_req_write = 1'b0;
    reg_req_addr  = '0;
    reg_req_wdata = '0;
    reg_rsp_ready = 1'b1;
    outstanding   = 0;
    acceptances   = 0;
    accesses      = 0;
    reset_cycles  = 0;
    reset_acted   = 1'b0;
    reg_cycle     = 0;
    accept_cycle  = 0;
    first_ready_cycle = 0;
    ready_awaited = 1'b0;
  end

  // ==========================================================================
  // Access server
  // ==========================================================================

  // Steps queued by the test sequence are served in order by this one
  // process, so the access sequence exists once.
  initial begin
    register_step step;
    forever begin
      while (register_queue.size() == 0) @(negedge clk_reg);
      step = register_queue.pop_front();
      access(step.kind == STEP_WRITE || step.kind == STEP_WRITE_ERROR, step.address, step.data,
             step.read_data, step.error, step.lost);
      step.taken_cycle = taken_ring_cycle;
      step.answered_cycle = answered_ring_cycle;
      step.done = 1'b1;
    end
  end

  // ==========================================================================
  // Port rules
  // ==========================================================================

  // Ready must be low while the register domain is in reset, once the reset
  // synchronizer has had six cycles to act, and no response may appear
  // without an access.
  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  always @(negedge clk_reg) begin
    #(SAMPLE_DELAY);
    if (rst_reg_n === 1'b0) begin
      reset_cycles = reset_cycles + 1;
      if (reset_cycles >= RESET_CYCLES) reset_acted = 1'b1;
      outstanding = 0;
      ready_awaited = 1'b1;
      if (reset_acted && reset_cycles >= 6 && reg_req_ready === 1'b1) begin
        report_error("register port: reg_req_ready is high while rst_reg_n is low");
      end
    end
    else begin
      reset_cycles = 0;
    end
    if (reset_acted && rst_reg_n === 1'b1) begin
      if (ready_awaited && reg_req_ready === 1'b1) begin
        first_ready_cycle = reg_cycle;
        ready_awaited = 1'b0;
      end
      if (reg_rsp_valid === 1'b1 && reg_rsp_ready === 1'b1) begin
        if (outstanding == 0) begin
          report_error($sformatf("register port: response without an access (rdata %h error %0d)", reg_rsp_rdata, reg_rsp_error));
        end
        else begin
          outstanding--;
        end
      end
      if (reg_req_valid === 1'b1 && reg_req_ready === 1'b1) begin
        outstanding++;
        acceptances++;
      end
    end
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  // One access at a time. The request stays valid until reg_req_ready is
  // high, so an access started during a reset is taken in the first cycle
  // that ready is high. Ready can stay high for a few cycles after the reset
  // input falls, and a request taken then is lost with the reset, so the
  // host counts only a handshake outside the reset. A register-domain reset
  // after the request was taken loses the access: lost is then set and
  // nothing is returned.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit lost);
    int          waited;
    int          acceptances_before;
    bit          stall;
    logic [31:0] held_data;
    logic        held_error;
    read_data = '0;
    error = 1'b0;
    lost = 1'b0;
    taken_ring_cycle = 0;
    answered_ring_cycle = 0;

    @(negedge clk_reg);
    acceptances_before = acceptances;
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr  = address;
    reg_req_wdata = data;

    // request handshake
    waited = 0;
    forever begin
      #(SAMPLE_DELAY);
      if (reset_acted && reg_req_ready === 1'b1 && rst_reg_n === 1'b1) break;
      @(negedge clk_reg);
      if (reset_acted && rst_reg_n === 1'b1) waited++;
      if (waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("register port: request to %h not taken within %0d cycles", address, TIMEOUT_CYCLES));
        reg_req_valid = 1'b0;
        lost = 1'b1;
        return;
      end
    end
    accept_cycle = reg_cycle;
    taken_ring_cycle = ring_cycle;
    accesses++;
    if (trace_accesses) $display("register %.3f ns: %s %h taken, rst_reg_n %b", $realtime, write ? "write" : "read", address, rst_reg_n);
    @(negedge clk_reg);
    reg_req_valid = 1'b0;
    #(SAMPLE_DELAY);
    if (rst_reg_n === 1'b1 && acceptances != acceptances_before + 1) begin
      report_error($sformatf("register port: request to %h accepted %0d times", address, acceptances - acceptances_before));
    end

    // response, with reg_rsp_ready held low for two cycles on every third
    // access, while the response must wait unchanged
    stall = accesses % 3 == 0;
    if (stall) reg_rsp_ready = 1'b0;
    waited = 0;
    forever begin
      if (rst_reg_n !== 1'b1) begin
        reg_rsp_ready = 1'b1;
        lost = 1'b1;
        return;
      end
      if (reg_rsp_valid === 1'b1 && stall) begin
        held_data = reg_rsp_rdata;
        held_error = reg_rsp_error;
        repeat (2) begin
          @(negedge clk_reg);
          #(SAMPLE_DELAY);
          if (rst_reg_n !== 1'b1) begin
            reg_rsp_ready = 1'b1;
            lost = 1'b1;
            return;
          end
          if (reg_rsp_valid !== 1'b1 || reg_rsp_rdata !== held_data || reg_rsp_error !== held_error) begin
            report_error($sformatf("register port: the response to %h changed while reg_rsp_ready was low", address));
          end
        end
        @(negedge clk_reg);
        reg_rsp_ready = 1'b1;
        stall = 1'b0;
        #(SAMPLE_DELAY);
        continue;
      end
      if (reg_rsp_valid === 1'b1) begin
        answered_ring_cycle = ring_cycle;
        read_data = reg_rsp_rdata;
        error = reg_rsp_error;
        if (trace_accesses) $display("register %.3f ns: %h answered %h error %0d", $realtime, address, read_data, error);
        if (write && !error && read_data !== 32'd0) begin
          report_error($sformatf("register port: write to %h answered with rdata %h, expected zero", address, read_data));
        end
        return;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("register port: no response to the access of %h within %0d cycles", address, TIMEOUT_CYCLES));
        lost = 1'b1;
        return;
      end
      @(negedge clk_reg);
      #(SAMPLE_DELAY);
    end
  endtask

endmodule
