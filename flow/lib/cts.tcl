# ============================================================================
# cts.tcl : clock tree stage, trees, timing repair and legalization
# ============================================================================

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/clock.tcl

read_db $::env(RESULTS_DIR)/2_place.odb
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Clock trees
# ============================================================================

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The trees start at the clocks of the SDC, the ports in clock_ports, and
# reach through the clock gates to every register.
# A level whose clocks pass muxes prepares its netlist for the tree builder
# (before_clock_trees) and restores it after (after_clock_trees).
if {[llength [info procs before_clock_trees]] > 0} {
  before_clock_trees
}
clock_tree_synthesis \
  -root_buf  $clock_root_cell \
  -buf_list  $clock_buffers \
  {*}[tree_options]
if {[llength [info procs after_clock_trees]] > 0} {
  after_clock_trees
}

# ============================================================================
# Constraints behind the tree
# ============================================================================

# Port delays count from the mean clock arrival, which the SDC measures only
# once the tree stands, so it is read again, with the other modes.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# ============================================================================
# Tree balance
# ============================================================================

# In shift mode one clock reaches every clock port, so a shallow tree is
# delayed at its port to the mean insertion delay of the reference tree at
# the slow corner. Hold repair then pads no whole tree of skew where the
# chains and the shift ports cross between the trees.
foreach {clock reference} $clock_balance {
  set target [mean_clock_arrival $reference slow]
  set delay_count 0
  while {[mean_clock_arrival $clock slow] < $target - $clock_balance_tolerance} {
    if {[incr delay_count] > $clock_balance_limit} {
      error "clock balance: $clock stays early of $reference after $clock_balance_limit buffers"
    }
    set port_net [get_nets -of_objects [get_ports $clock]]
    set buffer [insert_buffer -buffer_cell $clock_balance_buffer -net [get_full_name $port_net] \
                  -buffer_name ${clock}_balance -net_name ${clock}_balance]
    set_dont_touch $buffer
    estimate_parasitics -placement
  }
  puts [format "clock balance: %s at %.1f ps after %d buffers, %s at %.1f ps" \
    $clock [mean_clock_arrival $clock slow] $delay_count $reference $target]
}

# A level whose clock groups reach its blocks at different depths evens
# them out (balance_clock_groups).
if {[llength [info procs balance_clock_groups]] > 0} {
  balance_clock_groups
}

# The port delays follow the new arrivals.
read_mode_constraints
estimate_parasitics -placement

# ============================================================================
# Timing repair at both corners
# ============================================================================

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $tree_hold_margin

# Hold buffers that landed on output ports drive the port load with a weak
# cell. Design repair sizes them, and a second hold pass takes up what the
# larger cells gave back.
repair_design_all -slew_margin $slew_margin {*}[design_repair_options]
repair_hold $tree_hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 3_cts

# ============================================================================
# Reports
# ============================================================================

report_stage 3_cts
