# ============================================================================
# common.tcl : ring_top constraints shared by the three modes
# ============================================================================

set ring_period  943
set reg_period   10000
set test_period  1250
set shift_period 5000

# stops of each shift group, the tiles in rows 2g and 2g+1
set group_stops {
  0 {0 7}
  1 {1 6}
  2 {2 5}
  3 {3 4}
}

set agent_inputs {
  agent_req_valid    agent_req_data     agent_snp_credit
  agent_rsp_valid    agent_rsp_data     agent_wdat_valid
  agent_wdat_header  agent_wdat_data    agent_rdat_credit
}
set agent_outputs {
  agent_req_credit   agent_snp_valid    agent_snp_data
  agent_rsp_credit   agent_wdat_credit  agent_rdat_valid
  agent_rdat_header  agent_rdat_data    agent_link_up
}

# agent port bits of one stop, field s of width W at [s*W +: W]
proc stop_bits {names stop} {
  set bits {}
  foreach name $names {
    set width [expr {[llength [get_ports $name]] / 8}]
    for {set bit [expr {$stop * $width}]} {$bit < ($stop + 1) * $width} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  return [get_ports $bits]
}

# scan port bits of one group, 19 chains a tile and the top's own 152 to 185
# in group 0
set ::tile_chains 19
set ::top_chains  34

proc group_bits {name group stops} {
  set chains {}
  foreach stop $stops {
    for {set chain [expr {$::tile_chains * $stop}]} {$chain < $::tile_chains * ($stop + 1)} {incr chain} {
      lappend chains $chain
    }
  }
  if {$group == 0} {
    set first [expr {8 * $::tile_chains}]
    for {set chain $first} {$chain < $first + $::top_chains} {incr chain} {
      lappend chains $chain
    }
  }
  set bits {}
  foreach chain $chains {
    lappend bits "$name\[$chain\]"
  }
  return [get_ports $bits]
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_test -period $test_period [get_ports clk_test]

foreach group [dict keys $group_stops] {
  set first [expr {1 + 2 * $group}]

  # Gate g passes the test clock pulse of counter phase g, one pulse in
  # four, so shift clock g rises 1.25 ns after shift clock g-1.
  create_generated_clock -name clk_shift$group -source [get_ports clk_test] \
    -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] \
    [get_pins u_shift_gate$group.u_icg/GCLK]
}

if {$top_mode ne "shift"} {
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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 5 [get_ports scan_out]

source /opt/signoff/sdc.tcl

# ============================================================================
# Port budgets
# ============================================================================

if {$top_mode eq "shift"} {
  foreach {group stops} $group_stops {
    set outside [at_mean_arrival clk_shift$group]

    # scan ports of the group
    set_input_delay  {*}$outside -max [expr {0.45 * $shift_period}] [group_bits scan_in $group $stops]
    set_input_delay  {*}$outside -min 0                             [group_bits scan_in $group $stops]
    set_output_delay {*}$outside -max [expr {0.45 * $shift_period}] [group_bits scan_out $group $stops]
    set_output_delay {*}$outside -min 0                             [group_bits scan_out $group $stops]

    # The tester holds the agent ports steady through shift, so they get a
    # nominal 10% against their own tile's shift clock.
    foreach stop $stops {
      set_input_delay  {*}$outside -max [expr {0.10 * $shift_period}] [stop_bits $agent_inputs $stop]
      set_input_delay  {*}$outside -min 0                             [stop_bits $agent_inputs $stop]
      set_output_delay {*}$outside -max [expr {0.10 * $shift_period}] [stop_bits $agent_outputs $stop]
      set_output_delay {*}$outside -min 0                             [stop_bits $agent_outputs $stop]
    }
  }

  # group 0 pulse marker, read by the tester like a scan output of group 0
  set outside [at_mean_arrival clk_shift0]
  set_output_delay {*}$outside -max [expr {0.45 * $shift_period}] [get_ports shift_phase]
  set_output_delay {*}$outside -min 0                             [get_ports shift_phase]

  # register host, held steady like the agent ports
  set_input_delay  {*}$outside -max [expr {0.10 * $shift_period}] [get_ports -filter "direction == input"  reg_*]
  set_input_delay  {*}$outside -min 0                             [get_ports -filter "direction == input"  reg_*]
  set_output_delay {*}$outside -max [expr {0.10 * $shift_period}] [get_ports -filter "direction == output" reg_*]
  set_output_delay {*}$outside -min 0                             [get_ports -filter "direction == output" reg_*]
} else {
  # agent ports
  set outside [at_mean_arrival clk_ring]
  set_input_delay  {*}$outside -max [expr {0.40 * $ring_period}] [get_ports $agent_inputs]
  set_input_delay  {*}$outside -min 0                            [get_ports $agent_inputs]
  set_output_delay {*}$outside -max [expr {0.40 * $ring_period}] [get_ports $agent_outputs]
  set_output_delay {*}$outside -min 0                            [get_ports $agent_outputs]

  # The tester holds the scan ports steady outside shift, so they get a
  # nominal 10% against the clock of their chain. The last chain of each
  # tile and of the top holds the register clock's flops.
  set reg_chains {}
  for {set stop 0} {$stop < 8} {incr stop} {
    lappend reg_chains [expr {$::tile_chains * ($stop + 1) - 1}]
  }
  lappend reg_chains [expr {8 * $::tile_chains + $::top_chains - 1}]
  set ring_scan_in  {}
  set ring_scan_out {}
  set reg_scan_in   {}
  set reg_scan_out  {}
  for {set chain 0} {$chain < 8 * $::tile_chains + $::top_chains} {incr chain} {
    if {$chain in $reg_chains} {
      lappend reg_scan_in  "scan_in\[$chain\]"
      lappend reg_scan_out "scan_out\[$chain\]"
    } else {
      lappend ring_scan_in  "scan_in\[$chain\]"
      lappend ring_scan_out "scan_out\[$chain\]"
    }
  }
  set_input_delay  {*}$outside -max [expr {0.10 * $ring_period}] [get_ports $ring_scan_in]
  set_input_delay  {*}$outside -min 0                            [get_ports $ring_scan_in]
  set_output_delay {*}$outside -max [expr {0.10 * $ring_period}] [get_ports $ring_scan_out]
  set_output_delay {*}$outside -min 0                            [get_ports $ring_scan_out]

  # shift_phase comes from a flop on clk_shift0 in every mode. It is held
  # cleared by test_mode in func and still in capture, where clk_test is
  # parked, so it gets a nominal 10% of its own clock.
  set outside [at_mean_arrival clk_shift0]
  set_output_delay {*}$outside -max [expr {0.10 * $shift_period}] [get_ports shift_phase]
  set_output_delay {*}$outside -min 0                             [get_ports shift_phase]

  # register host and the register clock's chains
  set outside [at_mean_arrival clk_reg]
  set_input_delay  {*}$outside -max [expr {0.10 * $reg_period}] [get_ports $reg_scan_in]
  set_input_delay  {*}$outside -min 0                           [get_ports $reg_scan_in]
  set_output_delay {*}$outside -max [expr {0.10 * $reg_period}] [get_ports $reg_scan_out]
  set_output_delay {*}$outside -min 0                           [get_ports $reg_scan_out]
  set_input_delay  {*}$outside -max [expr {0.50 * $reg_period}] [get_ports -filter "direction == input"  reg_*]
  set_input_delay  {*}$outside -min 0                           [get_ports -filter "direction == input"  reg_*]
  set_output_delay {*}$outside -max [expr {0.50 * $reg_period}] [get_ports -filter "direction == output" reg_*]
  set_output_delay {*}$outside -min 0                           [get_ports -filter "direction == output" reg_*]
}

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_ring_n and rst_reg_n are asynchronous. They reach the first stage of
# their reset synchronizer, or in test mode the reset pipelines through the
# bypass, within one ring period and have no hold check.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports {rst_ring_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_ring_n rst_reg_n}]

# ============================================================================
# Register master crossings
# ============================================================================

if {$top_mode ne "shift"} {
  # The register master on clk_reg and the top registers on clk_ring pass
  # each access through two-flop synchronizers, and the access fields and
  # read data stay steady while the handshake is open. Every path between
  # the two clocks is held to one ring period and needs no hold check.
  set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_ring]
  set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_reg]
  set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_ring]
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_reg]
}

# ============================================================================
# Paths between shift groups
# ============================================================================

if {$top_mode eq "shift"} {
  # Every chain stays within its group (floorplan check and shift
  # simulation), and in shift every scan flop takes its scan input, so no
  # path between two groups carries data that is used. Such paths are
  # functional paths of the register ring, the resets and the top's
  # registers, which meet every tile.
  foreach {from to} {0 1  1 0  0 2  2 0  0 3  3 0  1 2  2 1  2 3  3 2} {
    set_false_path -from [get_clocks clk_shift$from] -to [get_clocks clk_shift$to]
  }
}
