// ============================================================================
// shift_counter.sv : test-clock phase counter for the shift clocks
// ============================================================================

module shift_counter (
  input  logic       clk_test,
  input  logic       test_mode,
  output logic [3:0] phase_enable
);

  logic [1:0] phase;

  // clk_test is parked while test_mode changes, so the clear must not need
  // an edge; the counter is off the chains and keeps the clearing flop
  always_ff @(posedge clk_test or negedge test_mode) begin
    if (!test_mode) begin
      phase <= 2'd0;
    end
    else begin
      phase <= phase + 2'd1;
    end
  end

  // one enable per shift clock group
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      phase_enable[group] = (phase == 2'(group));
    end
  end

endmodule
