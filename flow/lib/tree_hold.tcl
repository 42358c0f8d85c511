# ============================================================================
# tree_hold.tcl : hold repair after the tree at the fast corner alone
# ============================================================================

# A level whose stages run at the slow corner alone (CORNERS=slow) repairs
# hold at the fast corner here, in a session that loads that corner alone.
# With both corners in one session the port delays counted from a register
# that suits both means, and the group clocks' latency mixed the corners,
# so the repair padded paths that sign-off, one corner at a time, finds
# 100 ps clear: 7,800 of the top's 13,300 hold buffers lay on paths from
# the tiles.

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/clock.tcl

read_db $::env(RESULTS_DIR)/3_cts.odb
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

repair_hold $tree_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 3_1_hold

# ============================================================================
# Reports
# ============================================================================

report_stage 3_1_hold
