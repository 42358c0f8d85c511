// ============================================================================
// op_writeback_entry.sv : one writeback entry of the ordering point
// ============================================================================

module op_writeback_entry
  import ring_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   checks_held,  // functional checks off (check_hold)
  input  logic                   scan_en,

  // allocation from the ejected request
  input  logic                   allocate,
  input  logic [TXN_WIDTH-1:0]   request_txn,
  input  logic [11:0]            request_reserved,
  input  logic [47:0]            request_address,
  input  logic [STAMP_WIDTH-1:0] timestamp,

  // ring events
  input  logic                   issue,
  input  logic                   combined_sent,
  input  logic                   snoop_returned,
  input  logic                   complete_grant,

  // responses for this entry's tag, one bit per stop
  input  logic [N_STOPS-1:0]     response_hit,

  // state for the scheduler
  output logic                   valid,
  output logic                   waiting,
  output logic                   combined_ready,
  output logic                   complete_request,
  output logic                   freed,

  // message fields
  output logic [TXN_WIDTH-1:0]   txn,
  output logic [11:0]            reserved,
  output logic [47:0]            address,
  output logic [STAMP_WIDTH-1:0] stamp
);

  typedef enum logic [1:0] {
    PHASE_IDLE     = 2'd0,
    PHASE_WAIT     = 2'd1,
    PHASE_SNOOP    = 2'd2,
    PHASE_COMBINED = 2'd3
  } phase_t;

  phase_t             phase;
  logic               returned;
  logic [N_STOPS-1:0] responded;

  // ==========================================================================
  // Decoded state
  // ==========================================================================

  assign valid            = phase != PHASE_IDLE;
  assign waiting          = phase == PHASE_WAIT;
  assign combined_ready   = phase == PHASE_COMBINED;
  assign complete_request = (phase == PHASE_SNOOP) && returned && (&responded);
  assign freed            = combined_ready && combined_sent;

  // ==========================================================================
  // Phase
  // ==========================================================================

  // A writeback snoop is never answered RETRY by a stop, so it always ends
  // in a combined response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end
    else begin
      case (phase)
        PHASE_IDLE: begin
          if (allocate) begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (issue) begin
            phase <= PHASE_SNOOP;
          end
        end
        PHASE_SNOOP: begin
          if (complete_grant) begin
            phase <= PHASE_COMBINED;
          end
        end
        default: begin
          if (combined_sent) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Response collection
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (issue) begin
      returned  <= 1'b0;
      responded <= '0;
    end
    else begin
      returned  <= returned || snoop_returned;
      responded <= responded | response_hit;
    end
  end

  // ==========================================================================
  // Message fields
  // ==========================================================================

  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    txn      <= request_txn;
    reserved <= request_reserved;
    address  <= request_address;
    stamp    <= timestamp;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  allocate_free_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    (power_up_done(rst_n) && allocate) |-> !valid);

  one_response_per_stop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !(|(responded & response_hit)));

endmodule
