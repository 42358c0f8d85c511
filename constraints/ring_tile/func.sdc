# ============================================================================
# func.sdc : ring_tile functional mode
# ============================================================================

set tile_mode func

# Functional operation: scan flops take their D inputs and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
