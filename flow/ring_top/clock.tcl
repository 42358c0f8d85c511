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

# The placement regions are lifted before the trees (lift_regions), and
# timing repair then moves cells along late paths: on the first layout so
# made it drew each group's multiplexers 300 to 820 um down the spine toward
# their trees, and the shift clock reached the group 0 multiplexer through
# a 300 um wire that slewed 429 ps at SS. The multiplexers and the shift
# clock gates that feed them therefore stay where placement put them, in
# the north block.
set clock_fixed_cells {^(u_r\w+_mux\d\.u_select_gate|u_shift_gate\d\.u_icg)$}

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
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::clock_fixed_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      incr fixed
    }
  }
  puts "clock: $fixed multiplexers and shift clock gates locked in place"
  lift_regions
}

proc after_clock_trees {} {
  foreach {iterm net} $::held_mux_pins {
    $iterm connect $net
  }
}

# In shift mode the four shift clocks come from one test clock, so the
# ring and register trees of a group are not balanced to each other here.
set clock_balance {}

# Sign-off times the tiles as macros and takes the ring clock's ports
# against the register nearest the mean arrival of the top's own registers.
# Flat timing reads every tile's registers too, which are most of the
# design, and takes the register nearest the mean of them all. The two
# references agree only where every group's registers are clocked together,
# the top's and the tiles' alike. After the trees, at the slow corner that
# the tree's session loads, each group's ring clock is therefore delayed at
# its mux output until the mean of the top's registers on its tree reaches
# the latest group's, and then each tile is brought to the mean of all the
# top's registers by a delay buffer at its clock pin. A tile's register
# arrival is its pin's arrival plus the mean insertion delay of its timing
# view, taken midway between the view's earliest and latest register at
# the pin's slew. Every arrival is midway between early and late, as the
# mean is.
set group_mux           {u_ring_mux%d.u_select_gate}
set group_mux_pin       Y
set group_stops         {0 {0 7} 1 {1 6} 2 {2 5} 3 {3 4}}
set group_tile_pin      clk_ring
set group_corners       {slow}
set group_delay_buffer  BUFx2_ASAP7_75t_L
set group_tolerance     10
set group_delay_limit   12
# Every group_sample-th register of a group counts into its mean.
set group_sample        4
# Delay buffers at a tile's clock pin, tried in turn for the one that
# leaves the smallest offset; a tile within group_tolerance is left alone.
set tile_delay_cells    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                         BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tile_delay_limit    4

# {index min max} of the view's clock tree paths at a corner: the rising
# earliest and latest register arrival by the input slew at the clock pin
proc view_insertion_table {corner} {
  set file_name [dict get {slow TILE_LIB_SLOW fast TILE_LIB_FAST} $corner]
  set file [open $::env($file_name)]
  set text [read $file]
  close $file
  set pin [string first "pin(\"$::group_tile_pin\")" $text]
  set table {}
  foreach kind {min max} {
    set arc [string first "timing_type : ${kind}_clock_tree_path" $text $pin]
    if {$pin < 0 || $arc < 0 ||
        ![regexp -start $arc {cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "clock: no $kind clock tree path of $::group_tile_pin in $::env($file_name)"
    }
    set template_at [string first "lu_table_template($template)" $text]
    if {$template_at < 0 ||
        ![regexp -start $template_at {index_1\("([^"]*)"\)} $text -> index]} {
      error "clock: no table template $template in $::env($file_name)"
    }
    dict set table index [split $index ,]
    dict set table $kind [split $values ,]
  }
  return $table
}

# Linear interpolation in a one-dimensional table, held at its ends
proc table_value {index values x} {
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

# Rising arrival and slew of a tile's clock pin at a corner's scene, each
# midway between early and late
proc tile_pin_clock {corner stop} {
  set pin [get_pins "g_stop\\\[$stop\\\].u_tile/$::group_tile_pin"]
  with_output_to_variable arrival_text {report_arrival -scene $corner -digits 3 $pin}
  with_output_to_variable slew_text {report_slews -scenes $corner $pin}
  if {![regexp {\(clk_ring \^\) r ([-0-9.]+):([-0-9.]+)} $arrival_text -> early late] ||
      ![regexp {\^ ([-0-9.]+):([-0-9.]+)} $slew_text -> slew_early slew_late]} {
    error "clock: no ring clock arrival or slew at [get_full_name $pin] at $corner"
  }
  return [list [expr {($early + $late) / 2.0}] [expr {($slew_early + $slew_late) / 2.0}]]
}

# {stop {corner offset}}: each tile's register arrival less the mean of the
# top's own registers, in ps
proc tile_offsets {} {
  set offsets {}
  foreach corner $::group_corners {
    # The pins' arrivals first: they have the timer find the corner's
    # arrivals, which the mean then reads.
    set table $::view_insertion($corner)
    set tiles {}
    foreach stop [concat {*}[dict values $::group_stops]] {
      lassign [tile_pin_clock $corner $stop] arrival slew
      set insertion [expr {([table_value [dict get $table index] [dict get $table min] $slew] +
                            [table_value [dict get $table index] [dict get $table max] $slew]) / 2.0}]
      dict set tiles $stop [expr {$arrival + $insertion}]
    }
    set mean [mean_clock_arrival clk_ring $corner]
    dict for {stop arrival} $tiles {
      dict set offsets $stop $corner [expr {$arrival - $mean}]
    }
  }
  return $offsets
}

# Mean offset of some tiles over the corners
proc mean_offset {offsets stops} {
  set sum 0.0
  set count 0
  foreach stop $stops {
    foreach corner $::group_corners {
      set sum [expr {$sum + [dict get $offsets $stop $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc report_tile_offsets {label offsets} {
  set words {}
  foreach stop [lsort -integer [dict keys $offsets]] {
    lappend words [format "%d %s" $stop [join [lmap corner $::group_corners {
      format %+.1f [dict get $offsets $stop $corner]}] /]]
  }
  puts "group balance: $label, tile offsets at [join $::group_corners /] in ps: [join $words {, }]"
}

# Clock pins of the top's registers below a net, through buffers and
# clock gates; the tiles' pins and the muxes of other groups end the search.
proc registers_below {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[regexp {^(BUF|ICG|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Mean rising arrival of a sample of pins at a corner, midway between early
# and late
proc sample_mean {corner pins} {
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $::group_sample} {
    set arrival [mid_arrival $corner [get_pins [lindex $pins $i]]]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "group balance: no arrival in a group's sample"
  }
  return [expr {$sum / $count}]
}

proc group_mux_net {group} {
  set block [ord::get_db_block]
  set inst [$block findInst [format $::group_mux $group]]
  if {$inst eq "NULL"} {
    error "group balance: no [format $::group_mux $group]"
  }
  return [[$inst findITerm $::group_mux_pin] getNet]
}

proc group_means {groups} {
  set corner [lindex $::group_corners 0]
  set means {}
  dict for {group pins} $groups {
    dict set means $group [sample_mean $corner $pins]
  }
  return $means
}

proc balance_clock_groups {} {
  foreach corner $::group_corners {
    set ::view_insertion($corner) [view_insertion_table $corner]
  }

  # The top's registers on each group's tree
  set groups {}
  foreach group [dict keys $::group_stops] {
    set pins [registers_below [group_mux_net $group]]
    if {[llength $pins] == 0} {
      error "group balance: group $group clocks none of the top's registers"
    }
    dict set groups $group [lsort $pins]
  }
  set means  [group_means $groups]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  dict for {group mean} $means {
    puts [format "group balance: group %d, %d of the top's registers at %.1f ps, target %.1f ps" \
            $group [llength [dict get $groups $group]] $mean $target]
  }
  foreach group [dict keys $groups] {
    set count 0
    while {[dict get $means $group] < $target - $::group_tolerance} {
      if {[incr count] > $::group_delay_limit} {
        error "group balance: group $group stays early after $::group_delay_limit buffers"
      }
      set net [group_mux_net $group]
      set buffer [insert_buffer -buffer_cell $::group_delay_buffer -net [$net getName] \
                    -buffer_name group${group}_delay -net_name group${group}_delay]
      set_dont_touch $buffer
      estimate_parasitics -placement
      set means [group_means $groups]
    }
    puts [format "group balance: group %d at %.1f ps after %d buffers" $group [dict get $means $group] $count]
  }

  set offsets [tile_offsets]
  report_tile_offsets "groups balanced" $offsets
  foreach stop [lsort -integer [dict keys $offsets]] {
    set count 0
    while {[mean_offset $offsets $stop] < -$::group_tolerance} {
      if {[incr count] > $::tile_delay_limit} {
        error "group balance: stop $stop stays early after $::tile_delay_limit buffers"
      }
      set pin [get_pins "g_stop\\\[$stop\\\].u_tile/$::group_tile_pin"]
      set buffer [insert_buffer -buffer_cell [lindex $::tile_delay_cells 0] -load_pins $pin \
                    -buffer_name tile${stop}_delay -net_name tile${stop}_delay]
      # Each size in turn; the one nearest the mean stays.
      set best ""
      foreach cell $::tile_delay_cells {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set offset [mean_offset [tile_offsets] $stop]
        if {$best eq "" || abs($offset) < abs($best_offset)} {
          set best $cell
          set best_offset $offset
        }
      }
      replace_cell $buffer $best
      set_dont_touch $buffer
      estimate_parasitics -placement
      set offsets [tile_offsets]
      puts [format "group balance: stop %d, %s at its clock pin, %+.1f ps" $stop $best [mean_offset $offsets $stop]]
    }
    if {[mean_offset $offsets $stop] > $::group_tolerance} {
      puts [format "group balance: stop %d stays %.1f ps late" $stop [mean_offset $offsets $stop]]
    }
  }
  report_tile_offsets "tiles balanced" $offsets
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
