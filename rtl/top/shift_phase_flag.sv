// ============================================================================
// shift_phase_flag.sv : toggle flop marking the group 0 shift pulses
// ============================================================================

module shift_phase_flag (
  input  logic clk_shift,
  input  logic test_mode,
  output logic shift_phase
);

  // Cleared like the shift clock counter, with no clock edge, because
  // clk_test is parked while test_mode changes. It needs the flop with
  // asynchronous clear, which has no scan twin, so it stays off the chains.
  always_ff @(posedge clk_shift or negedge test_mode) begin
    if (!test_mode) begin
      shift_phase <= 1'b0;
    end
    else begin
      shift_phase <= !shift_phase;
    end
  end

endmodule
