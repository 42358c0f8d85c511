// ============================================================================
// tile_link.sv : agent link status and credit grants
// ============================================================================

module tile_link
  import ring_pkg::*;
#(
  parameter int DEPTH = BEAT_DEPTH
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       checks_held,  // functional checks off (check_hold)

  // occupancy and frees
  input  logic       request_entered,
  input  logic [3:0] request_count,
  input  logic [3:0] tracker_count,
  input  logic       beat_freed,
  input  logic       response_freed,

  // agent
  output logic       agent_link_up,
  output logic       agent_req_credit,
  output logic       agent_wdat_credit,
  output logic       agent_rsp_credit
);

  localparam int BEAT_COUNT_WIDTH     = $clog2(DEPTH + 1);
  localparam int RESPONSE_COUNT_WIDTH = $clog2(RSP_DEPTH + 1);

  // ==========================================================================
  // Link status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agent_link_up <= 1'b0;
    end
    else begin
      agent_link_up <= 1'b1;
    end
  end

  // ==========================================================================
  // Request credits
  // ==========================================================================

  // Credits held by the agent count until the request is written into a
  // queue, so the one in the pin register still holds its entry.
  logic [3:0] request_credits;
  logic [3:0] request_free;
  logic [3:0] tracker_free;
  logic       request_grant;

  assign request_free  = 4'(RQ_DEPTH) - request_count;
  assign tracker_free  = 4'(WBT_DEPTH) - tracker_count;
  assign request_grant = agent_link_up && (request_credits < request_free)
                         && (request_credits < tracker_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_credits  <= '0;
      agent_req_credit <= 1'b0;
    end
    else begin
      request_credits  <= request_credits + 4'(request_grant) - 4'(request_entered);
      agent_req_credit <= request_grant;
    end
  end

  // ==========================================================================
  // Write-data credits
  // ==========================================================================

  logic [BEAT_COUNT_WIDTH-1:0] beat_credits_due;
  logic                        beat_grant;

  // a freed entry returns its credit at once
  assign beat_grant = agent_link_up && ((beat_credits_due != '0) || beat_freed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_credits_due  <= BEAT_COUNT_WIDTH'(DEPTH);
      agent_wdat_credit <= 1'b0;
    end
    else begin
      beat_credits_due  <= beat_credits_due + BEAT_COUNT_WIDTH'(beat_freed)
                           - BEAT_COUNT_WIDTH'(beat_grant);
      agent_wdat_credit <= beat_grant;
    end
  end

  // ==========================================================================
  // Response credits
  // ==========================================================================

  logic [RESPONSE_COUNT_WIDTH-1:0] response_credits_due;
  logic                            response_grant;

  assign response_grant = agent_link_up && ((response_credits_due != '0) || response_freed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_credits_due <= RESPONSE_COUNT_WIDTH'(RSP_DEPTH);
      agent_rsp_credit     <= 1'b0;
    end
    else begin
      response_credits_due <= response_credits_due + RESPONSE_COUNT_WIDTH'(response_freed)
                              - RESPONSE_COUNT_WIDTH'(response_grant);
      agent_rsp_credit     <= response_grant;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // every request was covered by a credit
  request_covered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !request_entered || (request_credits != '0));

  request_credit_rule: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |->
      (request_credits <= request_free) && (request_credits <= tracker_free));

endmodule
