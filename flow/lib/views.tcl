# ============================================================================
# views.tcl : hand-off views of a routed level at one corner
# ============================================================================

# The session loads one corner alone (CORNERS): with several loaded, the
# fast view takes the slow clock-to-output and hides hold at the top.
set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corner    [lindex $corners 0]
set views     $::env(VIEWS_DIR)
set view_name $::env(LEVEL)_[dict get $corner_process $corner]

read_db $::env(RESULTS_DIR)/final.odb

# The view SDC has no set_driving_cell, which the timing model would count
# into every arc from the clock port.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/$view_name.spef
read_spef $views/$view_name.spef

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -library_name $view_name -cell_name $::env(LEVEL) $views/$view_name.lib

report_checks -path_delay min_max -group_path_count 3 > $views/$view_name.rpt
report_clock_skew -setup >> $views/$view_name.rpt
report_clock_skew -hold  >> $views/$view_name.rpt

# ============================================================================
# Abstract and netlist
# ============================================================================

# Both are the same at every corner, so the slow session writes them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
  write_verilog -remove_cells $fill_cells $views/$::env(LEVEL).v
}
