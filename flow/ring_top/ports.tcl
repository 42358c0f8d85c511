# ============================================================================
# ports.tcl : ring clock port registers on routed wires
# ============================================================================

# The port balance after the clock trees brings each port register of
# clk_ring to within 15 ps of the mean arrival, on estimated wires. Routing
# leaves some of them later. This last stage on the routed database moves
# each port register of clk_ring that lies more than
# routed_port_tolerance_ps after the mean at SS, on extracted wires, one
# level up its tree, as the port balance does, removes a leaf buffer left
# without loads, and routes the changed nets again. The sign-off limit is
# 47.15 ps at every corner, and sign-off's extraction reads the latest port
# register about 2 ps later than this stage's.
#
# It comes after the hold stages: a register moved earlier takes hold from
# the paths that it launches, and a hold stage triggered by one path below
# its margin pads every path below it. The stage reports the worst hold at
# SS; the flat timing check and sign-off time FF.

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/clock.tcl

set ports_input $::env(PORTS_INPUT)
set ports_stage $::env(PORTS_STAGE)
set results     $::env(RESULTS_DIR)
set routed_port_tolerance_ps 45

read_db $results/$ports_input.odb
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
read_routed_parasitics $results/$ports_stage.before.spef

set_mode func
set clock clk_ring
set scene slow
set block [ord::get_db_block]
set pins  [port_register_pins $clock]
set mean  [mean_clock_arrival $clock $scene]
set rise  [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]

set late {}
foreach pin $pins {
  set arrival [mid_arrival $scene $pin]
  if {$arrival eq ""} {
    error "routed port balance: no arrival of $clock at $pin"
  }
  set gap [expr {$arrival - $rise - $mean}]
  if {$gap > $routed_port_tolerance_ps} {
    lappend late $pin $gap
  }
}
puts [format "routed port balance: %s, %d port registers, mean %.1f ps, %d more than %.0f ps late" \
        $clock [llength $pins] $mean [expr {[llength $late] / 2}] $routed_port_tolerance_ps]

if {[llength $late]} {
  global_route -start_incremental
  set changed {}
  set moved 0
  foreach {pin gap} $late {
    lassign [split $pin /] inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    set leaf_net [$iterm getNet]
    set leaf_driver [net_driver $leaf_net]
    if {![hoist_clock_pin $pin]} {
      puts [format "routed port balance:   %s %.1f ps late, kept on its leaf" $pin $gap]
      continue
    }
    incr moved
    set upper_net [$iterm getNet]
    puts [format "routed port balance:   %s %.1f ps late, moved from %s to %s" \
            $pin $gap [$leaf_net getName] [$upper_net getName]]
    lappend changed [$upper_net getName]
    # A leaf buffer that drives nothing more goes, with its net.
    set loads 0
    foreach leaf_iterm [$leaf_net getITerms] {
      if {[$leaf_iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set buffer [$leaf_driver getInst]
      puts "routed port balance:   [$buffer getName] removed with [$leaf_net getName]"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf_net
    } else {
      lappend changed [$leaf_net getName]
    }
  }
  foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  puts "routed port balance: $moved port registers moved"
}
set_mode [lindex $timing_modes 0]

save_stage $ports_stage

# ============================================================================
# Reports
# ============================================================================

read_routed_parasitics $results/$ports_stage.spef
report_stage $ports_stage
