# ============================================================================
# clock_report.tcl : clock skew, insertion delay and hold buffers
# ============================================================================

# One corner a session, with the three modes as scenes of that corner, as
# the flow times them.

set project_dir [file dirname [file dirname [file normalize [info script]]]]

foreach name {PLATFORM_DIR VT_TAGS CORNERS TILE_LEF TILE_LIB_SLOW TILE_LIB_FAST TOP_ODB TOP_SPEF CLOCK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  error "clock report: name one corner in CORNERS, not '$::env(CORNERS)'"
}

source $project_dir/flow/lib/platform.tcl
source $project_dir/flow/lib/stage.tcl
source $project_dir/flow/ring_top/setup.tcl

set corner    [lindex $corners 0]
set out_dir   $::env(CLOCK_DIR)
set tile_libs [dict create slow $::env(TILE_LIB_SLOW) fast $::env(TILE_LIB_FAST)]
file mkdir $out_dir

# ============================================================================
# Design and constraints
# ============================================================================

foreach file [list $::env(TOP_ODB) $::env(TOP_SPEF)] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "clock report: no input $file"
  }
}
read_db $::env(TOP_ODB)

# The constraints come before the parasitics, as in the final stage, since
# the port budgets take their reference register from the arrivals seen
# when the SDC is read.
set ::env(SDC) $project_dir/constraints/ring_top/[lindex $timing_modes 0].sdc
set ::clock_tree_built 1
read_mode_constraints
read_spef $::env(TOP_SPEF)

# Scene of each mode at this corner
set mode_scenes [dict create]
foreach mode $timing_modes {
  if {$mode eq [lindex $timing_modes 0]} {
    dict set mode_scenes $mode $corner
  } else {
    dict set mode_scenes $mode ${mode}_$corner
  }
}
set main_scene [dict get $mode_scenes [lindex $timing_modes 0]]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Timer queries
# ============================================================================

# {clock/edge {rise_early rise_late fall_early fall_late}} of a pin in one
# scene, from the lines "(clk ^) r early:late f early:late"
proc pin_times {command scene pin} {
  with_output_to_variable text {$command -scene $scene $pin}
  set times [dict create]
  foreach {line clock edge values} [regexp -all -inline -line {^\((\S+) (\S)\) (.*)$} $text] {
    if {[regexp {r (\S+):(\S+) f (\S+):(\S+)} $values -> rise_early rise_late fall_early fall_late]} {
      dict set times $clock/$edge [list $rise_early $rise_late $fall_early $fall_late]
    }
  }
  return $times
}

# Rising arrival at a register's clock pin, midway between early and late,
# so that the derates of both sides cancel
proc clock_arrival {scene pin} {
  dict for {key values} [pin_times report_arrival $scene $pin] {
    lassign [split $key /] clock edge
    lassign $values rise_early rise_late
    if {$edge eq "^" && [string is double -strict $rise_early] && [string is double -strict $rise_late]} {
      return [list $clock [expr {($rise_early + $rise_late) / 2.0}]]
    }
  }
  return {}
}

# Worst hold slack through a pin in one scene, or "" where no hold path
# passes
proc hold_slack {scene pin} {
  set worst ""
  dict for {key values} [pin_times report_slack $scene $pin] {
    foreach value [list [lindex $values 0] [lindex $values 2]] {
      if {[string is double -strict $value] && ($worst eq "" || $value < $worst)} {
        set worst $value
      }
    }
  }
  return $worst
}

# Early delay of a buffer from input to output, matched by clock and edge
proc early_delay {scene input output} {
  set in_times  [pin_times report_arrival $scene $input]
  set out_times [pin_times report_arrival $scene $output]
  set delay ""
  dict for {key values} $out_times {
    if {![dict exists $in_times $key]} {
      continue
    }
    foreach index {0 2} {
      set out_value [lindex $values $index]
      set in_value  [lindex [dict get $in_times $key] $index]
      if {[string is double -strict $out_value] && [string is double -strict $in_value]} {
        set step [expr {$out_value - $in_value}]
        if {$delay eq "" || $step < $delay} {
          set delay $step
        }
      }
    }
  }
  return $delay
}

proc instance_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc is_register {master_name} {
  regexp {^(SDFH|DFF|ICG)} $master_name
}

# ============================================================================
# Register clusters
# ============================================================================

# Patterns are tried in order, and the first to match a register's name
# gives its cluster. %d stands for the stop.
set north_clusters {
  "ordering point"     {^u_ordering_point\.}
  "register master"    {^u_regring_master\.}
  "top registers"      {^u_top_registers\.}
  "shift counter"      {^u_shift_counter\.}
  "north resets"       {^u_\w+_reset(_sync)?\.}
  "group resets"       {^g_group\\\[\d\\\]\.}
}
set stop_clusters {
  "segment %d"         {^g_stop\\\[%d\\\]\.u_segment\.}
  "monitor %d"         {^g_stop\\\[%d\\\]\.(u_monitor|u_monitor_pipe|u_monitor_reset)\.}
  "pipelines %d"       {^g_stop\\\[%d\\\]\.(u_op_pipe|u_op_pipe_reset|u_segment_reset|u_tile_reg_reset|u_tile_ring_reset)\.}
  "scan inputs %d"     {^g_stop\\\[%d\\\]\.g_scan_stage\.}
}
set cluster_patterns $north_clusters
foreach {name pattern} $stop_clusters {
  for {set stop 0} {$stop < $package(N_STOPS)} {incr stop} {
    lappend cluster_patterns [format $name $stop] [string map [list %d $stop] $pattern]
  }
}

# Clusters of several stops together, for the skew between rows
set cluster_families {segment monitor pipelines "scan inputs"}

set cluster_arrivals [dict create]
set unclustered 0
set unclocked   0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $master_name]} {
    continue
  }
  set name [$inst getName]
  set cluster ""
  foreach {cluster_name pattern} $cluster_patterns {
    if {[regexp $pattern $name]} {
      set cluster $cluster_name
      break
    }
  }
  if {$cluster eq ""} {
    incr unclustered
    continue
  }
  set pin [get_pins -quiet $name/CLK]
  set arrival [expr {$pin eq "" ? {} : [clock_arrival $main_scene $pin]}]
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  lassign $arrival clock time
  dict lappend cluster_arrivals $cluster/$clock $time
  regsub { \d+$} $cluster {} family
  if {$family in $cluster_families} {
    dict lappend cluster_arrivals "$family, all rows/$clock" $time
  }
}

proc spread_line {label times} {
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  format "%-22s %-10s %6d %8.1f %8.1f %8.1f" {*}[split $label /] [llength $times] $low $high [expr {$high - $low}]
}

set lines {}
lappend lines "a) Register clock arrival by cluster, $corner corner, [lindex $timing_modes 0] mode (ps, rising edge, mid of early and late)"
lappend lines [format "%-22s %-10s %6s %8s %8s %8s" cluster clock regs min max spread]
foreach key [lsort -dictionary [dict keys $cluster_arrivals]] {
  if {![string match "*, all rows" [lindex [split $key /] 0]]} {
    lappend lines [spread_line $key [dict get $cluster_arrivals $key]]
  }
}
foreach key [lsort -dictionary [dict keys $cluster_arrivals]] {
  if {[string match "*, all rows" [lindex [split $key /] 0]]} {
    lappend lines [spread_line $key [dict get $cluster_arrivals $key]]
  }
}
lappend lines "registers outside the clusters: $unclustered, without a clock arrival: $unclocked"
lappend lines ""

# ============================================================================
# Tile insertion delay
# ============================================================================

# Mean of the shortest and longest clock tree path of the tile's view, at
# the second input slew of its table
proc view_insertion {library pin_name} {
  set file [open $library]
  set text [read $file]
  close $file
  set pin_at [string first "pin(\"$pin_name\")" $text]
  if {$pin_at < 0} {
    error "clock report: no pin $pin_name in $library"
  }
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set arc_at [string first $type $text $pin_at]
    if {$arc_at < 0 ||
        ![regexp -start $arc_at {cell_rise\([^)]*\) \{\s*values\("([^"]*)"\)} $text -> values]} {
      error "clock report: no $type of $pin_name in $library"
    }
    lappend delays [lindex [split $values ,] 1]
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

lappend lines "b) Clock arrival at the tile macros, $corner corner, [lindex $timing_modes 0] mode (ps)"
lappend lines [format "%-6s %-5s %-9s %8s %8s %8s" group stop pin arrival view total]
foreach tile_pin {clk_ring clk_reg} {
  set insertion [view_insertion [dict get $tile_libs $corner] $tile_pin]
  set totals {}
  foreach {group stops} $group_stops {
    foreach stop $stops {
      set pin [get_pins "g_stop\\\[$stop\\\].u_tile/$tile_pin"]
      set arrival [clock_arrival $main_scene $pin]
      if {$arrival eq ""} {
        error "clock report: no clock arrival at g_stop\[$stop\].u_tile/$tile_pin"
      }
      set time [lindex $arrival 1]
      lappend totals [expr {$time + $insertion}]
      lappend lines [format "%-6d %-5d %-9s %8.1f %8.1f %8.1f" $group $stop $tile_pin $time $insertion \
                       [expr {$time + $insertion}]]
    }
  }
  lappend lines [format "%-22s %8s %8s %8.1f" "$tile_pin spread" "" "" \
                   [expr {[tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]}]]
}
lappend lines ""

# ============================================================================
# Clock trees
# ============================================================================

# Buffers and sinks below each group mux and each clock port, through
# buffers, inverters and clock gates. Heights are the buffers' lowest and
# highest placement, north at the top.
set tree_roots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_r\w+_mux\d\.u_select_gate$} [$inst getName]]} {
    lappend tree_roots [$inst getName] [[$inst findITerm Y] getNet]
  }
}
foreach port {clk_ring clk_reg clk_test} {
  lappend tree_roots $port [[$block findBTerm $port] getNet]
}

lappend lines "d) Clock tree below each root (buffers, sinks, heights in um)"
lappend lines [format "%-22s %7s %6s %6s %6s %8s %8s" root buffers depth regs tiles low high]
foreach {root net} [lsort -stride 2 -index 0 $tree_roots] {
  set buffers 0
  set registers 0
  set tiles 0
  set depth 0
  set low  ""
  set high ""
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {$master_name eq $tile_master} {
          incr tiles
        } elseif {[regexp {^ICG} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(SDFH|DFF)} $master_name]} {
          incr registers
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
          incr buffers
          set y [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
          if {$low eq "" || $y < $low} { set low $y }
          if {$high eq "" || $y > $high} { set high $y }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $next] > 0} {
      incr depth
    }
    set front $next
  }
  lappend lines [format "%-22s %7d %6d %6d %6d %8s %8s" $root $buffers $depth $registers $tiles \
                   [expr {$low eq "" ? "-" : [format %.1f $low]}] [expr {$high eq "" ? "-" : [format %.1f $high]}]]
}
lappend lines ""

# ============================================================================
# Hold buffers
# ============================================================================

# Kinds of the ends that a net reaches forward and of the starts that reach
# it backward, as bits. Walks go through combinational cells and stop at
# registers, ports and tile pins.
array set end_bit   {d 1 si 2 control 4 port 8 scan_port 16 tile 32 tile_scan 64}
array set start_bit {reg 1 port 2 scan_port 4 tile 8 tile_scan 16 constant 32}

proc forward_ends {net} {
  set id [$net getId]
  if {[info exists ::forward($id)]} {
    return $::forward($id)
  }
  set ::forward($id) 0
  set mask 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set kind [expr {[string match scan_out* [$bterm getName]] ? "scan_port" : "port"}]
      set mask [expr {$mask | $::end_bit($kind)}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    if {$master_name eq $::tile_master} {
      set kind [expr {[string match scan_in* $pin_name] ? "tile_scan" : "tile"}]
    } elseif {[is_register $master_name]} {
      set kind control
      if {[dict exists {D d SI si ENA d} $pin_name]} {
        set kind [dict get {D d SI si ENA d} $pin_name]
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set mask [expr {$mask | [forward_ends [$output getNet]]}]
        }
      }
      continue
    }
    set mask [expr {$mask | $::end_bit($kind)}]
  }
  set ::forward($id) $mask
  return $mask
}

proc backward_starts {net} {
  set id [$net getId]
  if {[info exists ::backward($id)]} {
    return $::backward($id)
  }
  set ::backward($id) 0
  set mask 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set kind [expr {[string match scan_in* [$bterm getName]] ? "scan_port" : "port"}]
      set mask [expr {$mask | $::start_bit($kind)}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $::tile_master} {
      set kind [expr {[string match scan_out* [[$iterm getMTerm] getName]] ? "tile_scan" : "tile"}]
      set mask [expr {$mask | $::start_bit($kind)}]
    } elseif {[is_register $master_name]} {
      set mask [expr {$mask | $::start_bit(reg)}]
    } else {
      set inputs 0
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          incr inputs
          set mask [expr {$mask | [backward_starts [$input getNet]]}]
        }
      }
      if {$inputs == 0} {
        set mask [expr {$mask | $::start_bit(constant)}]
      }
    }
  }
  set ::backward($id) $mask
  return $mask
}

# First kind present in a mask, in the order given
proc first_kind {mask bits order} {
  foreach kind $order {
    if {$mask & [dict get $bits $kind]} {
      return $kind
    }
  }
  return none
}

# A buffer is classed by its start and end, port before tile before
# register, so that a buffer ahead of a branch to a data input and a scan
# input counts as functional.
proc path_class {starts ends} {
  set start [first_kind $starts [array get ::start_bit] {port scan_port tile tile_scan reg constant}]
  set end   [first_kind $ends [array get ::end_bit] {port scan_port tile tile_scan d si control}]
  set start_name [dict get {port "port" scan_port "scan port" tile "tile" tile_scan "tile scan"
                            reg "register" constant "constant" none "none"} $start]
  set end_name   [dict get {port "port" scan_port "scan port" tile "tile" tile_scan "tile scan"
                            d "register" si "scan input" control "control" none "none"} $end]
  if {$end in {si scan_port tile_scan}} {
    set group "scan link"
  } elseif {$start in {port scan_port tile tile_scan} || $end in {port tile}} {
    set group "port or tile"
  } elseif {$start eq "reg"} {
    set group "register to register"
  } else {
    set group "other"
  }
  list $group "$start_name > $end_name"
}

# Cell area of the top's own cells, as the cell mix check counts it: fillers,
# taps and tiles left out
set own_area 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL)} $master_name] || $master_name eq $tile_master} {
    continue
  }
  set own_area [expr {$own_area + [instance_area $inst]}]
}

# Hold repair names its buffers hold<n>. Every mode is checked through each
# buffer: the mode of least slack is the one that sized it, ties going to
# the first of func, capture and shift. A buffer counts as needed in a mode
# where its slack there is below its own early delay.
set tie_margin 0.5
set class_stats [dict create]
set hold_count 0
set hold_area  0.0
set no_path    0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set input  ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  incr hold_count
  set area [instance_area $inst]
  set hold_area [expr {$hold_area + $area}]
  lassign [path_class [backward_starts [$input getNet]] [forward_ends [$output getNet]]] group class

  set name [$inst getName]
  set input_pin  [get_pins $name/[[$input getMTerm] getName]]
  set output_pin [get_pins $name/[[$output getMTerm] getName]]
  set delay [early_delay $main_scene $input_pin $output_pin]
  set tightest ""
  set least ""
  set needed {}
  foreach mode $timing_modes {
    set slack [hold_slack [dict get $mode_scenes $mode] $output_pin]
    if {$slack eq ""} {
      continue
    }
    if {$least eq "" || $slack < $least - $tie_margin} {
      set least $slack
      set tightest $mode
    }
    if {$delay ne "" && $slack < $delay} {
      lappend needed $mode
    }
  }
  if {$tightest eq ""} {
    set tightest none
    incr no_path
  }

  set key [list $group $class]
  if {![dict exists $class_stats $key]} {
    dict set class_stats $key [dict create cells 0 area 0.0 least_sum 0.0 least_count 0]
  }
  set stats [dict get $class_stats $key]
  dict incr stats cells
  dict set stats area [expr {[dict get $stats area] + $area}]
  if {$least ne ""} {
    dict set stats least_sum [expr {[dict get $stats least_sum] + $least}]
    dict incr stats least_count
  }
  dict incr stats tightest_$tightest
  foreach mode $needed {
    dict incr stats needed_$mode
  }
  dict set class_stats $key $stats
}

set worst_line "worst hold slack of each mode (ps):"
foreach mode $timing_modes {
  set scene [sta::find_scene [dict get $mode_scenes $mode]]
  append worst_line [format " %s %.1f" $mode [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

lappend lines "c) Hold buffers by path class, $corner corner: cells, area (um2 and % of the top's own [format %.0f $own_area] um2),"
lappend lines "   tightest mode (least hold slack through the buffer) and modes where the buffer alone is needed"
lappend lines "   (slack below its own delay), mean least slack (ps)"
set header [format "%-20s %-26s %6s %8s %6s" group "start > end" cells area "%"]
foreach mode $timing_modes {
  append header [format " %7s" $mode]
}
append header [format " %7s" none]
foreach mode $timing_modes {
  append header [format " %10s" need_$mode]
}
append header [format " %7s" slack]
lappend lines $header
set totals [dict create]
foreach key [lsort -dictionary -index 0 [lsort -dictionary -index 1 [dict keys $class_stats]]] {
  set stats [dict get $class_stats $key]
  set line [format "%-20s %-26s %6d %8.1f %6.2f" {*}$key [dict get $stats cells] [dict get $stats area] \
              [expr {100.0 * [dict get $stats area] / $own_area}]]
  foreach column [concat [lmap mode $timing_modes {set _ tightest_$mode}] tightest_none \
                    [lmap mode $timing_modes {set _ needed_$mode}]] {
    set count [expr {[dict exists $stats $column] ? [dict get $stats $column] : 0}]
    dict incr totals $column $count
    append line [format [expr {[string match needed* $column] ? " %10d" : " %7d"}] $count]
  }
  set mean [expr {[dict get $stats least_count] > 0 ? [dict get $stats least_sum] / [dict get $stats least_count] : 0}]
  append line [format " %7.1f" $mean]
  lappend lines $line
}
set line [format "%-20s %-26s %6d %8.1f %6.2f" total "" $hold_count $hold_area [expr {100.0 * $hold_area / $own_area}]]
foreach column [concat [lmap mode $timing_modes {set _ tightest_$mode}] tightest_none \
                  [lmap mode $timing_modes {set _ needed_$mode}]] {
  set count [expr {[dict exists $totals $column] ? [dict get $totals $column] : 0}]
  append line [format [expr {[string match needed* $column] ? " %10d" : " %7d"}] $count]
}
lappend lines $line
lappend lines $worst_line

# Group subtotals
set groups [dict create]
dict for {key stats} $class_stats {
  set group [lindex $key 0]
  dict update groups $group entry {
    if {![info exists entry]} {
      set entry {0 0.0}
    }
    lassign $entry cells area
    set entry [list [expr {$cells + [dict get $stats cells]}] [expr {$area + [dict get $stats area]}]]
  }
}
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] cells area
  lappend lines [format "%-20s %-26s %6d %8.1f %6.2f" $group "all" $cells $area [expr {100.0 * $area / $own_area}]]
}

# ============================================================================
# Result
# ============================================================================

# Written whole at the end, so that a session that stopped leaves none.
set report_file $out_dir/clock_$corner.rpt
set report [open $report_file.new w]
puts $report [join $lines \n]
close $report
file rename -force $report_file.new $report_file
puts [join $lines \n]
