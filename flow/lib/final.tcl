# ============================================================================
# final.tcl : fill, final database and extracted timing
# ============================================================================

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl

# A level with a stage after the hold repair names it.
set routed_stage 5_2_hold
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed_stage $::env(ROUTED_STAGE)
}
read_db $::env(RESULTS_DIR)/$routed_stage.odb
set ::clock_tree_built 1
read_mode_constraints
set results $::env(RESULTS_DIR)

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires over them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
set_mode [lindex $timing_modes 0]
write_sdc $results/final.sdc

# ============================================================================
# Extracted timing
# ============================================================================

read_routed_parasitics $results/final.spef

report_stage final
