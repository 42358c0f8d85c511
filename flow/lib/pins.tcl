# ============================================================================
# pins.tcl : ordered pins along one die edge
# ============================================================================

# Free track positions of a layer along an edge, in database units, with
# the tracks that the supply straps of that layer take left out.
proc free_tracks {layer_name low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }

  set half_width [expr {[$layer getWidth] / 2}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        # wide straps need the wide-metal spacing of the layer
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set clearance [expr {[$layer getSpacing [$box getDY] [$box getDX]] + $half_width}]
          lappend blocked [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]
        } else {
          set clearance [expr {[$layer getSpacing [$box getDX] [$box getDY]] + $half_width}]
          lappend blocked [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set taken 0
    foreach {from to} $blocked {
      if {$track > $from && $track < $to} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      lappend free $track
    }
  }
  return [lsort -integer -decreasing $free]
}

# Places the pins in list order from the north (west and east edges) or
# from the west (north and south edges), spread evenly between the margins.
# Each pin takes the free track nearest its even share that lies beyond the
# pin before it, on the layers in turn. Where a strap takes the turn's
# layer, the other layer serves, so the order holds across the straps.
proc place_ordered_pins {pins side layers margin length} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set edge_margin [expr {round($margin * $dbu)}]
  set vertical_edge [expr {$side in {west east}}]

  if {$vertical_edge} {
    set low  [expr {[$die yMin] + $edge_margin}]
    set high [expr {[$die yMax] - $edge_margin}]
    set sign -1
  } else {
    set low  [expr {[$die xMin] + $edge_margin}]
    set high [expr {[$die xMax] - $edge_margin}]
    set sign 1
  }

  # Positions run from the pin order's start, so "beyond" is one comparison.
  foreach layer $layers {
    set tracks {}
    foreach track [free_tracks $layer $low $high] {
      lappend tracks [expr {$sign * $track}]
    }
    set free($layer) [lsort -integer -increasing $tracks]
    set next($layer) 0
  }

  set count [llength $pins]
  set start [expr {$vertical_edge ? -$high : $low}]
  set step  [expr {double($high - $low) / $count}]
  set last  [expr {$start - 1}]
  set turn  0
  set index 0
  foreach pin $pins {
    set target [expr {$start + ($index + 0.5) * $step}]

    # nearest free track beyond the last pin, for each layer
    foreach layer $layers {
      set tracks $free($layer)
      set i $next($layer)
      while {$i < [llength $tracks] && [lindex $tracks $i] <= $last} {
        incr i
      }
      while {$i + 1 < [llength $tracks] && \
             abs([lindex $tracks [expr {$i + 1}]] - $target) < abs([lindex $tracks $i] - $target)} {
        incr i
      }
      set choice($layer) $i
      set miss($layer) [expr {$i < [llength $tracks] ? abs([lindex $tracks $i] - $target) : 1e12}]
    }

    set layer [lindex $layers $turn]
    foreach other $layers {
      if {$miss($other) + $step < $miss($layer)} {
        set layer $other
      }
    }
    if {$miss($layer) >= 1e12} {
      error "pins: no free track left on the $side edge for $pin"
    }
    set position [lindex $free($layer) $choice($layer)]
    set next($layer) [expr {$choice($layer) + 1}]
    set last $position
    set turn [expr {([lsearch $layers $layer] + 1) % [llength $layers]}]

    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set along [expr {double($sign * $position) / $dbu}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + $length / 2}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $length / 2}]] }
    }
    if {$vertical_edge} {
      set size [list $length $width]
    } else {
      set size [list $width $length]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
}
