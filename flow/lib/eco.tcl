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
# Repair on extracted parasitics
# ============================================================================

# The last misses after detailed routing are mended on extracted wires,
# with the routing redone around each change. A layout that meets timing
# is left as it is.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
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

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_1_eco
