# ============================================================================
# hold.tcl : ring_top hold padding at the tiles' inputs
# ============================================================================

# Flat timing read paths into the tiles' inputs up to 12 ps worse at the
# fast corner than the top did with the tiles' timing views: a tile's own
# tree is not derated inside its view, and its clock pin's slew at the top
# lies beyond the view's table. Every net into a tile input therefore keeps
# 20 ps of hold, 12 ps over the common margin, padded by a delay cell at the
# tile's pin. About 240 of the 6,700 tile inputs of the third layout had
# less.
set tile_pin_hold_margin 20

# Delay cell by the hold that a pin lacks, in ps
set tile_pin_hold_cells {
  HB1xp67_ASAP7_75t_R 12
  HB2xp67_ASAP7_75t_R 25
  HB3xp67_ASAP7_75t_R 1e9
}

# Flat timing, which reads every tile's registers, takes other registers
# as the ports' reference than the top does with the tiles' views: on the
# layout of commit 69fcad2 its reference for the register clock at FF was
# clocked 87 ps before the top's, and the register host's inputs missed
# hold there by up to 44 ps; the agent inputs into the latency monitors
# missed by 0.7 ps. The register clock's port registers may lie 500 ps
# apart by the specification, and its inputs have half of its 10 ns
# period, so their paths into the top's registers are padded to 100 ps of
# hold; the agent inputs' paths into the top's registers get the tile
# inputs' 20 ps. The pads stand at the registers' data pins.
#
# The scan inputs of the chains that hold the register clock's flops (the
# last chain of each tile and of the top, by the constraints' chain counts)
# count with the register host: on the next layout one of them missed hold
# by 0.8 ps in flat timing. reg_scan stands for them.
set port_hold_margins {
  reg_req_* 100
  reg_scan  100
  agent_*   20
}

proc reg_scan_inputs {} {
  set ports {}
  for {set stop 0} {$stop < 8} {incr stop} {
    lappend ports "scan_in\[[expr {$::tile_chains * ($stop + 1) - 1}]\]"
  }
  lappend ports "scan_in\[[expr {8 * $::tile_chains + $::top_chains - 1}]\]"
  return $ports
}

# Delay cells chained ahead of a data pin, the longest first, by the hold
# that the pin lacks, in ps at FF
set port_hold_cells {
  HB4xp67_ASAP7_75t_R 40
  HB3xp67_ASAP7_75t_R 25
  HB1xp67_ASAP7_75t_R 12
}

# Data pins of registers that the given input ports reach through logic,
# found net by net. Tile pins and clock pins are left out.
proc port_endpoints {ports} {
  set ends {}
  set seen {}
  set nets [get_nets -of_objects $ports]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master eq $::tile_master || [sta::is_clock $pin]} {
          continue
        }
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
          lappend ends $pin
          continue
        }
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next [get_nets -of_objects $out]
        }
      }
    }
    set nets $next
  }
  return $ends
}

proc port_paths {} {
  set padded 0
  set cells  0
  foreach {ports margin} $::port_hold_margins {
    set ends {}
    if {$ports eq "reg_scan"} {
      set inputs [get_ports [reg_scan_inputs]]
    } else {
      set inputs [get_ports -filter "direction == input" $ports]
    }
    foreach pin [port_endpoints $inputs] {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $margin} {
        lappend ends [get_full_name $pin] [expr {$margin - $slack}]
      }
    }
    foreach {pin short} $ends {
      while {$short > 0} {
        foreach {cell reach} $::port_hold_cells {
          if {$short >= $reach} {
            break
          }
        }
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name port_hold -net_name port_hold
        set short [expr {$short - $reach}]
        incr cells
      }
      incr padded
    }
    puts "hold paths: [expr {[llength $ends] / 2}] data pins behind $ports padded to $margin ps"
  }
  puts "hold paths: $padded data pins, $cells delay cells"
}

proc hold_paths {} {
  port_paths

  set tiles [get_cells -filter "ref_name == $::tile_master" *]

  # Slacks first: a pin's pad does not reach another pin's path.
  set short_pins {}
  foreach pin [get_pins -of_objects $tiles -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $::tile_pin_hold_margin} {
      lappend short_pins [get_full_name $pin] [expr {$::tile_pin_hold_margin - $slack}]
    }
  }

  foreach {pin short} $short_pins {
    foreach {cell reach} $::tile_pin_hold_cells {
      if {$short <= $reach} {
        break
      }
    }
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name tile_hold -net_name tile_hold
  }
  puts "hold paths: [expr {[llength $short_pins] / 2}] tile inputs padded to $::tile_pin_hold_margin ps"
}
