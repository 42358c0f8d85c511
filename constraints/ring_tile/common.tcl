# ============================================================================
# common.tcl : ring_tile constraints shared by the three modes
# ============================================================================

# The mode file sets tile_mode and the case analysis before sourcing this.

set ring_period  943
set reg_period   10000
set shift_period 5000

# ============================================================================
# Clocks
# ============================================================================

if {$tile_mode eq "shift"} {
  # The top feeds the group's shift clock to both clock ports in shift mode,
  # so one clock is defined on the two ports.
  create_clock -name clk_shift -period $shift_period [get_ports {clk_ring clk_reg}]
} else {
  create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
  create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Drivers and loads
# ============================================================================

# Inputs are driven by a spine buffer, and each output drives up to 100 um of
# spine wire (about 18 fF) to the next buffer or stage.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [all_outputs]

source /opt/signoff/sdc.tcl

# scan port bits of chains first to last
proc chain_ports {name first last} {
  set bits {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend bits "$name\[$chain\]"
  }
  return [get_ports $bits]
}

# ============================================================================
# Port budgets
# ============================================================================

if {$tile_mode eq "shift"} {
  set outside      [at_mean_arrival clk_shift]
  set data_inputs  [get_ports -filter "direction == input"  {agent_* ring_* op_* regring_* rst_*}]
  set data_outputs [get_ports -filter "direction == output" {agent_* ring_* op_* regring_*}]

  # functional ports, steady through shift
  set_input_delay  {*}$outside -max [expr {0.55 * $shift_period}] $data_inputs
  set_input_delay  {*}$outside -min 0                             $data_inputs
  set_output_delay {*}$outside -max [expr {0.55 * $shift_period}] $data_outputs
  set_output_delay {*}$outside -min 0                             $data_outputs

  # scan ports, wired along the spine to the block's edge
  set_input_delay  {*}$outside -max [expr {0.60 * $shift_period}] [get_ports scan_in]
  set_input_delay  {*}$outside -min 0                             [get_ports scan_in]
  set_output_delay {*}$outside -max [expr {0.60 * $shift_period}] [get_ports scan_out]
  set_output_delay {*}$outside -min 0                             [get_ports scan_out]
} else {
  set outside      [at_mean_arrival clk_ring]
  set ring_inputs  [get_ports -filter "direction == input"  {agent_* ring_* op_*}]
  set ring_outputs [get_ports -filter "direction == output" {agent_* ring_* op_*}]

  # agent, ring and ordering-point ports
  set_input_delay  {*}$outside -max [expr {0.55 * $ring_period}] $ring_inputs
  set_input_delay  {*}$outside -min 0                            $ring_inputs
  set_output_delay {*}$outside -max [expr {0.55 * $ring_period}] $ring_outputs
  set_output_delay {*}$outside -min 0                            $ring_outputs

  # Outside shift the scan wires still cross the spine within one ring
  # period, so the top keeps the larger share. The last chain holds the
  # register clock's flops and is timed against that clock.
  set reg_chain [expr {[llength [get_ports scan_in*]] - 1}]
  set_input_delay  {*}$outside -max [expr {0.65 * $ring_period}] [chain_ports scan_in 0 [expr {$reg_chain - 1}]]
  set_input_delay  {*}$outside -min 0                            [chain_ports scan_in 0 [expr {$reg_chain - 1}]]
  set_output_delay {*}$outside -max [expr {0.65 * $ring_period}] [chain_ports scan_out 0 [expr {$reg_chain - 1}]]
  set_output_delay {*}$outside -min 0                            [chain_ports scan_out 0 [expr {$reg_chain - 1}]]

  # The reset comes from the top's reset pipeline beside the tile and fans
  # out to most flops inside, so the tile keeps the larger share.
  set_input_delay  {*}$outside -max [expr {0.25 * $ring_period}] [get_ports rst_ring_n]
  set_input_delay  {*}$outside -min 0                            [get_ports rst_ring_n]

  # register ring and the register clock's chain
  set outside [at_mean_arrival clk_reg]
  set_input_delay  {*}$outside -max [expr {0.65 * $reg_period}] [chain_ports scan_in $reg_chain $reg_chain]
  set_input_delay  {*}$outside -min 0                           [chain_ports scan_in $reg_chain $reg_chain]
  set_output_delay {*}$outside -max [expr {0.65 * $reg_period}] [chain_ports scan_out $reg_chain $reg_chain]
  set_output_delay {*}$outside -min 0                           [chain_ports scan_out $reg_chain $reg_chain]
  set_input_delay  {*}$outside -max [expr {0.55 * $reg_period}] [get_ports regring_in_*]
  set_input_delay  {*}$outside -min 0                           [get_ports regring_in_*]
  set_output_delay {*}$outside -max [expr {0.55 * $reg_period}] [get_ports regring_out_*]
  set_output_delay {*}$outside -min 0                           [get_ports regring_out_*]
  set_input_delay  {*}$outside -max [expr {0.25 * $reg_period}] [get_ports rst_reg_n]
  set_input_delay  {*}$outside -min 0                           [get_ports rst_reg_n]
}

# ============================================================================
# Stop number
# ============================================================================

# stop_id is tied to a constant at the top and never changes while the clocks
# run. It is bounded like an asynchronous input and has no hold check.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports stop_id]
set_false_path -hold -from [get_ports stop_id]

# ============================================================================
# Register-ring node crossings
# ============================================================================

if {$tile_mode ne "shift"} {
  # The register-ring node passes each access between clk_reg and clk_ring
  # through two-flop synchronizers, and the packet and answer registers stay
  # steady while the handshake is open. Every path between the two clocks is
  # held to one ring period and needs no hold check.
  set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_ring]
  set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_reg]
  set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_ring]
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_reg]
}
