# ============================================================================
# pdn.tcl : standard-cell power grid from the level's straps
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer

foreach {layer width} $rail_straps {
  add_pdn_stripe -grid core_grid -layer $layer -width $width -followpins
}

foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core_grid -layer $layer -width $width \
    -spacing $spacing -pitch $pitch -offset $offset
}

foreach layers $grid_connects {
  add_pdn_connect -grid core_grid -layers $layers
}

pdngen
