# ============================================================================
# global_route.tcl : global route stage, repair on routes and antennas
# ============================================================================

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/clock.tcl

# A level that repairs hold after the tree in a stage of its own names it.
set tree_stage 3_cts
if {[info exists ::env(TREE_STAGE)]} {
  set tree_stage $::env(TREE_STAGE)
}
read_db $::env(RESULTS_DIR)/$tree_stage.odb
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set results $::env(RESULTS_DIR)

# ============================================================================
# Global route
# ============================================================================

foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

global_route \
  -guide_file                 $results/4_global_route.guide \
  -congestion_report_file     $results/4_global_route_congestion.rpt \
  -verbose

# ============================================================================
# Repair on global routes
# ============================================================================

estimate_parasitics -global_routing

global_route -start_incremental
repair_design_all -slew_margin $slew_margin {*}[design_repair_options]
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design_all -slew_margin $slew_margin {*}[design_repair_options]
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing

# ============================================================================
# Antennas
# ============================================================================

# The ASAP7 technology LEF states no antenna rules, so the check is expected
# to find nothing. A finding is cured with metal bridges, since the library
# has no diode cell.
set antenna_nets [check_antennas -report_file $results/4_global_route_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas "" -jumper_only
  set antenna_nets [check_antennas -report_file $results/4_global_route_antenna.rpt]
}
puts "antennas: $antenna_nets nets over the ratio"

save_stage 4_global_route

# ============================================================================
# Reports
# ============================================================================

report_stage 4_global_route
