# ============================================================================
# capture.sdc : ring_top scan capture on the ring clock
# ============================================================================

set top_mode capture

# Capture: the group clock muxes pass clk_ring and clk_reg, and the reset
# ports drive the reset pipelines past the synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
