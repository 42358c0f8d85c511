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

# A level runs the routed check once more after its last hold stage
# (SLEW_INPUT and SLEW_STAGE name that pass). That stage loads the fast
# corner alone and can leave a delay cell driving a long wire, whose edge
# is slow at SS. The pass after hold leaves design repair out and only adds
# delay: a delay cell over the limit gets a BUFx2 beside it, which takes
# its wire, and any other driver a BUFx12f.
set slew_input  5_2_hold
set slew_stage  5_3_slew
set after_hold  0
if {[info exists ::env(SLEW_INPUT)]} {
  set slew_input $::env(SLEW_INPUT)
  set slew_stage $::env(SLEW_STAGE)
  set after_hold 1
}
read_db $::env(RESULTS_DIR)/$slew_input.odb
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# The delay cells keep their sizes in design repair. On the third layout
# this stage turned a scan input's HB2xp67 into an HB1xp67, and flat timing
# then read 3.9 ps of hold missing in shift at the fast corner, which this
# session does not load.
set delay_cells [get_cells -filter "ref_name =~ HB*"]
if {!$after_hold} {
  set_dont_touch $delay_cells
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  global_route -start_incremental
  repair_design_all -slew_margin $slew_margin {*}[design_repair_options]
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

# ============================================================================
# Slew on routed wires
# ============================================================================

# Design repair buffers each net by its estimated wire. On the third layout
# the router joined one test_mode net's two far ends by two parallel M7
# runs of 110 um each, 49 fF in all, and its BUFx3 slewed 396 ps at SS
# against 320, where design repair had estimated 162 ps. Sign-off's
# extraction of that net agreed with the flow's within 0.5%. So the routed
# layout is extracted, every slew is read with the test controls switching
# against the limit less routed_slew_margin percent, and each net over it
# gets a stronger driver, or a strong buffer ahead of its loads where the
# driver is not a plain buffer. The routing is then redone around the
# changed cells, and the check repeats.
set routed_slew_margin 10
set routed_slew_rounds 3
set slew_limit_ps      320

# Plain buffers, by drive, and the clock tree's buffers
set slew_buffer_steps  {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
set clock_buffer_steps {BUFx2 BUFx4 BUFx8 BUFx12f}
set clock_gate_steps   {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

proc clock_slew_limit {} {
  expr {$::clock_sink_slew_ps * (100 - $::routed_slew_margin) / 100.0}
}

# Case analysis lifted on the test controls in every mode, as design
# repair lifts it (repair_design_all); read_mode_constraints restores it.
proc lift_test_controls {} {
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
}

# Clock pins are held to the level's clock_sink_slew_ps at SS, less the same
# margin, where the level sets one: the specification's clock-pin limit
# holds at TT, where no slew is larger than at SS.
proc routed_slew_misses {limit} {
  lift_test_controls
  foreach mode $::timing_modes {
    set_mode $mode
    set_max_transition $limit [current_design]
    if {[info exists ::clock_sink_slew_ps]} {
      set_max_transition -clock_path [clock_slew_limit] [all_clocks]
    }
  }
  set_mode [lindex $::timing_modes 0]
  set misses {}
  with_output_to_variable slew_log {
    report_check_types -max_slew -violators
  }
  # Of the clock network, the clock pins of registers and clock gates are
  # held to the clock limit; the tree's own buffer inputs keep the limit of
  # every other pin.
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  foreach line [split $slew_log \n] {
    if {[regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> pin pin_limit slew slack]} {
      if {$slew > $limit || [dict exists $sinks $pin]} {
        lappend misses $pin $slew
      }
    } elseif {[regexp {VIOLATED} $line]} {
      error "slew: unread line in the slew report: $line"
    }
  }
  # Back to the modes' own constraints and limits
  foreach mode $::timing_modes {
    set_mode $mode
    set_max_transition $::slew_limit_ps [current_design]
    if {[info exists ::clock_sink_slew_ps]} {
      set_max_transition -clock_path $::slew_limit_ps [all_clocks]
    }
  }
  set_mode [lindex $::timing_modes 0]
  read_mode_constraints
  return $misses
}

proc stronger_buffer {master} {
  if {![regexp {^(BUFx\w+?)_ASAP7_75t_(\w+)$} $master -> base vt]} {
    return ""
  }
  set index [lsearch -exact $::slew_buffer_steps $base]
  if {$index >= 0 && $index + 2 < [llength $::slew_buffer_steps]} {
    return [lindex $::slew_buffer_steps [expr {$index + 2}]]_ASAP7_75t_$vt
  }
  set index [lsearch -exact $::clock_buffer_steps $base]
  if {$index >= 0 && $index + 1 < [llength $::clock_buffer_steps]} {
    return [lindex $::clock_buffer_steps [expr {$index + 1}]]_ASAP7_75t_$vt
  }
  return ""
}

# A clock gate that drives its registers or its tree's root slowly is
# replaced by one two steps stronger; the largest stays.
proc stronger_clock_gate {master} {
  if {![regexp {^(ICGx\w+?)_ASAP7_75t_(\w+)$} $master -> base vt]} {
    return ""
  }
  set index [lsearch -exact $::clock_gate_steps $base]
  if {$index < 0 || $index + 1 >= [llength $::clock_gate_steps]} {
    return ""
  }
  set step [expr {min($index + 2, [llength $::clock_gate_steps] - 1)}]
  return [lindex $::clock_gate_steps $step]_ASAP7_75t_$vt
}

proc repair_slew_net {pin} {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports $pin]
  }
  set net [get_nets -of_objects $object]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 0 && [llength [get_ports -quiet -of_objects $net]] > 0} {
    puts "slew: $pin: driven by a port, left as it is"
    return {}
  }
  if {[llength $driver] != 1} {
    error "slew: $pin: no single driver on its net"
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  set stronger ""
  if {!$::after_hold} {
    set stronger [stronger_buffer $master]
    if {$stronger eq ""} {
      set stronger [stronger_clock_gate $master]
    }
  }
  set nets [list [get_full_name $net]]
  if {$stronger ne "" && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
    replace_cell $inst $stronger
    lappend ::slew_resized [get_full_name $inst]
    foreach inst_pin [get_pins -of_objects $inst] {
      set inst_net [get_nets -quiet -of_objects $inst_pin]
      if {$inst_net ne ""} {
        lappend nets [get_full_name $inst_net]
      }
    }
    puts "slew: [get_full_name $inst] $master -> $stronger for $pin"
  } else {
    # The buffer stands at the driver, so that it drives the long wire in
    # its place; legalization moves it to the nearest free site. A delay
    # cell's edge is slow at SS whatever its size, so it drives the small
    # input of a BUFx2.
    set cell BUFx12f_ASAP7_75t_R
    if {[regexp {^HB} $master]} {
      set cell BUFx2_ASAP7_75t_R
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
                  -buffer_name slew_buffer -net_name slew_net]
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    [sta::sta_to_db_inst $buffer] setLocation $x $y
    puts "slew: $cell at the driver of the [llength $loads] loads of [get_full_name $net] for $pin"
  }
  return $nets
}

for {set round 1} {1} {incr round} {
  read_routed_parasitics $::env(RESULTS_DIR)/$slew_stage.spef
  set limit [expr {$slew_limit_ps * (100 - $routed_slew_margin) / 100.0}]
  set misses [routed_slew_misses $limit]
  puts [format "slew: round %d, %d pins over %.0f ps (clock pins %.0f ps) on routed wires" \
          $round [expr {[llength $misses] / 2}] $limit [clock_slew_limit]]
  foreach {pin slew} $misses {
    puts [format "slew:   %s %.1f ps" $pin $slew]
  }
  if {[llength $misses] == 0} {
    break
  }
  if {$round > $routed_slew_rounds} {
    puts "slew: [expr {[llength $misses] / 2}] pins still over after $routed_slew_rounds rounds"
    break
  }

  global_route -start_incremental
  set ::slew_resized {}
  # One change a net in each round, however many of its loads are over
  set changed_nets {}
  array unset repaired
  # The nets are taken before any change, since a buffer ahead of a net's
  # loads moves them to a new net.
  set miss_nets {}
  foreach {pin slew} $misses {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
    }
    lappend miss_nets $pin [get_full_name [get_nets -of_objects $object]]
  }
  foreach {pin net} $miss_nets {
    if {![info exists repaired($net)]} {
      set repaired($net) 1
      lappend changed_nets {*}[repair_slew_net $pin]
    }
  }
  # Cells in place stay; only the resized and new ones move in legalization.
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $::slew_resized
        && ![string match slew_buffer* [$inst getName]]} {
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
}
if {!$after_hold} {
  unset_dont_touch $delay_cells
}

save_stage $slew_stage

# ============================================================================
# Reports
# ============================================================================

read_routed_parasitics $::env(RESULTS_DIR)/$slew_stage.spef
report_stage $slew_stage
