# ============================================================================
# pdn.tcl : ring_top power grid from bumps to rails and tiles
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# ============================================================================
# Spine grid
# ============================================================================

# M8 and M9 form a dense mesh under the bumps, which the top's signals never
# use. M6 straps stay sparse where the agent wires cross the spine.
define_pdn_grid -name spine_grid -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid spine_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine_grid -layer M2 -width 0.018 -followpins

# The segment stages switch every cycle across the spine's width. With M5
# straps every 10.8 um their rails dropped 1.5% of the supply between
# straps, so M5 stands every 5.4 um, as in the tile.
#                                 layer     width        spacing        pitch         offset
add_pdn_stripe -grid spine_grid -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4   -offset 2.0
add_pdn_stripe -grid spine_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8  -offset 2.0
add_pdn_stripe -grid spine_grid -layer M8 -width 1.600 -spacing 2.400 -pitch 8.0   -offset 1.0
add_pdn_stripe -grid spine_grid -layer M9 -width 1.600 -spacing 2.400 -pitch 8.0   -offset 1.0

# Four M7 pairs over the spine, the last at its east edge. With two pairs
# the grid ended 10 um short of the tiles, since M5 and M6 are trimmed
# past their last M7 joint, and the segment stages there were fed by their
# rails alone: 3.95% of drop at the workload. A pair takes about 24 of the
# spine's 700 M7 tracks, and global routing used 28% of M7.
set spine_m7_count  4
set spine_m7_pitch  [expr {$spine_width / $spine_m7_count}]
add_pdn_stripe -grid spine_grid -layer M7 -width 0.544 -spacing 0.416 \
  -pitch $spine_m7_pitch -offset [expr {$spine_m7_pitch - 1.75}] -number_of_straps $spine_m7_count

# M7 pairs run the die's height over the tile column. Over a tile they join
# its M6 supply pins to the M8 mesh, and in the north block they feed the
# cells east of the spine, which M6 alone fed sideways: 6.5% of drop in
# shift on the first top.
set column_left  1e9
set column_right 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set column_left  [expr {min($column_left,  [[$inst getBBox] xMin])}]
    set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
  }
}
set core_left       [[[ord::get_db_block] getCoreArea] xMin]
set dbu             [[ord::get_db_tech] getDbUnitsPerMicron]
set column_m7_pitch 5.4
set column_offset   [expr {double($column_left - $core_left) / $dbu + 1.0}]
set column_straps   [expr {int(double($column_right - $column_left) / $dbu / $column_m7_pitch)}]
add_pdn_stripe -grid spine_grid -layer M7 -width 0.544 -spacing 0.416 \
  -pitch $column_m7_pitch -offset $column_offset -number_of_straps $column_straps

# pdngen's default via arrays break the cut spacing above M6, hence the
# cut pitches on M6 to M7 and M8 to M9.
add_pdn_connect -grid spine_grid -layers {M1 M2}
add_pdn_connect -grid spine_grid -layers {M2 M5}
add_pdn_connect -grid spine_grid -layers {M5 M6}
add_pdn_connect -grid spine_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine_grid -layers {M7 M8}
add_pdn_connect -grid spine_grid -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Tile grid
# ============================================================================

# Each tile's M6 supply pins join the column's M7 straps above it.
define_pdn_grid -name tile_grid -voltage_domains CORE -macro -cells $tile_master \
  -halo [list $tile_halo_x $tile_halo_y $tile_halo_x $tile_halo_y]

add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch 0.078

pdngen
