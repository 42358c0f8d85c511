// ============================================================================
// xcheck_reset_tb.sv : control outputs of ring_top known after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_reset_tb;
  import ring_pkg::*;

  localparam int  CHAINS            = N_STOPS * TILE_CHAINS + TOP_CHAINS;
  localparam real RING_PERIOD       = 0.943;
  localparam real REG_PERIOD        = 10.0;
  localparam int  RESET_REG_CYCLES  = 16;
  localparam int  SETTLE_REG_CYCLES = 12;
  localparam int  CHECK_RING_CYCLES = 400;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_ring   = 1'b0;
  logic clk_reg    = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_reg_n  = 1'b0;

  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  always #(REG_PERIOD / 2)  clk_reg  = ~clk_reg;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [N_STOPS-1:0]              agent_req_credit;
  logic [N_STOPS-1:0]              agent_snp_valid;
  logic [N_STOPS*MSG_WIDTH-1:0]    agent_snp_data;
  logic [N_STOPS-1:0]              agent_rsp_credit;
  logic [N_STOPS-1:0]              agent_wdat_credit;
  logic [N_STOPS-1:0]              agent_rdat_valid;
  logic [N_STOPS*HEADER_WIDTH-1:0] agent_rdat_header;
  logic [N_STOPS*BEAT_WIDTH-1:0]   agent_rdat_data;
  logic [N_STOPS-1:0]              agent_link_up;
  logic                            reg_req_ready;
  logic                            reg_rsp_valid;
  logic [REG_WIDTH-1:0]            reg_rsp_rdata;
  logic                            reg_rsp_error;
  logic [CHAINS-1:0]               scan_out;
  logic                            shift_phase;

  // every agent and the register host stay quiet
  ring_top dut (
    .clk_ring          (clk_ring),
    .clk_reg           (clk_reg),
    .clk_test          (1'b0),
    .rst_ring_n        (rst_ring_n),
    .rst_reg_n         (rst_reg_n),
    .agent_req_valid   ('0),
    .agent_req_data    ('0),
    .agent_req_credit  (agent_req_credit),
    .agent_snp_valid   (agent_snp_valid),
    .agent_snp_data    (agent_snp_data),
    .agent_snp_credit  ('0),
    .agent_rsp_valid   ('0),
    .agent_rsp_data    ('0),
    .agent_rsp_credit  (agent_rsp_credit),
    .agent_wdat_valid  ('0),
    .agent_wdat_header ('0),
    .agent_wdat_data   ('0),
    .agent_wdat_credit (agent_wdat_credit),
    .agent_rdat_valid  (agent_rdat_valid),
    .agent_rdat_header (agent_rdat_header),
    .agent_rdat_data   (agent_rdat_data),
    .agent_rdat_credit ('0),
    .agent_link_up     (agent_link_up),
    .reg_req_valid     (1'b0),
    .reg_req_ready     (reg_req_ready),
    .reg_req_write     (1'b0),
    .reg_req_addr      ('0),
    .reg_req_wdata     ('0),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_ready     (1'b1),
    .reg_rsp_rdata     (reg_rsp_rdata),
    .reg_rsp_error     (reg_rsp_error),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .shift_phase       (shift_phase)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  bit checking    = 1'b0;
  int unknown     = 0;
  int ring_checks = 0;
  int reg_checks  = 0;

  int unknown_samples [string];

  task automatic check_known(input string name, input logic [N_STOPS-1:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        string bit_name;
        bit_name = (width == 1) ? name : $sformatf("%s[%0d]", name, bit_index);
        if (!unknown_samples.exists(bit_name)) begin
          $display("xcheck: %s is %b at %0.3f ns", bit_name, value[bit_index], $realtime);
          unknown_samples[bit_name] = 0;
        end
        unknown_samples[bit_name]++;
        unknown++;
      end
    end
  endtask

  // Ring outputs are sampled at the falling edge, half a cycle from any
  // change, and so are the register-domain ones.
  always @(negedge clk_ring) begin
    if (checking) begin
      check_known("agent_req_credit",  agent_req_credit,  N_STOPS);
      check_known("agent_snp_valid",   agent_snp_valid,   N_STOPS);
      check_known("agent_rsp_credit",  agent_rsp_credit,  N_STOPS);
      check_known("agent_wdat_credit", agent_wdat_credit, N_STOPS);
      check_known("agent_rdat_valid",  agent_rdat_valid,  N_STOPS);
      check_known("agent_link_up",     agent_link_up,     N_STOPS);
      ring_checks++;
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      check_known("reg_req_ready", N_STOPS'(reg_req_ready), 1);
      check_known("reg_rsp_valid", N_STOPS'(reg_rsp_valid), 1);
      check_known("reg_rsp_error", N_STOPS'(reg_rsp_error), 1);
      check_known("shift_phase",   N_STOPS'(shift_phase),   1);
      reg_checks++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Both resets are released away from either clock edge, as an
    // asynchronous source would release them.
    repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    #(REG_PERIOD / 4);
    rst_ring_n = 1'b1;
    rst_reg_n  = 1'b1;

    repeat (SETTLE_REG_CYCLES) @(posedge clk_reg);
    checking = 1'b1;
    repeat (CHECK_RING_CYCLES) @(posedge clk_ring);
    @(posedge clk_reg);
    checking = 1'b0;

    // a stop still in reset would make the window meaningless
    if (agent_link_up !== '1 || reg_req_ready !== 1'b1) begin
      $error("xcheck: FAIL, reset not complete: agent_link_up %b, reg_req_ready %b",
             agent_link_up, reg_req_ready);
      $fatal(1);
    end
    foreach (unknown_samples[bit_name]) begin
      $display("xcheck: %s unknown in %0d samples", bit_name, unknown_samples[bit_name]);
    end
    if (unknown != 0 || ring_checks == 0 || reg_checks == 0) begin
      $error("xcheck: FAIL, %0d unknown control output bits", unknown);
      $fatal(1);
    end
    $display("xcheck: PASS, control outputs known in %0d ring and %0d register cycles after reset",
             ring_checks, reg_checks);
    $finish;
  end

endmodule
