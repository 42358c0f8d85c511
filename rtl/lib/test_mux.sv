// ============================================================================
// test_mux.sv : test-mode selector built from fixed cells
// ============================================================================

module test_mux (
  input  logic data0,
  input  logic data1,
  input  logic select,
  output logic data_out
);

  logic select_n;

  // Fixed cells, so that case analysis on the select blocks the unselected
  // input. Synthesis merged a plain selector with the logic behind it, and
  // the reset port then reached a register past its synchronizer.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_select_gate (
    .A1 (data0),
    .A2 (select_n),
    .B1 (data1),
    .B2 (select),
    .Y  (data_out)
  );

endmodule
