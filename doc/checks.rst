.. ==========================================================================
.. checks.rst : scan shift, reset X and cell mix checks
.. ==========================================================================

=============================================
Coherent ring interconnect: project checks
=============================================

These checks cover what the sign-off command does not measure: the shift
through every scan chain, unknown control outputs after reset, and the SLVT
and hold-buffer shares of the cells. Each exits non-zero when a figure misses
its limit and when an input is missing or cannot be read. Each has a negative
target that damages its input and must see the check fail for that reason.
Everything is built in ``build/checks``.

1 Scan shift simulation
=======================

1.1 Chain trace
---------------

``scripts/scan_shift_sim.py`` reads the gate-level netlist, flattened through
any module hierarchy, with the cell pins of the kit's LEF. From each
``scan_in[n]`` port it follows the net through buffers and inverters to the
``SI`` pin of the next scan flop, then from that flop's output, until it
reaches ``scan_out[n]``. A net that reaches no scan input, or more than one,
breaks the chain. Every scan flop must be found on exactly one chain.

The trace gives each chain its length and its inversion parity. The kit's
scan flop (``SDFHx*``) has only ``QN``, so each flop inverts, and so does
each inverter on the chain. A chain with an odd count of inversions delivers
the complement of its input. Chain lengths and parities are written to
``chains.txt`` and are not taken from the layout flow's reports.

1.2 Patterns
------------

Every chain gets its own bit stream. It begins with 64 bits that identify
the chain: its index in eight bits, the same inverted, then a pseudo-random
tail seeded by the index. The rest alternates 0 and 1, so that every flop
toggles in every cycle once the chain is full. Each burst shifts 64 cycles
plus the longest chain, and the last burst 64 cycles plus twice the longest
chain. From the cycle in which the first bit of a burst reaches
``scan_out[n]``, every output bit is compared with the bit shifted in
``length - 1`` cycles before, complemented for an inverting chain. An
unknown output counts as wrong.

1.3 Tile
--------

Both clock ports carry one 200 MHz shift clock (5 ns), since a tile receives
its group's shift clock on ``clk_ring`` and ``clk_reg``. ``test_mode`` and
``scan_en`` are held at 1 and every other input at 0. The scan inputs change
2.5 ns before each rising edge and the outputs are sampled 2 ns after it.
The simulation starts with every flop unknown.

1.4 Top
-------

The top is simulated from its own netlist with the tile's netlist, whose
module it instantiates. The group of each chain is the shift clock gate
(``u_shift_gate<g>``) that reaches the clock pins of its flops, found by
tracing back through buffers, logic and clock gates. All flops of a chain
must reach the same gate, which holds chains within their group.

The testbench follows the mode change sequence of the clocking plan
(Clocks, resets and test modes, section 3). The steps are these.

.. table:: Top shift sequence

   ====  ====================================================================
   Step  Action
   ====  ====================================================================
   1     every clock parked low, ``test_mode`` and ``scan_en`` low
   2     ``test_mode`` raised, then ``scan_en``
   3     first burst on ``clk_test`` (1.25 ns), four pulses a shift cycle
   4     ``clk_test`` parked, ``scan_en`` lowered
   5     capture: one pulse on ``clk_ring``, then one on ``clk_reg``
   6     ``scan_en`` raised, second burst, which unloads the capture
   7     steps 4 and 5 again, then the last burst
   ====  ====================================================================

A group's scan inputs change, and its outputs are sampled, just after the end
of its own ``clk_test`` pulse, a quarter of the shift period before the next
group's pulse. The clock pins of the first and last flop of each chain are
watched. In a burst each must rise once per shift cycle and only on the
``clk_test`` pulse of its group (pulse 4k + g). It may rise once at most in a
capture, and never while the clocks are parked, which is where a clock
multiplexer would glitch if ``scan_en`` changed under a running clock
(Design review, DR-9).

1.5 Cell models and activity
----------------------------

The kit's Verilog cell models are read in place from the platform folder.
They cover the regular threshold voltage only, so each LVT or SLVT master in
the netlist gets a module of its own name that wraps the regular one, and
each tap, filler and decap cell an empty module. These are written into the
build folder (``cell_flavours.v``), with pins checked against the LEF.
Timing paths and checks are off, so the simulation runs at zero delay.

The simulator writes the switching activity as SAIF, from the time at which
the alternating pattern fills every chain to the end of the run. It is the
shift load of the IR drop check, with the design under
``scan_shift_tb/dut``.

2 Reset X check
===============

``scripts/xcheck_reset_tb.sv`` is a small testbench of the ``ring_top`` RTL
in the four-state simulator, with the kit's model of the clock-gate cell.
Every agent and the register host stay quiet, ``test_mode``, ``scan_en`` and
``clk_test`` are low, and both clocks run at their functional periods. Both
resets are held for 16 register clock cycles and released together, away
from either clock edge. After 12 more register clock cycles the outputs in
the table below are sampled at every falling edge of their clock for 400
ring clock cycles. Each must be 0 or 1. At the end every ``agent_link_up``
must be high and ``reg_req_ready`` must be high, which shows that reset has
completed.

.. table:: Outputs checked after reset

   ======================  =====  ============
   Output                  Width  Clock
   ======================  =====  ============
   ``agent_req_credit``    8      ``clk_ring``
   ``agent_snp_valid``     8      ``clk_ring``
   ``agent_rsp_credit``    8      ``clk_ring``
   ``agent_wdat_credit``   8      ``clk_ring``
   ``agent_rdat_valid``    8      ``clk_ring``
   ``agent_link_up``       8      ``clk_ring``
   ``reg_req_ready``       1      ``clk_reg``
   ``reg_rsp_valid``       1      ``clk_reg``
   ``reg_rsp_error``       1      ``clk_reg``
   ======================  =====  ============

3 Cell mix
==========

``scripts/check_cell_mix.py`` reads a placed or routed DEF, or a netlist,
with the kit's LEF for the regular, LVT and SLVT cells. Cells are the
instances whose master has a signal pin, so tap, filler and decap cells are
not counted. A cell is SLVT when its master ends in ``_SL``. Cell area is
the sum of the LEF sizes of the cells.

A hold buffer is a cell named ``hold<N>`` whose master is a buffer or delay
cell (``BUF*``, ``HB*``). That is the name the timing repair gives each
buffer that it inserts to fix hold. When repair logs are given, their lines
``Inserted N hold buffers`` must account for every cell found by name, and a
log that reports inserted buffers while none is found fails the check, since
the naming would then have changed. A cell named ``hold<N>`` with any other
master also fails it. The limits are the specification's: SLVT at most 35%
of the cells, hold buffers under 8% of the cell area.

4 Negative checks
=================

Each negative target damages a copy of the check's input in
``build/checks/negative`` and passes only when the check fails with the
expected message. The damaged flop is ``u_snp_stop.in_data[40]``.

.. table:: Negative checks

   ===========================  ======================================  ===================================
   Target                       Damage                                  Expected failure
   ===========================  ======================================  ===================================
   ``check-scan-negative``      ``SI`` of one flop tied low             trace: chain open, flops off chain
   ``check-scan-negative``      ``SE`` of one flop tied low             simulation: exactly one chain fails
   ``check-reset-x-negative``   ``agent_rdat_valid[5]`` forced unknown  ``agent_rdat_valid[5]`` reported
                                after reset (test input
                                ``xcheck_unknown_output.sv``)
   ``check-cell-mix-negative``  every regular cell made SLVT            SLVT share over the limit
   ===========================  ======================================  ===================================

The second scan damage leaves every chain whole in the netlist, so only the
simulation can find it. ``check-negative`` runs all three targets.

5 Targets and results
=====================

The make targets are listed in this table.

.. table:: Make targets

   ========================  ===============================================
   Target                    Runs
   ========================  ===============================================
   ``check-scan-tile``       shift simulation of the placed tile
   ``check-scan-top``        staggered shift simulation of the top with its
                             tiles (``TOP_SCAN_NETLISTS``)
   ``check-reset-x``         reset X check of the ``ring_top`` RTL
   ``check-cell-mix-tile``   cell mix of the placed tile
   ``check-negative``        the three negative targets
   ========================  ===============================================

The results on the placed tile (``build/ring_tile/2_place``) are these. Run
times are wall-clock seconds on the build machine. The placed tile has had
no hold repair, so its hold-buffer figure says nothing yet.

.. table:: Results

   ========================  ======  ================================================  ======
   Check                     Result  Figures                                           Time
   ========================  ======  ================================================  ======
   Tile shift                PASS    19 chains of 380 and 381 flops, 7,222 flops,      6 s
                                     2 inverting, 826 cycles, 8,491 bits compared
   Tile cell mix             PASS    19,137 cells, SLVT 0%, hold buffers 0%            1 s
   Reset X                   FAIL    ``reg_rsp_error`` unknown in every sample         1 s
   Top shift                 not
                             run     no placed netlist of the top yet
   ========================  ======  ================================================  ======

``reg_rsp_error`` is written only when a response is formed and has no reset
value, so it stays unknown until the first register access.
