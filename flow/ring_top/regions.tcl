# ============================================================================
# regions.tcl : cells added after the floorplan join the region they stand in
# ============================================================================

# The floorplan puts each unit's cells in a group bound to a placement
# region. The legaliser keeps a region for its own group's cells, and every
# cell that the flow adds later (repair buffers, the clock tree, hold cells)
# belongs to no group. On the layout of commit 857ffeb it therefore moved
# 1,500 such cells out of the north block, up to 50 um from their loads, into
# the five rows of the channel between the block and the column: 621 clock
# buffers and 512 repair buffers among them. That band drew thirty times the
# current of a row elsewhere, and its VDD rail dropped 1.83% at the workload.
#
# So before each legalisation every placed core cell that belongs to no group
# and stands inside a region joins that region's group, and keeps its place,
# while the region has room: while the cells that stand in it fill at most
# region_fill_limit of its area. The floorplan sizes the regions at
# region_density, and the narrow pipeline stage regions were 49 to 65% full
# after placement.

# {xMin yMin xMax yMax group} of every region's boxes, in database units
proc region_boxes {} {
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  return $boxes
}

# The group of the region that holds the point, or NULL
proc region_group_at {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2 group
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $group
    }
  }
  return NULL
}

# A placed core cell of no group, which the flow may move
proc free_cell {inst} {
  expr {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED" &&
        [[$inst getMaster] getType] eq "CORE"}
}

proc report_joined {what joined} {
  set total [tcl::mathop::+ 0 {*}[dict values $joined]]
  puts "regions: $total $what\
        ([join [lmap {name count} $joined {format "%s %d" $name $count}] {, }])"
}

# The tree builder places its own buffers, clear of every region, as they
# belong to no group: 621 of them stood in that channel on the layout of
# commit 857ffeb, and on one placement of this flow its trees took 53,353 um
# of clock wire with up to 84.5 ps of slew at a register at SS. With the
# regions lifted the same trees took 35,149 um and 44.0 ps. Joined to the
# regions after the tree, its cells then overfilled some of them: the
# legaliser ran short of sites, or moved a cell 820 um and put a group's
# registers 1,100 ps late. The regions have done their work once the cells
# are placed, so they are lifted for good before the trees are built
# (lift_regions), and every later stage legalises without them.
proc lift_regions {} {
  set block   [ord::get_db_block]
  set regions [$block getRegions]
  foreach region $regions {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "regions: [llength $regions] lifted for the trees and the stages after them"
}

proc cell_area_dbu {inst} {
  set bbox [$inst getBBox]
  expr {double([$bbox dx]) * [$bbox dy]}
}

# Room left in each region's group, in square database units: the region's
# area times region_fill_limit, less the cells that stand in it and may not
# leave, its group's and the fixed ones.
proc region_room {boxes} {
  set room [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2 group
    if {![dict exists $room $group]} {
      dict set room $group 0.0
    }
    dict set room $group [expr {[dict get $room $group] +
                                $::region_fill_limit * double($x2 - $x1) * ($y2 - $y1)}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[free_cell $inst]} {
      continue
    }
    set bbox  [$inst getBBox]
    set group [region_group_at $boxes [expr {([$bbox xMin] + [$bbox xMax]) / 2}] \
                                      [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
    if {$group ne "NULL"} {
      dict set room $group [expr {[dict get $room $group] - [cell_area_dbu $inst]}]
    }
  }
  return $room
}

# Free cells standing in a region join its group while it has room.
proc join_region_groups {} {
  set boxes [region_boxes]
  if {[llength $boxes] == 0} {
    return
  }
  set room   [region_room $boxes]
  set joined [dict create]
  set left   0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![free_cell $inst]} {
      continue
    }
    set bbox  [$inst getBBox]
    set group [region_group_at $boxes [expr {([$bbox xMin] + [$bbox xMax]) / 2}] \
                                      [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
    if {$group eq "NULL"} {
      continue
    }
    set area [cell_area_dbu $inst]
    if {[dict get $room $group] < $area} {
      incr left
      continue
    }
    dict set room $group [expr {[dict get $room $group] - $area}]
    $group addInst $inst
    dict incr joined [$group getName]
  }
  report_joined "cells joined the region they stand in, $left left out for want of room" $joined
}

# Every legalisation of this level goes through it, the flow's own stages
# and the commands that legalise inside them alike. A plain Tcl reader of
# the setup has no such command and skips this.
if {[info commands ::detailed_placement] ne "" && [info procs ::region_blind_detailed_placement] eq ""} {
  rename ::detailed_placement ::region_blind_detailed_placement
  proc ::detailed_placement {args} {
    join_region_groups
    uplevel 1 [list ::region_blind_detailed_placement {*}$args]
  }
}
