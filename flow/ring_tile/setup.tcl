# ============================================================================
# setup.tcl : ring_tile layout settings
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

set site_name        asap7sc7p5t
set core_utilization 0.54
set core_aspect      1.6

# The tree, hold repair and timing repair add about 9% to the cells that the
# floorplan counts (3,780 um2 counted, 4,117 um2 routed), and the 54% holds
# for the routed cells.
set cell_growth      1.09
set core_margin      1.08
set pin_side         west
set pin_layers       {M4 M6}
set pin_edge_margin  1.0
set pin_length       0.3

# Every signal port gets a buffer of its own, counted into the core size.
# Inputs are timed from the mean clock arrival with no minimum delay, so
# each input register needs about 35 ps of hold at the fast corner. A delay
# cell as the input buffer gives most of it in one cell.
set input_buffer_cell  HB4xp67_ASAP7_75t_R
set output_buffer_cell BUFx2_ASAP7_75t_R
set keep_port_nets     1

# ============================================================================
# Taps
# ============================================================================

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25

# ============================================================================
# Power grid
# ============================================================================

set supply_pin_layer M6

# M5 straps stand every 5.4 um (100 sites). At 10.8 um the workload dropped
# 0.74% of the supply in the tile, over its 0.6% share, mostly in the rails
# and via stacks between straps.
# layer width spacing pitch offset
set rail_straps {
  M1 0.018
  M2 0.018
}
set grid_straps {
  M5 0.120 0.072  5.4 0.300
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

# Share of each layer's tracks that global routing leaves to the detailed
# router, by layer range.
set route_layer_adjustments {
  M2-M6 0.25
}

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

# The ring and register clocks' flops stand on chains of their own, so that
# no chain crosses between the two trees.
set scan_domain_clocks {clk_ring clk_reg}

# ============================================================================
# Fill
# ============================================================================

# Each threshold flavour is filled with its own cells, since the gaps take
# the implant of their neighbours.
set fill_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ============================================================================
# Timing modes
# ============================================================================

# Modes that the stages from the clock tree on time together, the main one
# first. Capture times as func, since test_mode reaches no cell of the tile.
set timing_modes     {func shift}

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
