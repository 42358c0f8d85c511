# ============================================================================
# floorplan.tcl : floorplan stage, netlist to grid and pins
# ============================================================================

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/platform.tcl
source $flow_lib/scan.tcl
source $flow_lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_constraints $::env(SDC)

source $::env(LEVEL_DIR)/floorplan.tcl

save_stage 1_floorplan
