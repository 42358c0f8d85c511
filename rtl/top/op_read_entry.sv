// ============================================================================
// op_read_entry.sv : one read entry of the ordering point
// ============================================================================

module op_read_entry
  import ring_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   checks_held,  // functional checks off (check_hold)
  input  logic                   scan_en,

  // allocation from the ejected request
  input  logic                   allocate,
  input  logic [3:0]             request_opcode,
  input  logic [TXN_WIDTH-1:0]   request_txn,
  input  logic [11:0]            request_reserved,
  input  logic [47:0]            request_address,
  input  logic [STAMP_WIDTH-1:0] timestamp,

  // ring events
  input  logic                   issue,
  input  logic                   combined_sent,
  input  logic                   snoop_returned,
  input  logic                   complete_grant,
  input  logic                   writeback_issued,

  // responses for this entry's tag, one bit per stop
  input  logic [N_STOPS-1:0]     response_hit,
  input  logic [N_STOPS-1:0]     response_shared,
  input  logic [N_STOPS-1:0]     response_forward,
  input  logic [N_STOPS-1:0]     response_retry,

  // completion from the requester
  input  logic                   comp_ack_valid,
  input  logic [TXN_WIDTH-1:0]   comp_ack_txn,

  // state for the scheduler
  output logic                   valid,
  output logic                   waiting,
  output logic                   due,
  output logic                   released,
  output logic                   parked,
  output logic                   busy,
  output logic                   combined_ready,
  output logic                   complete_request,
  output logic                   retried,
  output logic                   freed,
  output logic                   reservation_release,

  // message fields
  output logic [3:0]             opcode,
  output logic [TXN_WIDTH-1:0]   txn,
  output logic [11:0]            reserved,
  output logic [47:0]            address,
  output logic [STAMP_WIDTH-1:0] stamp,
  output logic [3:0]             result
);

  typedef enum logic [2:0] {
    PHASE_IDLE     = 3'd0,
    PHASE_WAIT     = 3'd1,
    PHASE_SNOOP    = 3'd2,
    PHASE_DUE      = 3'd3,
    PHASE_PARKED   = 3'd4,
    PHASE_RELEASED = 3'd5,
    PHASE_COMBINED = 3'd6,
    PHASE_DONE     = 3'd7
  } phase_t;

  phase_t               phase;
  logic [1:0]           retry_count;
  logic                 writeback_seen;
  logic                 behind_writeback;
  logic                 acknowledged;
  logic                 returned;
  logic [N_STOPS-1:0]   responded;
  logic                 any_shared;
  logic                 any_forward;
  logic                 any_retry;

  // ==========================================================================
  // Decoded state
  // ==========================================================================

  logic comp_ack;
  logic writeback_after_issue;
  logic counted_retry;
  logic counted_reissue;
  logic park;
  logic retry_done;

  assign valid          = phase != PHASE_IDLE;
  assign waiting        = phase == PHASE_WAIT;
  assign due            = phase == PHASE_DUE;
  assign released       = phase == PHASE_RELEASED;
  assign parked         = phase == PHASE_PARKED;
  assign combined_ready = phase == PHASE_COMBINED;

  assign busy = (valid && !waiting) || parked;

  assign complete_request = (phase == PHASE_SNOOP) && returned && (&responded);
  assign retried          = any_retry;

  assign comp_ack = comp_ack_valid && (comp_ack_txn == txn) && valid && !waiting;

  // a writeback issued in this very cycle also counts as after the issue
  assign writeback_after_issue = writeback_seen || writeback_issued;
  assign retry_done            = complete_grant && any_retry;
  assign counted_retry         = retry_done && !writeback_after_issue;
  assign counted_reissue       = counted_retry && (retry_count != 2'd2);
  assign park                  = counted_retry && (retry_count == 2'd2);

  assign reservation_release = retry_done;

  assign freed = (combined_ready && combined_sent && (acknowledged || comp_ack))
              || ((phase == PHASE_DONE) && comp_ack);

  always_comb begin
    result                                     = '0;
    result[RESULT_SHARED_BIT - REQ_RESULT_LO] = any_shared;
    result[RESULT_FWD_BIT - REQ_RESULT_LO]    = any_forward;
    result[RESULT_PARKED_BIT - REQ_RESULT_LO] = behind_writeback;
    result[RESULT_CR_BIT - REQ_RESULT_LO]     = 1'b1;
  end

  // ==========================================================================
  // Phase
  // ==========================================================================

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
        PHASE_WAIT, PHASE_DUE, PHASE_RELEASED: begin
          if (issue) begin
            phase <= PHASE_SNOOP;
          end
        end
        PHASE_SNOOP: begin
          if (complete_grant) begin
            if (!any_retry) begin
              phase <= PHASE_COMBINED;
            end
            else if (park) begin
              phase <= PHASE_PARKED;
            end
            else begin
              phase <= PHASE_DUE;
            end
          end
        end
        PHASE_PARKED: begin
          if (writeback_issued) begin
            phase <= PHASE_RELEASED;
          end
        end
        PHASE_COMBINED: begin
          if (combined_sent) begin
            phase <= freed ? PHASE_IDLE : PHASE_DONE;
          end
        end
        default: begin
          if (freed) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Retry and writeback flags
  // ==========================================================================

  // these flags are set up at allocation and issue, so they need no reset
  always_ff @(posedge clk) begin
    if (allocate) begin
      retry_count <= 2'd0;
    end
    else if (counted_reissue) begin
      retry_count <= retry_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate || issue) begin
      writeback_seen <= 1'b0;
    end
    else if (writeback_issued && valid && !waiting) begin
      writeback_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      behind_writeback <= released;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      acknowledged <= 1'b0;
    end
    else if (comp_ack) begin
      acknowledged <= 1'b1;
    end
  end

  // ==========================================================================
  // Response collection
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (issue) begin
      returned    <= 1'b0;
      responded   <= '0;
      any_shared  <= 1'b0;
      any_forward <= 1'b0;
      any_retry   <= 1'b0;
    end
    else begin
      returned    <= returned || snoop_returned;
      responded   <= responded | response_hit;
      any_shared  <= any_shared || (|(response_hit & response_shared));
      any_forward <= any_forward || (|(response_hit & response_forward));
      any_retry   <= any_retry || (|(response_hit & response_retry));
    end
  end

  // ==========================================================================
  // Message fields
  // ==========================================================================

  logic request_clk;
  logic stamp_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    opcode   <= request_opcode;
    txn      <= request_txn;
    reserved <= request_reserved;
    address  <= request_address;
  end

  // Only a counted reissue goes out with a new stamp. A parked read keeps
  // the stamp of its last counted issue.
  clock_gate u_stamp_gate (
    .clk         (clk),
    .enable      (allocate || counted_reissue),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    stamp <= timestamp;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  allocate_free_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    (power_up_done(rst_n) && allocate) |-> !valid);

  one_response_per_stop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !(|(responded & response_hit)));

  issue_when_eligible: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    (power_up_done(rst_n) && issue) |-> (waiting || due || released));

endmodule
