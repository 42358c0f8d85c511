// ============================================================================
// reset_pipe.sv : register pipeline for a synchronized reset
// ============================================================================

module reset_pipe #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage;

  // The stages carry the reset itself, so they have none of their own. The
  // reset inputs must stay asserted for longer than the pipeline is deep.
  always_ff @(posedge clk) begin
    stage[0] <= rst_in_n;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign rst_out_n = stage[STAGES-1];

endmodule
