# ============================================================================
# setup.tcl : ring_tile layout settings
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

set site_name        asap7sc7p5t
set core_utilization 0.54
set core_aspect      1.6
set core_margin      1.08
set pin_side         west
set pin_layers       {M4 M6}
set pin_edge_margin  1.0
set pin_length       0.3

# ============================================================================
# Taps
# ============================================================================

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25

# ============================================================================
# Power grid
# ============================================================================

set supply_pin_layer M6

# layer width spacing pitch offset
set rail_straps {
  M1 0.018
  M2 0.018
}
set grid_straps {
  M5 0.120 0.072 10.8 0.300
  M6 0.288 0.096 10.8 0.513
}
set grid_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
}

# ============================================================================
# Routing
# ============================================================================

set signal_layers    M2-M6
set clock_layers     M4-M6
set top_layer        M6

# ============================================================================
# Scan
# ============================================================================

set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_chain_limit 400
set scan_start_edge  south

# The synchronizers' first stages stay off the chains.
set scan_exclude     {*first_stage*}

# ============================================================================
# Placement
# ============================================================================

set place_density    0.62

# ============================================================================
# Checks
# ============================================================================

# Limits of the floorplan check on the placed design
set utilization_tolerance 0.03
set chain_balance         2
