# ============================================================================
# route.tcl : detailed route stage
# ============================================================================

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl

read_db $::env(RESULTS_DIR)/4_global_route.odb
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set results $::env(RESULTS_DIR)

# ============================================================================
# Detailed route
# ============================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc           $results/5_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose              1

set antenna_nets [check_antennas -report_file $results/5_route_antenna.rpt]
puts "antennas: $antenna_nets nets over the ratio"

save_stage 5_route

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_stage 5_route
