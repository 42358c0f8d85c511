# ============================================================================
# func.sdc : ring_top functional mode
# ============================================================================

set top_mode func

# Functional operation: the group clock muxes pass clk_ring and clk_reg, the
# reset synchronizers are in use and the shift clock counter is held.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
