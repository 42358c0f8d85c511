# ============================================================================
# mode_sdc.tcl : one mode's constraints written from a final database
# ============================================================================

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/lib/platform.tcl
source $project_dir/flow/lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl

read_db $::env(RESULTS_DIR)/final.odb

# Read as the final stage reads them, behind the built clock trees
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]

if {$::unmatched_constraints > 0} {
  error "$::unmatched_constraints constraints of $::env(MODE_SDC) matched no object"
}

write_sdc $::env(MODE_SDC_OUT)
