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

proc hold_paths {} {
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
