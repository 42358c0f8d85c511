// ============================================================================
// reset_sync.sv : active-low reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // The scan library has no flop with an asynchronous reset, so the reset
  // asserts and releases through the two stages while the clock runs.
  always_ff @(posedge clk) begin
    first_stage  <= rst_async_n;
    second_stage <= first_stage;
  end

  // port drives the reset in test mode
  test_mux u_bypass (
    .data0    (second_stage),
    .data1    (rst_async_n),
    .select   (test_mode),
    .data_out (rst_sync_n)
  );

endmodule
