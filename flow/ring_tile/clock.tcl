# ============================================================================
# clock.tcl : ring_tile clock tree and repair settings
# ============================================================================

# ============================================================================
# Trees
# ============================================================================

# The ring clock and the register clock each get a tree from their west-edge
# port. LVT buffers take a fifth off the insertion delay of RVT ones, and
# with it the share of skew that the 5% derates add at the port registers.
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_cell  BUFx12f_ASAP7_75t_L

# Clock wires are estimated on M5, whose resistance is well below the
# platform's average clock wire.
set clock_wire_layer M5

# Sign-off holds the port registers within 30 ps of the mean arrival and
# the clock pin slew within 60 ps at the typical corner. The slew aim is
# set at the slow corner, about 1.4 times slower than typical.
set clock_max_skew   20
set clock_max_slew   70

# In shift mode the group's shift clock reaches both ports. The register
# clock's 69 sinks make a tree about 140 ps shallower than the ring clock's,
# so its port is given buffers until its mean arrival is within the
# tolerance of the ring clock's, at the slow corner.
# clock reference
set clock_balance {
  clk_reg clk_ring
}
set clock_balance_buffer    BUFx4_ASAP7_75t_L
set clock_balance_tolerance 10
set clock_balance_limit     12

# ============================================================================
# Timing repair
# ============================================================================

# The setup margins cover the step from estimated wires, after the tree and
# after global routing, to extracted ones. Hold is repaired to zero after
# the tree and to its margin on global routes, at both corners and in both
# modes. The margin covers the few ps that extraction and flat timing at the
# top take off. Most scan links meet hold by 6 to 12 ps, so each ps of
# margin above 8 pads several hundred more of them.
set setup_margin       20
set route_setup_margin 10
set tree_hold_margin   0
set hold_margin        8

# Sign-off extracts afresh and read slews up to 22 ps over the 320 ps limit
# where the flow's own extraction read none, so design repair keeps 10% of
# each limit in hand.
set slew_margin        10
