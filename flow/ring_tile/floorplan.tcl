# ============================================================================
# floorplan.tcl : ring_tile outline, grid and west-edge pins
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# Cell area as it will be placed: each flop at the size of its scan twin,
# and a buffer on each signal port.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [scan_replacement $inst]
  if {$master eq ""} {
    set master [$inst getMaster]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

foreach {ports buffer_cell} [list [all_inputs -no_clocks] $input_buffer_cell [all_outputs] $output_buffer_cell] {
  set master    [$db findMaster $buffer_cell]
  set cell_area [expr {$cell_area + [llength $ports] * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set site       [[lindex [$db getLibs] 0] findSite $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Height first, rounded down to rows, so height over width stays within the
# aspect limit once the width is rounded up to sites.
set core_area   [expr {$cell_area * $cell_growth / $core_utilization}]
set core_height [expr {floor(sqrt($core_area * $core_aspect) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "outline: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Scan flops, taps and grid
# ============================================================================

source $flow_lib/scan_swap.tcl
source $flow_lib/tapcell.tcl
source $flow_lib/pdn.tcl

# ============================================================================
# Pins
# ============================================================================

source $::env(LEVEL_DIR)/pin_order.tcl
source $flow_lib/pins.tcl

# Every port must be in the pin order, and every entry of the order a port.
set ports {}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$port getName]
  }
}
set unplanned [lmap port $ports {expr {$port in $pin_order ? [continue] : $port}}]
set unknown   [lmap pin $pin_order {expr {$pin in $ports ? [continue] : $pin}}]
if {[llength $unplanned] || [llength $unknown]} {
  error "pins: not in the pin order: [lrange $unplanned 0 9]; not ports: [lrange $unknown 0 9]"
}

place_ordered_pins $pin_order $pin_side $pin_layers $pin_edge_margin $pin_length
