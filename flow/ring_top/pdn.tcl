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
# use. M5 and M7 straps stay sparse over the spine, where the ring wires run
# upright, and M6 straps sparse where the agent wires cross it.
define_pdn_grid -name spine_grid -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid spine_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine_grid -layer M2 -width 0.018 -followpins

#                                 layer     width        spacing        pitch         offset
add_pdn_stripe -grid spine_grid -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8  -offset 2.0
add_pdn_stripe -grid spine_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8  -offset 2.0
add_pdn_stripe -grid spine_grid -layer M8 -width 1.600 -spacing 2.400 -pitch 8.0   -offset 1.0
add_pdn_stripe -grid spine_grid -layer M9 -width 1.600 -spacing 2.400 -pitch 8.0   -offset 1.0

# Two M7 pairs over the spine alone, where the ring wires need the tracks.
set spine_m7_pitch  [expr {$spine_width / 2}]
add_pdn_stripe -grid spine_grid -layer M7 -width 0.544 -spacing 0.416 \
  -pitch $spine_m7_pitch -offset [expr {$spine_m7_pitch / 2 - 0.5}] -number_of_straps 2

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
