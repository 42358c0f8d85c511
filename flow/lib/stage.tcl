# ============================================================================
# stage.tcl : constraints, results and reports of a stage
# ============================================================================

# Reads the SDC and counts the commands that matched no object.
proc read_constraints {sdc} {
  with_output_to_variable sdc_log {
    read_sdc $sdc
  }
  puts -nonewline $sdc_log
  set ::unmatched_constraints [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} $sdc_log]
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
    if {[get_property $pin slack_max] eq "INF" && [sta::pin_sim_logic_value $pin] ni {0 1}} {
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

  set core [$block getCoreArea]
  set dbu  [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set cell_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cell_count
  }

  set report [open $results/$name.rpt w]
  puts $report [format "%-26s %d" cells $cell_count]
  puts $report [format "%-26s %.1f" cell_area_um2 $cell_area]
  puts $report [format "%-26s %.1f" core_area_um2 $core_area]
  puts $report [format "%-26s %.2f" utilization_pct [expr {100 * $cell_area / $core_area}]]
  puts $report [format "%-26s %.1f" worst_slack_ps $worst_slack]
  puts $report [format "%-26s %.1f" total_negative_slack_ps $total_negative_slack]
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

  set checks [open $results/$name.checks w]
  puts $checks [format "%-26s %d" unmatched_constraints $::unmatched_constraints]
  puts $checks [format "%-26s %d" unconstrained_endpoints [llength $unconstrained]]
  puts $checks [format "%-26s %d" unclocked_register_pins $unclocked]
  puts $checks [format "%-26s %d" open_supply_pins $open_supply]
  close $checks

  puts [format "%s: %d cells, %.1f um2, utilization %.2f%%, worst slack %.1f ps, TNS %.1f ps" \
    $name $cell_count $cell_area [expr {100 * $cell_area / $core_area}] $worst_slack $total_negative_slack]
}
