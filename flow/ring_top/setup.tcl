# ============================================================================
# setup.tcl : ring_top layout settings
# ============================================================================

# ============================================================================
# Tile views
# ============================================================================

# The tile is a hardened macro at this level. Its abstract and timing views
# come from the tile's own run.
set tile_master          ring_tile
set tile_lef             $::env(TILE_LEF)
set tile_libs            [dict create slow $::env(TILE_LIB_SLOW) fast $::env(TILE_LIB_FAST)]
if {[info exists ::env(TILE_LIB_TYPICAL)]} {
  dict set tile_libs typical $::env(TILE_LIB_TYPICAL)
}

# Each corner of this run takes the tile's view of that corner.
set tile_corners {slow fast}
if {[info exists corners]} {
  set tile_corners $corners
}
read_lef $tile_lef
foreach corner $tile_corners {
  read_liberty -corner $corner [dict get $tile_libs $corner]
}

# ============================================================================
# Floorplan
# ============================================================================

set site_name            asap7sc7p5t
set core_margin          1.08

# Stop number of the tile in each row, north to south. The ring is folded so
# that no segment spans more than two rows.
set stop_rows            {0 7 1 6 2 5 3 4}
set tile_instance        {^g_stop\[(\d)\]\.u_tile$}

# The spine carries, at any height, about two ring segments of 410 bits,
# up to 176 scan wires and 160 ordering-point wires: some 1,180 vertical
# wires. M5 and M7 give 36.4 tracks per um, and at 70% usable after straps
# and vias that needs 46 um.
set spine_width          45.0
set tile_channel         5.0
set north_margin         10.0
set south_margin         10.0
set east_margin          2.16

# Tiles stand on a grid common to the M4 and M6 tracks, so that each tile's
# west-edge pins lie on the top's tracks, and on the site grid across.
set tile_grid_x          1.728
set tile_grid_y          0.192
set tile_halo_x          1.0
set tile_halo_y          0.54

# ============================================================================
# Pins
# ============================================================================

# West-edge pins take the layer and track of the tile pin that they face.
# North and south pins alternate on the upright layers.
set pin_layers_north     {M5 M7}
set pin_length           0.3

# Each port's buffer drives up to 50 um of wire to its tile or its pin.
# The floorplan places every buffer at its pin, and placement adds none.
set port_buffer          BUFx3_ASAP7_75t_R
set port_buffers_placed  1

# Scan pins stand over the spine, control pins over the tile column.
set north_scan_span      {2.0 43.0}
set north_ctrl_span      {48.0 108.0}
set south_scan_span      {2.0 43.0}

# ============================================================================
# Placement regions
# ============================================================================

# Registers of the spine's units, found by instance name. The first group of
# each pattern is the stop or segment number. Pipelines run between the
# north end and each tile: the ordering-point wires and the resets.
set segment_instance     {^g_stop\[(\d)\]\.u_segment\.}
set monitor_instance     {^g_stop\[(\d)\]\.u_monitor\.}
set pipeline_instance    {^g_stop\[(\d)\]\.(u_op_pipe|u_monitor_pipe|u_\w+_reset)\.}

# Stages of the ordering-point pipelines, spread evenly between the north
# block and the tile pin named here
set pipeline_stage_instance {^g_stop\[(\d)\]\.(u_op_pipe|u_monitor_pipe)\.}
set pipeline_pin         op_rsp_valid
set pipeline_reset_instance {^g_stop\[(\d)\]\.u_op_pipe_reset\.}
set pipeline_least_height 6.0
set pipeline_spread_least 20.0
set north_instance       {^(u_ordering_point|u_regring_master|u_top_registers|u_\w+_reset(_sync)?|u_shift_\w+|u_r\w+_mux\d)\.}

# A unit's logic is claimed over at most this many nets from its registers,
# never across a net of higher fanout.
set claim_depth          40
set claim_fanout         16

# A synchronized reset fans out to every pipeline of its domain.
set pipeline_fanout      64

set region_type          INCLUSIVE
set region_density       0.45
# Cells added after the floorplan join a region up to this fill.
set region_fill_limit    0.8
set monitor_width        12.0

# A segment stage's 860 cells switch every cycle. In 11.8 um of height they
# drew the top's densest current, so each takes at least 17.28 um (64 rows).
set segment_least_height 17.28

set north_least_height   20.0

# Cells added after the floorplan join the region they stand in.
source [file join [file dirname [info script]] regions.tcl]

# ============================================================================
# Taps
# ============================================================================

set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         25

# ============================================================================
# Power grid
# ============================================================================

set supply_pin_layer     M9

# Bumps stand on a 50 um grid, VDD and VSS alternating, with pads of 16 um.
set bump_pitch           50.0
set bump_pad             16.0

# ============================================================================
# Routing
# ============================================================================

set signal_layers        M2-M7
set clock_layers         M4-M7
set top_layer            M7

# Share of each layer's tracks that global routing leaves to the detailed
# router
set route_layer_adjustments {
  M2-M7 0.25
}

# Buffers against switching neighbours are left out: no limit asks for
# them, and they cost the spine its tracks.
set noise_repair         0

# ============================================================================
# Scan
# ============================================================================

set scan_enable_port     scan_en

# Ports that every mode holds by case analysis but that switch between
# modes, whose buffer trees design repair sees switching
set switching_ports      {scan_en test_mode}
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_chain_limit     400

# The top's scan ports are on the north edge, so its chains run from there
# down the spine and back.
set scan_start_edge      north

# The tiles' chains come first, then the top's own, which alone it
# stitches. The counts are the RTL package's.
set package_file [open [file join [file dirname [info script]] .. .. rtl ring_pkg.sv]]
set package_text [read $package_file]
close $package_file
foreach name {N_STOPS TILE_CHAINS TOP_CHAINS} {
  if {![regexp "localparam int $name\\s*=\\s*(\\d+);" $package_text -> value]} {
    error "setup: $name is not in the RTL package"
  }
  set package($name) $value
}
set scan_first_chain     [expr {$package(N_STOPS) * $package(TILE_CHAINS)}]
set scan_last_chain      [expr {$scan_first_chain + $package(TOP_CHAINS) - 1}]

# The synchronizers' first stages, the shift clock counter and the scan
# input stages of groups 1 to 3 stay off the chains.
set scan_exclude         {*first_stage* u_shift* *scan_stage*}

# The ring and register clocks' flops stand on chains of their own, so that
# no chain crosses between the two trees.
set scan_domain_clocks     {clk_ring clk_reg}

# The top's own chains start within a few microns of their pins, and
# sign-off, which took another register as the ports' mean arrival than the
# flow's timer, read up to 22 ps of hold miss at four of their first flops
# outside shift. Two delay cells behind each of these scan inputs give them
# margin.
set scan_in_delay_cells    2
set scan_in_delay_cell     HB2xp67_ASAP7_75t_R

# ============================================================================
# Placement
# ============================================================================

set place_density        0.55

# The spine's wires run up to 900 um, so setup is repaired at placement
# already, to judge the floorplan by its timing.
set place_setup_margin   0

# ============================================================================
# Fill
# ============================================================================

set fill_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ============================================================================
# Timing modes
# ============================================================================

# Capture differs from func in the reset bypass, and shift times the chains
# and the shift clock generator.
set timing_modes         {func capture shift}

# The scenes of the other modes take the tile's view of their corner too.
foreach {corner process} {slow SS fast FF} {
  if {[info exists corner_libraries($corner)]} {
    lappend corner_libraries($corner) ${tile_master}_$process
  }
}
