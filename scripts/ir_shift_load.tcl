# ============================================================================
# ir_shift_load.tcl : static IR drop of a level under scan shift
# ============================================================================

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/lib/platform.tcl

set level   $::env(LEVEL)
set results $::env(RESULTS_DIR)
set ir_dir  $::env(IR_DIR)
set corner  [lindex $corners 0]
set process [dict get $corner_process $corner]
file mkdir $ir_dir

# ============================================================================
# Design
# ============================================================================

# At the top each tile is a macro, read with its view of this corner.
if {$level eq "ring_top"} {
  set tile_views $::env(TILE_VIEWS)
  read_lef $tile_views/ring_tile.lef
  read_liberty -corner $corner $tile_views/ring_tile_${process}.lib
}

read_db $results/final.odb
set block [ord::get_db_block]

read_sdc $project_dir/constraints/$level/shift.sdc
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# Supply of the corner, as the Liberty of its sequential cells states it
set liberty_file [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_${process}_nldm_*.lib] 0]
set stream [open $liberty_file]
set liberty_head [read $stream 20000]
close $stream
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $liberty_head -> supply_volts]} {
  error "no VDD voltage_map in $liberty_file"
}

# ============================================================================
# Shift activity
# ============================================================================

set saif       $::env(SHIFT_SAIF)
set saif_scope $::env(SHIFT_SAIF_SCOPE)
if {![file readable $saif]} {
  error "no shift activity $saif"
}

# The simulator writes the activity of every net under the scope but not
# the pins of the kit's cells, which read_saif matches by. So each net's
# toggle count and high time are read here and given to its pins.
set stream [open $saif]
set scope_path {}
set toggles [dict create]
set timescale_s 0.0
set duration 0
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)} $line -> count unit]} {
    set timescale_s [expr {$count * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
  } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> count]} {
    set duration $count
  } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend scope_path [string map {\\ {}} $name]
  } elseif {$line eq "(NET"} {
    lappend scope_path ""
  } elseif {$line eq ")"} {
    set scope_path [lrange $scope_path 0 end-1]
  } elseif {[lindex $scope_path end] eq "" && [join [lrange $scope_path 0 end-1] /] eq $saif_scope} {
    if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(T[XZ] \d+\))* \(TC (\d+)\)} $line \
            -> name low high count]} {
      error "$saif: cannot read '$line'"
    }
    dict set toggles [string map {\\ {}} $name] [list $count $low $high]
  }
}
close $stream
if {$timescale_s == 0.0 || $duration == 0} {
  error "$saif has no timescale or duration"
}
if {[dict size $toggles] == 0} {
  error "$saif has no nets under $saif_scope"
}

# Transitions per time unit of the commands, and share of time high
set seconds      [expr {$duration * $timescale_s}]
set command_unit [sta::time_ui_sta 1.0]
set net_activity [dict create]
dict for {name counts} $toggles {
  lassign $counts count low high
  set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.0}]
  dict set net_activity $name [list [expr {$count / $seconds * $command_unit}] $duty]
}
set simulated [dict size $net_activity]

# The activity comes from the placed netlist. A net that a later stage
# added behind a buffer or an inverter (clock tree, repair and hold
# buffers) takes the activity of the net in front of it.
set behind {}
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {[dict exists $net_activity $name]} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [[$driver instance] liberty_cell]
  if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
    continue
  }
  set input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]
  if {[llength $input] != 1 || [$input net] eq "NULL"} {
    continue
  }
  lappend behind [list $name [string map {\\ {}} [get_full_name [$input net]]] [$cell is_inverter]]
}
while {[llength $behind] > 0} {
  set left {}
  foreach entry $behind {
    lassign $entry name input_name inverting
    if {![dict exists $net_activity $input_name]} {
      lappend left $entry
      continue
    }
    lassign [dict get $net_activity $input_name] density duty
    if {$inverting} {
      set duty [expr {1.0 - $duty}]
    }
    dict set net_activity $name [list $density $duty]
  }
  if {[llength $left] == [llength $behind]} {
    break
  }
  set behind $left
}
puts "shift activity: $simulated nets simulated, [expr {[dict size $net_activity] - $simulated}] behind buffers and inverters"

foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $net_activity $name]} {
    continue
  }
  lassign [dict get $net_activity $name] density duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}

# Share of the pins that carry the simulated activity
set pin_count 0
set annotated 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pin_count
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
set annotated_pct [expr {100.0 * $annotated / max($pin_count, 1)}]
puts [format "shift activity: %d of %d pins annotated (%.1f%%)" $annotated $pin_count $annotated_pct]

set least_annotated_pct 95.0
if {$annotated_pct < $least_annotated_pct} {
  error [format "only %.1f%% of the pins have shift activity, at least %.0f%% needed" \
           $annotated_pct $least_annotated_pct]
}

# ============================================================================
# Power
# ============================================================================

set scene [sta::cmd_scene]
report_power -corner $corner
set design_power_w [lindex [sta::design_power $scene] 3]

# Each tile draws its own shift power at its supply pins, as the tile's own
# run measured it. The tile's Liberty view has no power tables, and what
# the timer gives the macro (its outputs' switching) is replaced.
set macro_count 0
set macro_computed_w 0.0
set macro_power_w 0.0
if {$level eq "ring_top"} {
  set tile_report $::env(TILE_SHIFT_REPORT)
  set stream [open $tile_report]
  set tile_text [read $stream]
  close $stream
  if {![regexp -line {^level\s+ring_tile$} $tile_text]
      || ![regexp -line {^VDD\s+([0-9.]+)\s} $tile_text -> tile_power_mw]} {
    error "$tile_report holds no shift power of ring_tile"
  }
  if {![regexp -line "^corner\\s+$process\$" $tile_text]} {
    error "$tile_report was not measured at the corner $process"
  }
  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
      continue
    }
    set timer_instance [get_cells [$instance getName]]
    set macro_computed_w [expr {$macro_computed_w + [lindex [sta::instance_power $timer_instance $scene] 3]}]
    set_pdnsim_inst_power -inst [$instance getName] -power [expr {$tile_power_mw / 1e3}] -corner $corner
    incr macro_count
  }
  if {$macro_count == 0} {
    error "no tile macro in $results/final.odb"
  }
  set macro_power_w [expr {$macro_count * $tile_power_mw / 1e3}]
}
set cell_power_w [expr {$design_power_w - $macro_computed_w}]
set net_power_w  [expr {$cell_power_w + $macro_power_w}]

# ============================================================================
# Sources
# ============================================================================

# Writes a source file for the solver from the bump map: each feed point
# becomes a square as wide as the strap that it lies on.
proc write_bump_sources {bump_file net layer_name volts vsrc_file} {
  set stream [open $bump_file]
  set text [read $stream]
  close $stream
  if {![regexp "sources\\.$net = \\\[\n(.*?)\n\\\]" $text -> entries]} {
    error "$bump_file has no sources.$net"
  }

  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set vsrc  [open $vsrc_file w]
  set count 0
  foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $entries] {
    if {$layer ne $layer_name} {
      error "$bump_file: a source of $net is on $layer, not $layer_name"
    }
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set width 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$x_dbu >= $x1 && $x_dbu <= $x2 && $y_dbu >= $y1 && $y_dbu <= $y2} {
        set width [expr {min($x2 - $x1, $y2 - $y1)}]
        break
      }
    }
    if {$width == 0} {
      error "$bump_file: the source ($x, $y) of $net lies on no $layer_name strap"
    }
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr {double($width) / $dbu}] $volts]
    incr count
  }
  close $vsrc
  if {$count == 0} {
    error "$bump_file: sources.$net is empty"
  }
  return $count
}

# ============================================================================
# Static drop
# ============================================================================

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    dict set supply_nets [$net getName] $supply_volts
  } elseif {[$net getSigType] eq "GROUND"} {
    dict set supply_nets [$net getName] 0.0
  }
}
if {[dict size $supply_nets] < 2} {
  error "$results/final.odb lacks a power or a ground net"
}

set drops {}
dict for {net volts} $supply_nets {
  set_pdnsim_net_voltage -net $net -voltage $volts

  # The top is fed at its bumps alone. A tile is fed over its supply pins,
  # which the solver takes all alike, so they must share one layer.
  if {$level eq "ring_top"} {
    set vsrc_file $ir_dir/$net.vsrc
    set count [write_bump_sources $::env(BUMP_SOURCES) $net M9 $volts $vsrc_file]
    puts "$net: fed at $count bump points"
    set source_options [list -vsrc $vsrc_file]
  } else {
    set pin_layers {}
    foreach port [[$block findNet $net] getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    set pin_layers [lsort -unique $pin_layers]
    if {[llength $pin_layers] != 1} {
      error "$net has supply pins on [llength $pin_layers] layers ($pin_layers), one expected"
    }
    puts "$net: fed over its pins on $pin_layers"
    set source_options {}
  }

  set voltage_file $ir_dir/$net.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net -corner $corner -voltage_file $voltage_file {*}$source_options

  # Worst pin of the voltage file
  set stream [open $voltage_file]
  gets $stream header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "$voltage_file: unexpected header '$header'"
  }
  set worst -1.0
  set rows 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      error "$voltage_file: cannot read '$line'"
    }
    incr rows
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [format "%s (%.2f, %.2f)" [string map {\\ {}} $instance] $x $y]
    }
  }
  close $stream
  if {$rows == 0} {
    error "$voltage_file holds no pin"
  }
  dict set drops $net [list $worst $worst_at]
}

# ============================================================================
# Report
# ============================================================================

set report [open $ir_dir/shift_drop.rpt w]
puts $report [format "%-16s %s" level $level]
puts $report [format "%-16s %s" mode shift]
puts $report [format "%-16s %s" corner $process]
puts $report [format "%-16s %.3f" supply_v $supply_volts]
puts $report [format "%-16s %s" activity "$saif ($saif_scope)"]
puts $report [format "%-16s %.1f" annotated_pct $annotated_pct]
puts $report [format "%-16s %.4f" cell_power_mw [expr {$cell_power_w * 1e3}]]
puts $report [format "%-16s %.4f" macro_power_mw [expr {$macro_power_w * 1e3}]]
puts $report [format "%-16s %d" macros $macro_count]
puts $report ""
puts $report [format "%-5s %10s %10s %10s   %s" net power_mw drop_mv drop_pct worst_pin]
dict for {net entry} $drops {
  lassign $entry worst worst_at
  puts $report [format "%-5s %10.4f %10.4f %10.4f   %s" $net [expr {$net_power_w * 1e3}] \
                  [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply_volts}] $worst_at]
}
close $report

set stream [open $ir_dir/shift_drop.rpt]
puts -nonewline [read $stream]
close $stream
