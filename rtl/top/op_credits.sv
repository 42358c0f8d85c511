// ============================================================================
// op_credits.sv : snoop-queue credits and request credit return
// ============================================================================

module op_credits
  import ring_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           checks_held,  // functional checks off (check_hold)

  // snoop-queue credits
  input  logic [N_STOPS-1:0]             snoop_credit,
  input  logic                           snoop_issued,
  input  logic                           reservation_release,
  output logic                           credits_ok,

  // entries freed, returned as request credits
  input  logic [N_STOPS*OP_RD_CREDITS-1:0] read_freed,
  input  logic [N_STOPS-1:0]             writeback_freed,
  output logic [N_STOPS-1:0]             read_credit,
  output logic [N_STOPS-1:0]             writeback_credit
);

  localparam int COUNT_WIDTH = $clog2(SQ_DEPTH + 1);

  // ==========================================================================
  // Snoop-queue credits
  // ==========================================================================

  // Every snoop takes one credit of each stop, and one more of the home stop
  // for its combined response. A retried snoop sends no combined response,
  // so that reservation is given back when the retry is seen.
  logic [N_STOPS-1:0][COUNT_WIDTH-1:0] snoop_credits;
  logic [N_STOPS-1:0][COUNT_WIDTH-1:0] snoop_credits_next;
  logic                                credits_ok_next;

  always_comb begin
    credits_ok_next = 1'b1;
    for (int stop = 0; stop < N_STOPS; stop++) begin
      snoop_credits_next[stop] = snoop_credits[stop]
                               + COUNT_WIDTH'(snoop_credit[stop])
                               - COUNT_WIDTH'(snoop_issued);
      if (stop == int'(HOME_STOP)) begin
        snoop_credits_next[stop] = snoop_credits_next[stop]
                                 + COUNT_WIDTH'(reservation_release)
                                 - COUNT_WIDTH'(snoop_issued);
        credits_ok_next = credits_ok_next && (snoop_credits_next[stop] >= COUNT_WIDTH'(2));
      end
      else begin
        credits_ok_next = credits_ok_next && (snoop_credits_next[stop] != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_credits <= {N_STOPS{COUNT_WIDTH'(SQ_DEPTH)}};
      credits_ok    <= 1'b1;
    end
    else begin
      snoop_credits <= snoop_credits_next;
      credits_ok    <= credits_ok_next;
    end
  end

  // ==========================================================================
  // Read and writeback credit return
  // ==========================================================================

  // Both read entries of a stop can be freed in one cycle, and the port
  // carries one credit per cycle, so the second one waits here.
  logic [N_STOPS-1:0][1:0] read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending     <= '0;
      read_credit      <= '0;
      writeback_credit <= '0;
    end
    else begin
      for (int stop = 0; stop < N_STOPS; stop++) begin
        logic [1:0] total;
        total = read_pending[stop]
              + 2'(read_freed[OP_RD_CREDITS*stop])
              + 2'(read_freed[OP_RD_CREDITS*stop+1]);
        read_credit[stop]  <= total != 2'd0;
        read_pending[stop] <= (total != 2'd0) ? total - 2'd1 : 2'd0;
      end
      writeback_credit <= writeback_freed;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  snoop_credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    (power_up_done(rst_n) && snoop_issued) |-> credits_ok);

  for (genvar stop = 0; stop < N_STOPS; stop++) begin : g_check
    snoop_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
      power_up_done(rst_n) |-> snoop_credits[stop] <= COUNT_WIDTH'(SQ_DEPTH));

    read_pending_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
      power_up_done(rst_n) |-> read_pending[stop] <= 2'(OP_RD_CREDITS - 1));
  end

endmodule
