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
set clock_max_slew   70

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
