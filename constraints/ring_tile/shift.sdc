# ============================================================================
# shift.sdc : ring_tile scan shift on the group's shift clock
# ============================================================================

set tile_mode shift

# Shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
