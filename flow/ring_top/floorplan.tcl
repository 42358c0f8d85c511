# ============================================================================
# floorplan.tcl : ring_top outline, tiles, grid, pins and regions
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Instance name as written in the RTL, without the netlist's escapes.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ============================================================================
# Tiles
# ============================================================================

set tile [$db findMaster $tile_master]
if {$tile eq "NULL"} {
  error "floorplan: no master $tile_master"
}
set tile_width  [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  if {![regexp $tile_instance [plain_name $inst] -> stop]} {
    error "floorplan: tile instance [$inst getName] has no stop number"
  }
  dict set tiles $stop $inst
}
if {[lsort -integer [dict keys $tiles]] ne [lsort -integer $stop_rows]} {
  error "floorplan: tiles for stops [dict keys $tiles], rows need $stop_rows"
}

# ============================================================================
# Spine units
# ============================================================================

# Registers of each spine unit are found by instance name. Its logic, which
# synthesis leaves unnamed, is claimed from them outward one net at a time,
# past no register and no net of high fanout. A cell that two units reach in
# the same step stays free.
proc unit_of {name} {
  if {[regexp $::segment_instance $name -> number]} {
    return segment_$number
  }
  if {[regexp $::monitor_instance $name -> number]} {
    return monitor_$number
  }
  if {[regexp $::north_instance $name]} {
    return north
  }
  return ""
}

set unit_of_cell [dict create]
set frontier     [dict create]
foreach inst [$block getInsts] {
  set owner [unit_of [plain_name $inst]]
  if {$owner ne ""} {
    dict set unit_of_cell [$inst getName] $owner
    dict lappend frontier $owner $inst
  }
}

# Follows the logic from a register's outputs forward, or from its inputs
# backward, and tells whether it meets a register of the unit first.
proc logic_reaches {start owner direction} {
  set seen  [dict create [$start getName] 1]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {($direction eq "forward") ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::pipeline_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        if {($direction eq "forward") ? ![$other isInputSignal] : ![$other isOutputSignal]} {
          continue
        }
        set cell [$other getInst]
        set name [$cell getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[dict exists $::unit_of_cell $name] && [dict get $::unit_of_cell $name] eq $owner} {
          return 1
        }
        set master [$cell getMaster]
        if {[$master getType] eq "CORE" && ![$master isSequential]} {
          lappend queue $cell
        }
      }
    }
  }
  return 0
}

# The register of each pipeline between a tile and the north end that lies
# nearest the north end joins it, found as the one whose logic reaches a
# north-end register without passing another register. The other stages
# spread along the spine between it and the tile.
set pipeline_ends {}
foreach inst [$block getInsts] {
  if {[regexp $pipeline_instance [plain_name $inst]] && [[$inst getMaster] isSequential] &&
      ([logic_reaches $inst north forward] || [logic_reaches $inst north backward])} {
    lappend pipeline_ends $inst
  }
}
foreach inst $pipeline_ends {
  dict set unit_of_cell [$inst getName] north
  dict lappend frontier north $inst
}
set pipeline_end_names [lmap inst $pipeline_ends {$inst getName}]
puts "units: [llength $pipeline_ends] pipeline registers at the north end"

set contested [dict create]
for {set step 0} {$step < $claim_depth && [dict size $frontier] > 0} {incr step} {
  set claims [dict create]
  dict for {owner insts} $frontier {
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $claim_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set cell   [$other getInst]
          set name   [$cell getName]
          set master [$cell getMaster]
          if {[dict exists $unit_of_cell $name] || [dict exists $contested $name] ||
              [$master getType] ne "CORE" || [$master isSequential]} {
            continue
          }
          dict set claims $name $owner 1
        }
      }
    }
  }
  set frontier [dict create]
  dict for {name owners} $claims {
    if {[dict size $owners] == 1} {
      set owner [dict keys $owners]
      dict set unit_of_cell $name $owner
      dict lappend frontier $owner [$block findInst $name]
    } else {
      dict set contested $name 1
    }
  }
}

# Area of the cells as placed, each flop at the size of its scan twin.
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [scan_replacement $inst]
    if {$master eq ""} {
      set master [$inst getMaster]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc unit_cells {owner} {
  set insts {}
  dict for {name unit} $::unit_of_cell {
    if {$unit eq $owner} {
      lappend insts [[ord::get_db_block] findInst $name]
    }
  }
  return $insts
}

# ============================================================================
# Outline
# ============================================================================

# The spine runs from the west edge to the tile column, and the core ends
# at the tiles' east edge, so that no short rows stand beside them. The
# ordering point and the other north-end units take a block across the
# full width above the column, because beside the tiles the spine's
# vertical tracks go to the ring segments.
set row_count   [llength $stop_rows]
set tile_x      [snap_up [expr {$core_margin + $spine_width}] $tile_grid_x]
set tile_pitch  [snap_up [expr {$tile_height + $tile_channel}] $tile_grid_y]
set tile_bottom [snap_up $south_margin $tile_grid_y]
set column_top  [expr {$tile_bottom + ($row_count - 1) * $tile_pitch + $tile_height}]

set site        [[lindex [$db getLibs] 0] findSite $site_name]
set row_height  [microns [$site getHeight]]
set site_width  [microns [$site getWidth]]

set die_width   [expr {$tile_x + $tile_width + $east_margin}]
set north_area  [cell_area [unit_cells north]]
set north_block [snap_up [expr {$north_area / $region_density / ($tile_x + $tile_width - $core_margin)}] $tile_grid_y]
set north_block [expr {max($north_block, $north_least_height)}]
set die_height  [snap_up [expr {$column_top + $tile_channel + $north_block + $north_margin}] $tile_grid_y]
set core_right  [expr {$core_margin + floor(($tile_x + $tile_width - $core_margin) / $site_width) * $site_width}]
set core_top    [expr {$core_margin + floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]

puts [format "outline: die %.3f x %.3f um, spine %.3f um, tiles %.3f x %.3f um at pitch %.3f um, north block %.3f um for %.1f um2" \
  $die_width $die_height [expr {$tile_x - $core_margin}] $tile_width $tile_height $tile_pitch $north_block $north_area]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]

source $platform_dir/openRoad/make_tracks.tcl

# Every tile unmirrored, so the agent pin order is the same in every row.
set tile_y [dict create]
for {set row 0} {$row < $row_count} {incr row} {
  set stop [lindex $stop_rows $row]
  set y [expr {$tile_bottom + ($row_count - 1 - $row) * $tile_pitch}]
  dict set tile_y $stop $y
  set inst [dict get $tiles $stop]
  place_macro -macro_name [$inst getName] -location [list $tile_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

# ============================================================================
# Scan flops, taps and grid
# ============================================================================

source $flow_lib/scan_swap.tcl
source $flow_lib/tapcell.tcl
source $::env(LEVEL_DIR)/pdn.tcl

# ============================================================================
# Pins
# ============================================================================

source $::env(LEVEL_DIR)/pin_order.tcl
source $flow_lib/pins.tcl

set planned {}
foreach stop [dict keys $tiles] {
  lappend planned {*}$west_pins($stop)
}
lappend planned {*}$north_scan_pins {*}$north_ctrl_pins {*}$south_scan_pins

set ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    lappend ports [$port getName]
  }
}
set unplanned [lmap port $ports {expr {$port in $planned ? [continue] : $port}}]
set unknown   [lmap pin $planned {expr {$pin in $ports ? [continue] : $pin}}]
if {[llength $unplanned] || [llength $unknown]} {
  error "pins: not in the pin order: [lrange $unplanned 0 9]; not ports: [lrange $unknown 0 9]"
}

# Width of each tile port, counted from the tile's pins.
set tile_port_width [dict create]
foreach mterm [$tile getMTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> name index]} {
    set known 0
    if {[dict exists $tile_port_width $name]} {
      set known [dict get $tile_port_width $name]
    }
    dict set tile_port_width $name [expr {max($known, $index + 1)}]
  }
}

# Centre and layer of a tile pin, in the tile's own coordinates.
proc tile_pin_shape {master pin_name} {
  set mterm [$master findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "pins: $pin_name is no pin of [$master getName]"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  return [list [[$box getTechLayer] getName] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$box yMax] - [$box yMin]}]]
}

# Each agent port stands level with the tile pin that it feeds, on the same
# layer and track, so that its wire crosses the spine straight.
set west_x [expr {[microns [[$block getDieArea] xMin]] + $pin_length / 2}]
foreach stop [dict keys $tiles] {
  set origin_y [expr {round([dict get $tile_y $stop] * $dbu)}]
  foreach port $west_pins($stop) {
    regexp {^(\w+)\[(\d+)\]$} $port -> name index
    if {![dict exists $tile_port_width $name]} {
      set tile_pin $name
    } else {
      set width [dict get $tile_port_width $name]
      set tile_pin "$name\[[expr {$index - $stop * $width}]\]"
    }
    lassign [tile_pin_shape $tile $tile_pin] layer centre thickness
    place_pin -pin_name $port -layer $layer \
      -location [list $west_x [microns [expr {$origin_y + $centre}]]] \
      -pin_size [list $pin_length [microns $thickness]]
  }
}

# Pins in list order over one stretch of the north or south edge, on the
# layers in turn, each on the free track nearest its even share.
proc place_edge_span {pins side layers span} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  lassign $span from to
  set low   [expr {round($from * $dbu)}]
  set high  [expr {round($to * $dbu)}]

  foreach layer $layers {
    set free($layer) [lsort -integer -increasing [free_tracks $layer $low $high]]
  }
  set step [expr {double($high - $low) / [llength $pins]}]
  set last [expr {$low - 1}]
  set index 0
  foreach pin $pins {
    set layer  [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {$low + ($index + 0.5) * $step}]
    set choice ""
    foreach track $free($layer) {
      if {$track <= $last} {
        continue
      }
      if {$choice eq "" || abs($track - $target) < abs($choice - $target)} {
        set choice $track
      } elseif {$track > $target} {
        break
      }
    }
    if {$choice eq ""} {
      error "pins: no free track left on the $side edge for $pin"
    }
    set last $choice

    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set length $::pin_length
    if {$side eq "north"} {
      set y [expr {double([$die yMax]) / $dbu - $length / 2}]
    } else {
      set y [expr {double([$die yMin]) / $dbu + $length / 2}]
    }
    place_pin -pin_name $pin -layer $layer -location [list [expr {double($choice) / $dbu}] $y] \
      -pin_size [list $width $length]
    incr index
  }
}

place_edge_span $north_scan_pins north $pin_layers_north $north_scan_span
place_edge_span $north_ctrl_pins north $pin_layers_north $north_ctrl_span
place_edge_span $south_scan_pins south $pin_layers_north $south_scan_span

# ============================================================================
# Port buffers
# ============================================================================

# Every port gets its buffer, and each buffer stands in the row nearest its
# pin, so that the agent wires cross the spine straight from the west edge
# to the tile. The buffers stay where they are put, and later stages must
# not buffer the ports again.
buffer_ports -buffer_cell $port_buffer

set core       [$block getCoreArea]
set row_pitch  [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [$core yMin]

# Free stretches of each row, less taps and end caps.
set row_of_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_of_y [$box yMin] $row
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Lower left corner of the free place nearest x in the row at y, or "".
proc free_place {y x width} {
  set best ""
  if {![dict exists $::row_of_y $y]} {
    return ""
  }
  foreach row [dict get $::row_of_y $y] {
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set edges [list [list [$box xMin] [$box xMin]]]
    set used  {}
    if {[dict exists $::taken $y]} {
      set used [lsort -integer -index 0 [dict get $::taken $y]]
    }
    lappend edges {*}$used [list [$box xMax] [$box xMax]]
    for {set i 0} {$i + 1 < [llength $edges]} {incr i} {
      set low  [lindex $edges $i 1]
      set high [lindex [lindex $edges [expr {$i + 1}]] 0]
      set low  [expr {[$box xMin] + int(ceil(double($low - [$box xMin]) / $site)) * $site}]
      if {$high - $low < $width} {
        continue
      }
      set place [expr {max($low, min($high - $width, $x))}]
      set place [expr {[$box xMin] + (($place - [$box xMin]) / $site) * $site}]
      if {$best eq "" || abs($place - $x) < abs([lindex $best 0] - $x)} {
        set best [list $place $row]
      }
    }
  }
  return $best
}

set die [$block getDieArea]
set buffer_count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[[$buffer getMaster] getName] ne $port_buffer || [$buffer getPlacementStatus] in {FIRM LOCKED FIXED}} {
    continue
  }
  set pin    [$port getBBox]
  set width  [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  if {[$pin xMin] <= [$die xMin]} {
    set x [$core xMin]
    set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
  } elseif {[$pin yMax] >= [$die yMax]} {
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set y [expr {[$core yMax] - $height}]
  } else {
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set y [$core yMin]
  }

  # nearest row first, then its neighbours
  set row_index [expr {round(double($y - $row_origin) / $row_pitch)}]
  set place ""
  foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set row_y [expr {$row_origin + ($row_index + $offset) * $row_pitch}]
    set place [free_place $row_y $x $width]
    if {$place ne ""} {
      break
    }
  }
  if {$place eq ""} {
    error "port buffers: no room near [$port getName]"
  }
  lassign $place buffer_x row
  $buffer setOrient [$row getOrient]
  $buffer setLocation $buffer_x $row_y
  $buffer setPlacementStatus FIRM
  dict lappend taken $row_y [list $buffer_x [expr {$buffer_x + $width}]]
  incr buffer_count
}
puts "port buffers: $buffer_count placed at their pins"

# ============================================================================
# Placement regions
# ============================================================================

# Segment stages stand midway along their segment, monitors beside their
# agent's ports, and the north-end units in the block above the column.
set spine_left   [microns [$core xMin]]
set spine_right  [expr {$tile_x - $tile_halo_x}]
set unit_left    [expr {$spine_left + $monitor_width}]
set unit_width   [expr {$spine_right - $unit_left}]

# Ring pins sit in one band across the middle of the tile's west edge.
set band_sum   0.0
set band_count 0
foreach mterm [$tile getMTerms] {
  if {[string match ring_* [$mterm getName]]} {
    set band_sum [expr {$band_sum + [lindex [tile_pin_shape $tile [$mterm getName]] 1]}]
    incr band_count
  }
}
set ring_band_y [expr {[microns $band_sum] / $band_count}]

proc add_region {name boxes insts} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $::region_type
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $::dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %-10s %5d cells %8.1f um2 in %s" $name [llength $insts] [cell_area $insts] \
    [lmap box $boxes {lmap value $box {format %.2f $value}}]]
}

# Segment stages
set stop_count [llength $stop_rows]
for {set segment 0} {$segment < $stop_count} {incr segment} {
  set insts [unit_cells segment_$segment]
  if {[llength $insts] == 0} {
    error "regions: no cells of segment $segment"
  }
  set from_y [dict get $tile_y $segment]
  set to_y   [dict get $tile_y [expr {($segment + 1) % $stop_count}]]
  set middle [expr {($from_y + $to_y) / 2 + $ring_band_y}]
  set height [expr {max($segment_least_height, [cell_area $insts] / $region_density / $unit_width)}]
  add_region segment_$segment \
    [list [list $unit_left [expr {$middle - $height / 2}] $spine_right [expr {$middle + $height / 2}]]] $insts
}

# Latency monitors
for {set stop 0} {$stop < $stop_count} {incr stop} {
  set insts [unit_cells monitor_$stop]
  if {[llength $insts] == 0} {
    error "regions: no cells of monitor $stop"
  }
  set low [dict get $tile_y $stop]
  add_region monitor_$stop [list [list $spine_left $low $unit_left [expr {$low + $tile_height}]]] $insts
}

# Pipeline stages between each tile and the north end. A stage's distance
# in registers from the north end sets its height, so that every stage of a
# pipeline covers an equal share of the way from the north block to the
# tile's ordering-point pins. Each stop takes its own slice of the spine's
# width, and a band that would meet a segment stage's band moves beside it.
# Stages are followed over nets of low fanout only, so that the shared
# reset does not join them.
set stage_fanout 4
proc registers_reached {start} {
  set found {}
  set seen  [dict create [$start getName] 1]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::stage_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        set name [$cell getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set master [$cell getMaster]
        if {[$master isSequential]} {
          lappend found $cell
        } elseif {[$master getType] eq "CORE"} {
          lappend queue $cell
        }
      }
    }
  }
  return $found
}

set stage_level [dict create]
set frontier {}
foreach name $pipeline_end_names {
  set inst [$block findInst $name]
  if {[regexp $pipeline_stage_instance [plain_name $inst]]} {
    dict set stage_level [$inst getName] 0
    lappend frontier $inst
  }
}
for {set level 1} {[llength $frontier] > 0} {incr level} {
  set next {}
  foreach inst $frontier {
    regexp $pipeline_stage_instance [plain_name $inst] -> stop
    foreach other [registers_reached $inst] {
      if {[dict exists $stage_level [$other getName]] ||
          ![regexp $pipeline_stage_instance [plain_name $other] -> other_stop] || $other_stop != $stop} {
        continue
      }
      dict set stage_level [$other getName] $level
      lappend next $other
    }
  }
  set frontier $next
}
set stage_count [expr {max(1, [tcl::mathfunc::max {*}[dict values $stage_level]] + 1)}]

set segment_bands {}
for {set segment 0} {$segment < $stop_count} {incr segment} {
  set region [$block findRegion segment_$segment]
  foreach box [$region getBoundaries] {
    lappend segment_bands [list [microns [$box yMin]] [microns [$box yMax]]]
  }
}

set op_pin_y   [microns [lindex [tile_pin_shape $tile $pipeline_pin] 1]]
set north_y    [expr {$column_top + $tile_channel}]
set slice      [expr {$unit_width / $stop_count}]
for {set stop 0} {$stop < $stop_count} {incr stop} {
  set tile_pin_y [expr {[dict get $tile_y $stop] + $op_pin_y}]

  # A tile beside the north block needs no spread stages.
  if {abs($north_y - $tile_pin_y) < $stage_count * $pipeline_spread_least} {
    continue
  }
  for {set level 1} {$level < $stage_count} {incr level} {
    set insts {}
    dict for {name value} $stage_level {
      set inst [$block findInst $name]
      regexp $pipeline_stage_instance [plain_name $inst] -> inst_stop
      if {$value == $level && $inst_stop == $stop} {
        lappend insts $inst
      }
    }
    if {[llength $insts] == 0} {
      continue
    }
    set y      [expr {$north_y + double($level) / $stage_count * ($tile_pin_y - $north_y)}]
    set height [expr {max($pipeline_least_height, [cell_area $insts] / $region_density / $slice)}]
    set low    [expr {$y - $height / 2}]
    foreach band $segment_bands {
      lassign $band band_low band_high
      if {$low < $band_high && $low + $height > $band_low} {
        set low [expr {$y > ($band_low + $band_high) / 2 ? $band_high : $band_low - $height}]
      }
    }
    # The gate at each stage's data input, which holds the stage in reset,
    # goes with it. The north block claims it over the shared reset net
    # otherwise.
    foreach inst $insts {
      set net [[$inst findITerm D] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > $stage_fanout} {
        continue
      }
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && ![[$driver getMaster] isSequential] &&
            [[$driver getMaster] getType] eq "CORE" && [$driver getGroup] eq "NULL"} {
          lappend insts $driver
          dict unset unit_of_cell [$driver getName]
        }
      }
    }

    # The pipeline's reset register and its inverter stand with the middle
    # stage, so that the reset reaches both ends of the pipeline in a cycle.
    if {$level == $stage_count / 2} {
      foreach inst [$block getInsts] {
        if {![regexp $pipeline_reset_instance [plain_name $inst] -> reset_stop] || $reset_stop != $stop} {
          continue
        }
        lappend insts $inst
        dict unset unit_of_cell [$inst getName]
        set net [[$inst findITerm QN] getNet]
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]] && [$load getGroup] eq "NULL"} {
            lappend insts $load
            dict unset unit_of_cell [$load getName]
          }
        }
      }
    }

    set left [expr {$unit_left + $stop * $slice}]
    add_region pipe_${stop}_$level [list [list $left $low [expr {$left + $slice}] [expr {$low + $height}]]] $insts
  }
}

# North end
set low [expr {$column_top + $tile_channel}]
add_region north [list [list $spine_left $low [microns [$core xMax]] [microns [$core yMax]]]] [unit_cells north]
