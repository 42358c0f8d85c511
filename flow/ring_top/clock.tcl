# ============================================================================
# clock.tcl : ring_top clock tree and repair settings
# ============================================================================

# ============================================================================
# Trees
# ============================================================================

# Every clock enters at the north edge. The ring and register clocks pass
# the group clock muxes at the north end, and the tree below each mux runs
# down the spine to the two tiles of its group. The top's own registers
# hang on group 0.
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_cell  BUFx12f_ASAP7_75t_L

# The trunks run upright along the spine, so clock wires are estimated on
# M5 rather than by the platform's average.
set clock_wire_layer M5

# The tree builder keeps about 80 ps of a skew limit back for what cells,
# legalizing and routing add on a tree this tall, and with a limit below
# that it gave up balancing (registers 262 ps apart with a limit of 20).
set clock_max_skew   100

# The constraint audit of the layout of commit 9bdae26 read the clock-pin
# slew at TT up to 97.3 ps, on 750 of 12,596 clock pins, against the
# specification's 60 ps, where the tree builder had aimed at 70 ps at SS on
# estimated wires. With an aim of 45 ps alone, leaves of 25 to 35 registers
# still slewed over 60 ps at SS at 2,249 clock pins after the tree. With
# leaves of 16 registers, 1,462 pins still read over 60 ps at TT on the
# platform's clock wire estimate, where a BUFx12f with a 10 ps edge drove 16
# registers spread over 24 by 57 um. So the slew at the register pins is a
# limit of 55 ps, each leaf drives at most 16 registers within 20 um, and
# the routed slew stage mends the pins that still exceed clock_sink_slew_ps
# at SS (TT is faster still).
set clock_max_slew         45
set clock_max_sink_slew    55
set clock_cluster_size     16
set clock_cluster_diameter 20
set clock_sink_slew_ps     66

# The trees start at the ring and register clock ports and reach through
# the muxes and clock gates, so that the four groups of each clock are
# balanced to one insertion delay, each tile's own delay from its timing
# view included. The tree builder would also follow the test clock through
# the shift gates and the muxes to the same registers, and it ignores case
# analysis and disabled arcs. The muxes' shift clock inputs are therefore
# disconnected while the trees are built, and the test clock's tree holds
# only the shift clock counter and the shift gates.
set clock_mux_gate {^u_r\w+_mux\d\.u_select_gate$}
set clock_mux_pin  B1

proc before_clock_trees {} {
  set ::held_mux_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::clock_mux_gate [$inst getName]]} {
      set iterm [$inst findITerm $::clock_mux_pin]
      lappend ::held_mux_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
  if {[llength $::held_mux_pins] == 0} {
    error "clock: no clock mux matches $::clock_mux_gate"
  }
}

proc after_clock_trees {} {
  foreach {iterm net} $::held_mux_pins {
    $iterm connect $net
  }
}

# In shift mode the four shift clocks come from one test clock, so the
# ring and register trees of a group are not balanced to each other here.
set clock_balance {}

# The tree builder left the tiles of groups 2 and 3, whose trunks run 600 to
# 800 um south, with their registers 60 to 80 ps after the top's own, and
# the agent inputs of those tiles then took four hold buffers a bit. After
# the tree, each group's ring clock is delayed at its mux output until its
# tiles' registers, pin arrival and the view's insertion delay, reach the
# latest group. Group 0 is held to the mean of the top's own registers.
set group_mux           {u_ring_mux%d.u_select_gate}
set group_mux_pin       Y
set group_stops         {0 {0 7} 1 {1 6} 2 {2 5} 3 {3 4}}
set group_tile_pin      clk_ring
set group_delay_buffer  BUFx2_ASAP7_75t_L
set group_tolerance     8
set group_delay_limit   12

# Insertion delay of the tile's ring clock in its slow view, at the second
# input slew of the table
proc tile_insertion_delay {} {
  set file [open $::env(TILE_LIB_SLOW)]
  set text [read $file]
  close $file
  set pin  [string first "pin(\"$::group_tile_pin\")" $text]
  set arc  [string first "max_clock_tree_path" $text $pin]
  if {$pin < 0 || $arc < 0 ||
      ![regexp -start $arc {cell_rise\([^)]*\) \{\s*values\("([^"]*)"\)} $text -> values]} {
    error "clock: no insertion delay of $::group_tile_pin in $::env(TILE_LIB_SLOW)"
  }
  return [lindex [split $values ,] 1]
}

# Late arrival of a pin's rising clock edge at the slow corner of func
proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock: no arrival at $pin"
  }
  return $late
}

# Mean register arrival of each group
proc group_arrivals {insertion} {
  set arrivals [dict create 0 [mean_clock_arrival clk_ring slow]]
  dict for {group stops} $::group_stops {
    if {$group == 0} {
      continue
    }
    set sum 0.0
    foreach stop $stops {
      set sum [expr {$sum + [pin_arrival "g_stop\\\[$stop\\\].u_tile/$::group_tile_pin"] + $insertion}]
    }
    dict set arrivals $group [expr {$sum / [llength $stops]}]
  }
  return $arrivals
}

proc balance_clock_groups {} {
  set insertion [tile_insertion_delay]
  set arrivals  [group_arrivals $insertion]
  set target    [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "group balance: tile insertion %.1f ps, target %.1f ps" $insertion $target]
  dict for {group arrival} $arrivals {
    set count 0
    while {$arrival < $target - $::group_tolerance} {
      if {[incr count] > $::group_delay_limit} {
        error "group balance: group $group stays early after $::group_delay_limit buffers"
      }
      set mux [get_cells [format $::group_mux $group]]
      set net [get_nets -of_objects [get_pins [get_full_name $mux]/$::group_mux_pin]]
      set buffer [insert_buffer -buffer_cell $::group_delay_buffer -net [get_full_name $net] \
                    -buffer_name group${group}_delay -net_name group${group}_delay]
      set_dont_touch $buffer
      estimate_parasitics -placement
      set arrival [dict get [group_arrivals $insertion] $group]
    }
    puts [format "group balance: group %d at %.1f ps after %d buffers" $group $arrival $count]
  }
  balance_port_registers
}

# ============================================================================
# Port registers
# ============================================================================

# The specification holds the registers on port paths to within 5% of the
# period of their clock's mean arrival at every corner (47.15 ps for the
# ring clock, 250 ps for the shift clocks). On the layout of commit 9bdae26
# the constraint audit read the ring clock's scan input stages of groups 1
# to 3 up to 70.6 ps from the mean, since the tree's skew bound over the
# column is 100 ps, and the shift phase flop 579 ps before the mean of
# clk_shift0's registers, since it hangs on the shift gate's output ahead of
# the group multiplexer and the whole group 0 tree. After the trees, each
# port register of each clock below is brought to within its tolerance of
# the mean: an early one gets delay cells ahead of its clock pin, one at a
# time, and a late one is moved up the tree to the input net of the buffer
# that drives it, by up to port_hoist_levels levels. Arrivals are at the
# slow corner, midway between early and late, from the clock's own edge, as
# the port budgets take them.
#   mode clock scene tolerance_ps
set port_balance {
  func  clk_ring   slow        15
  func  clk_reg    slow        150
  shift clk_shift0 shift_slow  100
  shift clk_shift1 shift_slow  100
  shift clk_shift2 shift_slow  100
  shift clk_shift3 shift_slow  100
}
set port_balance_rounds  16
set port_delay_coarse    HB4xp67_ASAP7_75t_L
set port_delay_fine      BUFx2_ASAP7_75t_L
set port_delay_coarse_ps 45
set port_hoist_levels    2
# Ports that carry a clock or stay constant in every mode
set port_balance_skip    {clk_ring clk_reg clk_test scan_en test_mode}

# Clock pin arrival of a rising edge, midway between early and late
proc mid_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the registers of a clock that lie on paths from or to data
# ports in the current mode, macros and clock gates left out
proc port_register_pins {clock} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[regsub {\[.*} [get_full_name $port] {}] ni $::port_balance_skip} {
      lappend ports $port
    }
  }
  set inputs  [lmap port $ports {if {[get_property $port direction] eq "input"} {set port} else continue}]
  set outputs [lmap port $ports {if {[get_property $port direction] eq "output"} {set port} else continue}]
  set reached [dict create]
  foreach inst [concat \
      [get_fanout -from $inputs -trace_arcs enabled -endpoints_only -only_cells] \
      [get_fanin -to $outputs -trace_arcs enabled -startpoints_only -only_cells]] {
    set name [get_full_name $inst]
    if {$name ne ""} {
      dict set reached $name 1
    }
  }
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {![dict exists $reached [get_full_name $inst]] || [get_property $inst is_macro]} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Moves a register's clock pin from its leaf net to the input net of the
# buffer that drives it; 0 where that buffer's input is not itself driven by
# a plain buffer, and the pin then stays where it was. A clock gate's output
# drives the root of its own subtree: on the layout of commit 396283c two
# such moves put six access registers of the top's register file on the
# ICGx1's output, where they slewed 268 ps at SS on estimated wires. The
# routed slew stage then strengthened the gate to ICGx5, which clocked them
# about 60 ps earlier than the balance had placed them, and the constraint
# audit read one 61.0 ps from the ring clock's mean against 47.15 ps.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc plain_buffer {iterm} {
  expr {$iterm ne "" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]}
}

proc hoist_clock_pin {pin_name} {
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set driver [net_driver [$iterm getNet]]
  if {![plain_buffer $driver]} {
    return 0
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  set net [$input getNet]
  set upper [net_driver $net]
  if {![plain_buffer $upper]} {
    puts "port balance:   $pin_name kept on its leaf: [$net getName] is driven by\
          [expr {$upper eq "" ? "a port" : [[[$upper getInst] getMaster] getName]}]"
    return 0
  }
  $iterm disconnect
  $iterm connect $net
  return 1
}

proc clock_pin_driver {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return "a port"
  }
  return "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"
}

proc balance_port_registers {} {
  set count 0
  foreach {mode clock scene tolerance} $::port_balance {
    set_mode $mode
    set pins [port_register_pins $clock]
    set mean [mean_clock_arrival $clock $scene]
    # Arrivals count from the clock's own rising edge, as the mean does.
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set hoisted [dict create]
    for {set round 1} {$round <= $::port_balance_rounds} {incr round} {
      set early {}
      set late  {}
      set stuck {}
      set worst 0.0
      foreach pin $pins {
        set arrival [mid_arrival $scene $pin]
        if {$arrival eq ""} {
          error "port balance: no arrival of $clock at $pin"
        }
        set gap [expr {$arrival - $rise - $mean}]
        set worst [expr {max($worst, abs($gap))}]
        if {$gap < -$tolerance} {
          lappend early $pin [expr {-$gap}]
        } elseif {$gap > $tolerance} {
          if {[dict exists $hoisted $pin] && [dict get $hoisted $pin] >= $::port_hoist_levels} {
            lappend stuck $pin
            puts [format "port balance:   %s %.1f ps late, driven by %s" $pin $gap [clock_pin_driver $pin]]
          } else {
            lappend late $pin
          }
        }
      }
      puts [format "port balance: %s round %d, %d port registers, mean %.1f ps, worst %.1f ps, %d early, %d late" \
              $clock $round [llength $pins] $mean $worst [expr {[llength $early] / 2}] [expr {[llength $late] + [llength $stuck]}]]
      if {[llength $early] == 0 && [llength $late] == 0} {
        break
      }
      foreach pin $late {
        dict incr hoisted $pin
        if {[hoist_clock_pin $pin]} {
          incr count
        } else {
          dict set hoisted $pin $::port_hoist_levels
        }
      }
      foreach {pin gap} $early {
        set cell [expr {$gap > $::port_delay_coarse_ps ? $::port_delay_coarse : $::port_delay_fine}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
                      -buffer_name port_delay -net_name port_delay]
        set_dont_touch $buffer
        incr count
      }
      estimate_parasitics -placement
    }
    if {[llength $early] || [llength $late] || [llength $stuck]} {
      puts "port balance: $clock keeps [expr {[llength $early] / 2}] early and [expr {[llength $late] + [llength $stuck]}] late port registers"
    }
  }
  set_mode [lindex $::timing_modes 0]
  puts "port balance: $count changes"
}

# ============================================================================
# Timing repair
# ============================================================================

set setup_margin       20
# Flat timing read the top's agent outputs 14 ps worse than the tile's
# timing view lets the top see, so the routed repair keeps 25 ps in hand.
set route_setup_margin 25
set tree_hold_margin   0
set hold_margin        8

# Sign-off extracts afresh and read slews up to 22 ps over the 320 ps limit
# where the flow's own extraction read none, so design repair keeps 10% of
# each limit in hand.
set slew_margin        10
