# ============================================================================
# constraint_check.tcl : unconstrained endpoints and unmatched constraints
# ============================================================================

# One mode a session, on the final database of a level. The counts go to
# CHECK_DIR/constraints_MODE.checks, each of which must be zero, and the
# endpoints to constraints_MODE.rpt.

foreach name {LEVEL_DIR RESULTS_DIR SDC CHECK_MODE CHECK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "constraint check: $name is not set"
  }
}

set flow_lib [file join [file dirname [file dirname [file normalize [info script]]]] flow lib]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl

set mode $::env(CHECK_MODE)
if {$mode ni $timing_modes} {
  error "constraint check: $mode is not one of the modes $timing_modes"
}
set timing_modes [list $mode]

set database $::env(RESULTS_DIR)/final.odb
if {![file isfile $database]} {
  error "constraint check: no database $database"
}
read_db $database
set ::clock_tree_built 1
read_mode_constraints
# Endpoints that the timer finds unconstrained in this mode. One is
# explained when every start of its fan-in is an asynchronous reset port,
# which the constraints bound by set_max_delay, or when it is an input that
# nothing reads. Any other endpoint, and any constraint that matched
# nothing, fails the mode.
set reset_ports {rst_ring_n rst_reg_n}
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained {}
set listing 0
foreach line [split $setup_log \n] {
  if {[regexp {There (?:is|are) \d+ unconstrained endpoints?} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend unconstrained $name
  } elseif {$listing} {
    set listing 0
  }
}

set explained   {}
set unexplained {}
foreach name $unconstrained {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set reached [get_fanout -from $port -endpoints_only -flat]
    if {[llength $reached] == 0} {
      lappend explained "$name (read by nothing)"
    } else {
      lappend unexplained $name
    }
    continue
  }
  set starts [lmap start [get_fanin -to [get_pins $name] -startpoints_only -flat] {get_full_name $start}]
  if {[llength $starts] && [llength [lmap start $starts {expr {$start in $reset_ports ? [continue] : $start}}]] == 0} {
    lappend explained "$name (from [join [lsort -unique $starts] {, }] only)"
  } else {
    lappend unexplained $name
  }
}

with_output_to_variable clock_log {
  check_setup -verbose -no_clock
}
set unclocked 0
regexp {There (?:is|are) (\d+) unclocked} $clock_log -> unclocked

file mkdir $::env(CHECK_DIR)
set report [open $::env(CHECK_DIR)/constraints_$mode.rpt w]
puts $report "mode $mode: [llength $unconstrained] endpoints unconstrained by the timer"
foreach line $explained {
  puts $report "  explained    $line"
}
foreach name $unexplained {
  puts $report "  unexplained  $name"
}
close $report

set checks [open $::env(CHECK_DIR)/constraints_$mode.checks w]
puts $checks [format "%-26s %d" unmatched_constraints $::unmatched_constraints]
puts $checks [format "%-26s %d" unexplained_endpoints [llength $unexplained]]
puts $checks [format "%-26s %d" unclocked_register_pins $unclocked]
close $checks
puts "constraint check: mode $mode, [llength $unconstrained] unconstrained, [llength $unexplained] unexplained, $::unmatched_constraints unmatched"
