# ============================================================================
# clock.tcl : ring_tile clock tree settings
# ============================================================================

# Trees for the ring clock and the register clock, both from their west-edge
# ports. The clock tree stage reads these settings.
set clock_ports      {clk_ring clk_reg}
set clock_buffers    {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_cell  BUFx12f_ASAP7_75t_R

# Clock wires are estimated on M5, whose resistance is well below the
# platform's average clock wire.
set clock_wire_layer M5
