# ============================================================================
# slew.tcl : design repair of the test controls after the last hold repair
# ============================================================================

# The hold stages load the fast corner alone, where no slow-corner slew is
# seen, and the test controls are held by case analysis in every mode. On
# the third top layout the test_mode tree then slewed 430 ps at SS against
# the 320 ps limit after the hold stage. This stage, at the slow corner,
# repeats the ECO stage's design repair with those controls switching.

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/clock.tcl

read_db $::env(RESULTS_DIR)/5_2_hold.odb
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sign-off's extraction then read the tree's next net at 329 ps where this
# stage had kept 10% of the limit in hand, so it keeps 25% here.
set test_control_slew_margin 25

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
global_route -start_incremental
repair_design_all -slew_margin $test_control_slew_margin {*}[design_repair_options]
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

save_stage 5_3_slew

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_3_slew
