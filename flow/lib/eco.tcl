# ============================================================================
# eco.tcl : changes and timing repair on the routed database
# ============================================================================

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/clock.tcl

read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set results $::env(RESULTS_DIR)

# ============================================================================
# Level changes
# ============================================================================

source $::env(LEVEL_DIR)/eco.tcl

# ============================================================================
# Limits of the test controls
# ============================================================================

# The test controls' buffer trees are held by case analysis in every mode,
# so the routed repair sees none of their slew. Design repair runs on them
# with the case analysis lifted, and the routing is redone around it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
global_route -start_incremental
repair_design_all -slew_margin $slew_margin {*}[design_repair_options]
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# ============================================================================
# Repair on extracted parasitics
# ============================================================================

# The last misses after detailed routing are mended on extracted wires,
# with the routing redone around each change. A layout that meets timing
# is left as it is.
read_routed_parasitics $results/5_1_eco.spef
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: setup %.1f ps, hold %.1f ps before repair" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
  repair_routed $route_setup_margin $hold_margin
}

save_stage 5_1_eco

# ============================================================================
# Reports
# ============================================================================

read_routed_parasitics $results/5_1_eco.spef
report_stage 5_1_eco
