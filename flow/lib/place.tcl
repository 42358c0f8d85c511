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

estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

save_stage 2_place

# ============================================================================
# Reports
# ============================================================================

report_stage 2_place
