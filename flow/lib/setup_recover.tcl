# ============================================================================
# setup_recover.tcl : setup at the slow corner after the hold stages
# ============================================================================

# The hold stages load the fast corner alone and cannot see setup at the
# slow one, so a delay cell that they add can leave a path short at SS. They
# also read the constraints before the wires, so their port reference can
# be another register than the one nearest the mean on extracted wires.
# This stage loads both corners and reads the constraints after the wires.
# It first mends hold to the common margin by new cells that cost no
# setup; then, on each path that misses setup_recover_margin at SS, it makes
# each delay cell of the hold repair smaller, one size at a time, as far as
# every path through it keeps the hold margin at both corners and its edge
# stays within the routed slew limit. It runs after the last hold stage and
# before the last slew pass.

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/clock.tcl

set recover_input $::env(RECOVER_INPUT)
set recover_stage $::env(RECOVER_STAGE)
read_db $::env(RESULTS_DIR)/$recover_input.odb
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Setup slack sought at SS, in ps, and the sizes that a delay cell of the
# hold repair steps down through, the largest first
set setup_recover_margin 10
set recover_steps {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
                   HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set recover_rounds 3
set recover_paths  2000
# A cell is made smaller only while its net keeps the routed slew stage's
# limit at SS (320 ps less 10%).
set recover_slew_ps 288

# Delay cells that the hold repair added; the pads that the level places on
# purpose (port_hold, tile_hold, scan input delays) keep their size.
proc repair_delay_cell {inst} {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  expr {[regexp {^hold\d+$} $name] && [lsearch -exact $::recover_steps $master] >= 0}
}

proc endpoint_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF"} {
    return 1e9
  }
  return $slack
}

proc cell_hold_slack {inst} {
  set slack [get_property [get_pins [get_full_name $inst]/Y] slack_min]
  if {$slack eq "INF"} {
    return 1e9
  }
  return $slack
}

# Slowest edge at the cell's output and at the pins it drives
proc cell_slew {inst} {
  set out [get_pins [get_full_name $inst]/Y]
  set worst [get_property $out slew_max]
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

read_routed_parasitics $::env(RESULTS_DIR)/$recover_stage.spef
# The port delays count from the register nearest the mean arrival on the
# extracted wires, as sign-off reads them.
read_mode_constraints

# The hold stages read the constraints before the wires, so their port
# reference can be another register. Hold is mended first against this
# reference, with both corners in view, so that no new cell costs setup;
# cells in place keep their size and only new ones are added.
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "setup recover: hold %.1f ps before repair" $hold_slack]
if {$hold_slack < $hold_margin} {
  set placed_cells [get_cells *]
  set_dont_touch $placed_cells
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_touch $placed_cells
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  read_routed_parasitics $::env(RESULTS_DIR)/$recover_stage.spef
  read_mode_constraints
}

set resized {}
for {set round 1} {$round <= $recover_rounds} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set paths [find_timing_paths -path_delay max -group_path_count $recover_paths \
               -endpoint_path_count 1 -slack_max $setup_recover_margin -sort_by_slack]
  puts [format "setup recover: round %d, setup %.1f ps, %d paths under %d ps" \
          $round $worst [llength $paths] $setup_recover_margin]
  if {[llength $paths] == 0} {
    break
  }
  global_route -start_incremental
  set changed 0
  set changed_nets {}
  foreach path $paths {
    set end [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[sta::object_type $pin] ne "Pin" || [get_name $pin] ne "A"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {[repair_delay_cell $inst]} {
        lappend cells $inst
      }
    }
    foreach inst $cells {
      if {[endpoint_setup_slack $end] >= $setup_recover_margin} {
        break
      }
      set master [get_property $inst ref_name]
      set step [lsearch -exact $::recover_steps $master]
      while {$step + 1 < [llength $::recover_steps]} {
        set smaller [lindex $::recover_steps [expr {$step + 1}]]
        replace_cell $inst $smaller
        if {[cell_hold_slack $inst] < $hold_margin || [cell_slew $inst] > $::recover_slew_ps} {
          replace_cell $inst [lindex $::recover_steps $step]
          break
        }
        incr step
        incr changed
        lappend resized [get_full_name $inst]
        lappend changed_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/A]]] \
                             [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]]
        if {[endpoint_setup_slack $end] >= $setup_recover_margin} {
          break
        }
      }
    }
  }
  puts "setup recover: round $round, $changed steps down"
  # Cells in place stay; only the resized ones move in legalization.
  set fixed {}
  set moved [lsort -unique $resized]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -sorted $moved [$inst getName]] < 0} {
      lappend fixed $inst
    }
  }
  foreach inst $fixed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $changed_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  read_routed_parasitics $::env(RESULTS_DIR)/$recover_stage.spef
  read_mode_constraints
  if {$changed == 0} {
    break
  }
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "setup recover: %d delay cells smaller, setup %.1f ps, hold %.1f ps" \
        [llength [lsort -unique $resized]] $worst $hold]

save_stage $recover_stage

# ============================================================================
# Reports
# ============================================================================

read_routed_parasitics $::env(RESULTS_DIR)/$recover_stage.spef
report_stage $recover_stage
