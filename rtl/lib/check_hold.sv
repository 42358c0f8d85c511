// ============================================================================
// check_hold.sv : holds the functional checks off after test mode
// ============================================================================

// After a scan shift or capture every flop holds test data, so the functional
// checks of a level mean nothing from the rise of test_mode until the reset
// after it has acted. Only assertions read checks_held, so synthesis keeps
// nothing of this block.
module check_hold (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic checks_held
);

  logic tested;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      tested <= 1'b1;
    end
    else if (!rst_n) begin
      tested <= 1'b0;
    end
  end

  // unknown before the first reset, and then held too
  assign checks_held = (test_mode !== 1'b0) || (tested !== 1'b0);

endmodule
