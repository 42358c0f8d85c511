// ============================================================================
// xcheck_unknown_output.sv : drives one control output unknown after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_unknown_output;

  // read-data valid of stop 5 goes unknown inside the checked window
  initial begin
    #400;
    force xcheck_reset_tb.agent_rdat_valid = 8'b00x0_0000;
  end

endmodule
