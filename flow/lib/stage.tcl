# ============================================================================
# stage.tcl : constraints, results and reports of a stage
# ============================================================================

# Reads the SDC and counts the commands that matched no object.
proc read_constraints {sdc {mode ""}} {
  if {$mode eq ""} {
    set mode_option {}
  } else {
    set mode_option [list -mode $mode]
  }
  with_output_to_variable sdc_log {
    read_sdc {*}$mode_option $sdc
  }
  puts -nonewline $sdc_log
  set ::unmatched_constraints [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} $sdc_log]
}

# Reads the SDC of every mode in timing_modes from the folder of the main
# SDC. The first mode times the corners of the platform. Each other mode
# gets a scene of its own at each corner (shift_fast, ...), so that repairs
# see the shift paths between the two clock trees as well. Behind the tree
# every clock of every mode is propagated.
proc read_mode_constraints {} {
  set sdc_dir   [file dirname $::env(SDC)]
  set main_mode [lindex $::timing_modes 0]
  set unmatched 0
  foreach mode $::timing_modes {
    # The scenes come first: the SDC measures the clock arrival in them.
    if {$mode ne $main_mode} {
      set_mode $mode
      foreach corner $::corners {
        set scene ${mode}_$corner
        if {[sta::find_scene $scene] eq "NULL"} {
          set libraries [lmap library [get_libs $::corner_libraries($corner)] {get_name $library}]
          define_scene $scene -mode $mode -liberty $libraries
        }
      }
      set_mode $main_mode
    }

    read_constraints $sdc_dir/$mode.sdc $mode
    incr unmatched $::unmatched_constraints

    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode $main_mode
  set ::unmatched_constraints $unmatched
  repair_settings
}

# Extraction of the routed layout, handed to the timer. Extraction alone
# leaves the timer without the wires in the session (a probe of the top's
# third layout read 0 fF on a 49 fF net after it), so the SPEF is written
# and read back, for every corner and scene of the session.
proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# The router's .odb is for its own later stages. Sign-off and OpenROAD read
# the DEF, and the netlist serves the equivalence proof.
proc save_stage {name} {
  set results $::env(RESULTS_DIR)
  write_db      $results/$name.odb
  write_def     $results/$name.def
  write_verilog $results/$name.v
}

# Timing and area report, and the counts that the flow's checks judge.
proc report_stage {name} {
  set results $::env(RESULTS_DIR)
  set block   [ord::get_db_block]

  # Supply pins left open
  set open_supply 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supply
      }
    }
  }

  # Endpoints without a timed path, leaving out pins held constant (a scan
  # enable under case analysis, a tied data bit).
  set unconstrained {}
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    # the logic value of a port is that of its pin
    set value_pin $pin
    if {[sta::object_type $pin] eq "Port"} {
      set value_pin [sta::get_port_pin $pin]
    }
    if {[get_property $pin slack_max] eq "INF" && [sta::pin_sim_logic_value $value_pin] ni {0 1}} {
      lappend unconstrained [get_full_name $pin]
    }
  }

  with_output_to_variable setup_log {
    check_setup -verbose -no_clock -loops -generated_clocks
  }
  set unclocked 0
  regexp {There (?:is|are) (\d+) unclocked} $setup_log -> unclocked

  set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total_negative_slack [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

  # Slack of each corner
  set corner_slacks {}
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      lappend corner_slacks [format "%-26s %.1f" "${check}_wns_[$scene name]_ps" \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      lappend corner_slacks [format "%-26s %.1f" "${check}_tns_[$scene name]_ps" \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }

  set core [$block getCoreArea]
  set dbu  [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set cell_area 0.0
  set cell_count 0
  set hold_area 0.0
  set hold_count 0
  set delay_area 0.0
  set fill_count 0
  array set vt_count {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match FILLER* [$master getName]]} {
      incr fill_count
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {_75t_(R|L|SL)$} [$master getName] -> vt]} {
      incr vt_count($vt)
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
    if {[string match HB* [$master getName]]} {
      set delay_area [expr {$delay_area + $area}]
    }
  }

  set report [open $results/$name.rpt w]
  puts $report [format "%-26s %d" cells $cell_count]
  puts $report [format "%-26s %.1f" cell_area_um2 $cell_area]
  puts $report [format "%-26s %.1f" core_area_um2 $core_area]
  puts $report [format "%-26s %.2f" utilization_pct [expr {100 * $cell_area / $core_area}]]
  puts $report [format "%-26s %.1f" worst_slack_ps $worst_slack]
  puts $report [format "%-26s %.1f" total_negative_slack_ps $total_negative_slack]
  puts $report [join $corner_slacks \n]
  puts $report [format "%-26s %d" hold_buffers $hold_count]
  puts $report [format "%-26s %.2f" hold_buffer_area_pct [expr {100 * $hold_area / $cell_area}]]
  puts $report [format "%-26s %.2f" delay_cell_area_pct [expr {100 * $delay_area / $cell_area}]]
  foreach vt {R L SL} {
    puts $report [format "%-26s %.2f" "vt_${vt}_cells_pct" [expr {100.0 * $vt_count($vt) / $cell_count}]]
  }
  puts $report [format "%-26s %d" filler_cells $fill_count]
  puts $report [format "%-26s %d" max_slew_violations [sta::max_slew_violation_count]]
  puts $report [format "%-26s %d" max_cap_violations [sta::max_capacitance_violation_count]]
  puts $report ""
  puts $report "Unconstrained endpoints: [llength $unconstrained]"
  foreach pin [lrange $unconstrained 0 49] {
    puts $report "  $pin"
  }
  puts $report ""
  puts $report $setup_log
  close $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $results/$name.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/$name.rpt
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $results/$name.rpt
    report_clock_skew -setup >> $results/$name.rpt
    report_clock_skew -hold >> $results/$name.rpt
  }

  set checks [open $results/$name.checks w]
  puts $checks [format "%-26s %d" unmatched_constraints $::unmatched_constraints]
  puts $checks [format "%-26s %d" unconstrained_endpoints [llength $unconstrained]]
  puts $checks [format "%-26s %d" unclocked_register_pins $unclocked]
  puts $checks [format "%-26s %d" open_supply_pins $open_supply]
  close $checks

  puts [format "%s: %d cells, %.1f um2, utilization %.2f%%, worst slack %.1f ps, TNS %.1f ps" \
    $name $cell_count $cell_area [expr {100 * $cell_area / $core_area}] $worst_slack $total_negative_slack]
}

# Hold repair when some end misses the margin. The repair also pads ends
# that meet it narrowly, so a pass with nothing to mend is left out.
proc repair_hold {margin} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $margin} {
    repair_timing -hold -hold_margin $margin
  }
}

# Design repair with the test controls switching. Every mode holds them by
# case analysis, so the timer gives their buffer trees no slew, while
# sign-off's electrical checks see them switch between modes. A level names
# them in switching_ports, else the scan enable alone.
proc repair_design_all {args} {
  set ports [list $::scan_enable_port]
  if {[info exists ::switching_ports]} {
    set ports $::switching_ports
  }
  foreach mode $::timing_modes {
    set_mode $mode
    foreach port $ports {
      unset_case_analysis [get_ports $port]
    }
  }
  set_mode [lindex $::timing_modes 0]
  repair_design {*}$args
  read_mode_constraints
}

