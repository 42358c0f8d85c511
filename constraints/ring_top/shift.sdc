# ============================================================================
# shift.sdc : ring_top scan shift on the four staggered shift clocks
# ============================================================================

set top_mode shift

# Shift: each group clock mux passes its group's shift clock and every scan
# flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester parks the functional clocks low through shift.
set_case_analysis 0 [get_ports {clk_ring clk_reg}]

source [file join [file dirname [info script]] common.tcl]
