# ============================================================================
# hold.tcl : hold repair at the fast corner alone
# ============================================================================

# The flow runs with CORNERS=fast here. Each port delay counts from the
# register nearest the mean clock arrival, and with the slow and the fast
# corner loaded that register is the one nearest both means. Sign-off times
# one corner at a time and takes the register nearest the fast mean, which
# cost 5.6 ps of hold at the top's scan inputs where the flow saw margin.
# The port paths are therefore repaired once more as sign-off times them.

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/clock.tcl
if {[file exists $::env(LEVEL_DIR)/hold.tcl]} {
  source $::env(LEVEL_DIR)/hold.tcl
}

# A level may run the stage a second time after later routed changes: the
# stage's input and name then come from HOLD_INPUT and HOLD_STAGE.
set hold_input 5_1_eco
set hold_stage 5_2_hold
if {[info exists ::env(HOLD_INPUT)]} {
  set hold_input $::env(HOLD_INPUT)
  set hold_stage $::env(HOLD_STAGE)
}
read_db $::env(RESULTS_DIR)/$hold_input.odb
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Repair on extracted parasitics
# ============================================================================

read_routed_parasitics $::env(RESULTS_DIR)/$hold_stage.spef
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "hold: %.1f ps at the fast corner before repair" $hold_slack]

# The cells in place keep their size: this session sees no slow-corner
# slew, and the repair had turned a port buffer into a delay cell that
# drove its wire at 420 ps against 320 at the slow corner. Hold is mended
# by new buffers alone.
set placed_cells [get_cells *]
set_dont_touch $placed_cells
if {$hold_slack < $hold_margin} {
  repair_routed $route_setup_margin $hold_margin
}
unset_dont_touch $placed_cells

# A level may then pad some paths beyond the common margin (hold_paths),
# with the routing redone around the new cells.
if {[llength [info procs hold_paths]] > 0} {
  read_routed_parasitics $::env(RESULTS_DIR)/$hold_stage.spef
  global_route -start_incremental
  hold_paths
  detailed_placement
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

save_stage $hold_stage

# ============================================================================
# Reports
# ============================================================================

read_routed_parasitics $::env(RESULTS_DIR)/$hold_stage.spef
report_stage $hold_stage
