# ============================================================================
# clock.tcl : ring_top clock tree and repair settings
# ============================================================================

# ============================================================================
# Trees
# ============================================================================

# Every clock enters at the north edge. The ring and register clocks pass
# the group clock muxes at the north end, and the tree below each mux runs
# down the spine to the two tiles of its group. The top's own registers
# hang on group 0.
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_cell  BUFx12f_ASAP7_75t_L

# The trunks run upright along the spine, so clock wires are estimated on
# M5 rather than by the platform's average.
set clock_wire_layer M5

# The tree builder keeps about 80 ps of a skew limit back for what cells,
# legalizing and routing add on a tree this tall, and with a limit below
# that it gave up balancing (registers 262 ps apart with a limit of 20).
set clock_max_skew   100
set clock_max_slew   70

# The trees start at the ring and register clock ports and reach through
# the muxes and clock gates, so that the four groups of each clock are
# balanced to one insertion delay, each tile's own delay from its timing
# view included. The tree builder would also follow the test clock through
# the shift gates and the muxes to the same registers, and it ignores case
# analysis and disabled arcs. The muxes' shift clock inputs are therefore
# disconnected while the trees are built, and the test clock's tree holds
# only the shift clock counter and the shift gates.
set clock_mux_gate {^u_r\w+_mux\d\.u_select_gate$}
set clock_mux_pin  B1

proc before_clock_trees {} {
  set ::held_mux_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::clock_mux_gate [$inst getName]]} {
      set iterm [$inst findITerm $::clock_mux_pin]
      lappend ::held_mux_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
  if {[llength $::held_mux_pins] == 0} {
    error "clock: no clock mux matches $::clock_mux_gate"
  }
}

proc after_clock_trees {} {
  foreach {iterm net} $::held_mux_pins {
    $iterm connect $net
  }
}

# In shift mode the four shift clocks come from one test clock, so the
# ring and register trees of a group are not balanced to each other here.
set clock_balance {}

# ============================================================================
# Timing repair
# ============================================================================

set setup_margin       20
set route_setup_margin 10
set tree_hold_margin   0
set hold_margin        8
