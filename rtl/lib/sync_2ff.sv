// ============================================================================
// sync_2ff.sv : two-flop synchronizer
// ============================================================================

module sync_2ff #(
  parameter int WIDTH = 1,
  parameter bit CLEAR = 1'b1
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  generate
    if (CLEAR) begin : g_clear
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first_stage  <= '0;
          second_stage <= '0;
        end
        else begin
          first_stage  <= data_in;
          second_stage <= first_stage;
        end
      end
    end
    else begin : g_plain
      // stages keep following the input through the reset
      always_ff @(posedge clk) begin
        first_stage  <= data_in;
        second_stage <= first_stage;
      end
    end
  endgenerate

  assign data_out = second_stage;

endmodule
