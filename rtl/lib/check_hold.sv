// ============================================================================
// check_hold.sv : holds the functional checks off after test mode
// ============================================================================

// After a scan shift or capture every flop holds test data, so the functional
// checks of a level mean nothing from the rise of test_mode until the reset
// after it has acted. In the netlist the reset pipelines hold scan data too
// (up to four flops on any path) and can pass a short low pulse before the
// real reset arrives, so only a reset seen at RESET_CYCLES edges in a row
// ends the hold; a shorter one leaves the checks off. Only assertions read
// checks_held, so synthesis keeps nothing of this block.
module check_hold #(
  parameter int RESET_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic checks_held
);

  logic                    tested;
  logic [RESET_CYCLES-2:0] reset_history;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      tested        <= 1'b1;
      reset_history <= '0;
    end
    else begin
      reset_history <= {reset_history[RESET_CYCLES-3:0], !rst_n};
      if (&{reset_history, !rst_n}) begin
        tested <= 1'b0;
      end
    end
  end

  // unknown before the first reset, and then held too
  assign checks_held = (test_mode !== 1'b0) || (tested !== 1'b0);

endmodule
