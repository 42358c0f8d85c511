# ============================================================================
# place.tcl : placement stage, global, scan, repair and detailed
# ============================================================================

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/platform.tcl
source $flow_lib/scan.tcl
source $flow_lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl

read_db $::env(RESULTS_DIR)/1_floorplan.odb
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density
save_stage 2_1_global

# ============================================================================
# Scan chains
# ============================================================================

source $flow_lib/scan_stitch.tcl

# ============================================================================
# Repair and detailed placement
# ============================================================================

# Every switching port gets a buffer of its own. The scan enable is held by
# case analysis in every mode, and design repair still has to give it a
# buffer tree.
# A level that placed its port buffers at the floorplan
# (port_buffers_placed) is not buffered again.
if {![info exists port_buffers_placed] || !$port_buffers_placed} {
  buffer_ports -inputs  -buffer_cell $input_buffer_cell
  buffer_ports -outputs -buffer_cell $output_buffer_cell
}

estimate_parasitics -placement
repair_design {*}[design_repair_options]

# A level with long spine wires repairs setup here too (place_setup_margin).
if {[info exists place_setup_margin]} {
  repair_timing -setup -setup_margin $place_setup_margin
}

# A level that buffers its ports here keeps their nets from then on
# (keep_port_nets). Setup repair otherwise removes a port's buffer where the
# buffer is not on a critical path, and every port must meet its buffer
# first.
if {[info exists keep_port_nets] && $keep_port_nets} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} {
      continue
    }
    $net setDoNotTouch 1
    incr kept
  }
  puts "port nets: $kept kept from repair"
}
global_connect
detailed_placement
check_placement -verbose

save_stage 2_place

# ============================================================================
# Reports
# ============================================================================

report_stage 2_place
