.. ==========================================================================
.. checks.rst : project checks beyond the sign-off command
.. ==========================================================================

=============================================
Coherent ring interconnect: project checks
=============================================

The sign-off command measures each level on its own. These checks cover the
rest, and each exits non-zero when a figure misses its limit, an input is
missing or unreadable, a line cannot be parsed, or a run stops or times out.
Products go to ``build/checks``. CI runs the tile's checks, the reset X
check, ``check-negative`` and ``check-floorplan-negative``, and
``make signoff`` runs every check but the tile's floorplan check.

1 Scan shift simulation
=======================

1.1 Chain trace and patterns
----------------------------

``scripts/scan_shift_sim.py`` traces the chains of a gate-level netlist and
writes a self-checking testbench. From each ``scan_in[n]`` port it follows
the net through buffers and inverters to the ``SI`` pin of the next scan
flop, or the ``D`` pin of a plain rising-edge flop, and on from its output
to ``scan_out[n]``. The plain flops are the top's scan input registers of
groups 1 to 3 (``g_stop[N].g_scan_stage``), which head every chain of stops
1 to 6. A chain is broken when a net reaches nothing, forks, stops at
another sequential cell or meets another chain, and every scan flop must be
on exactly one chain. Lengths and inversion parities go to ``chains.txt``.
At the top the number of chains must equal ``N_STOPS`` x ``TILE_CHAINS`` +
``TOP_CHAINS`` of the RTL package (``--chains``), and the group of a chain
is the shift clock gate (``u_shift_gate<g>``) that clocks all its flops.

Each burst gives every chain 64 bits that identify it (its index, the index
inverted and a pseudo-random tail), then alternating bits, which toggle every
flop in every cycle. From the cycle in which a burst's first bit reaches
``scan_out[n]``, each output bit must equal the bit shifted in
``length - 1`` cycles before, complemented on an inverting chain. An unknown
bit is wrong.

1.2 Tile and top
----------------

``check-scan-tile`` clocks both clock ports of the placed tile with one
200 MHz shift clock, with ``test_mode`` and ``scan_en`` at 1, for one burst
of 64 cycles plus twice the longest chain. ``check-scan-top`` simulates the
placed top with the placed tile. It follows the mode change sequence of
Clocks, resets and test modes, section 3, with every clock parked low around
each change of ``test_mode`` or ``scan_en`` (Design review, DR-9). It
shifts a burst, lowers and raises ``scan_en`` with no clock pulse, shifts
again, and then twice gives a capture (a pulse on ``clk_ring``, then one on
``clk_reg``, with ``scan_en`` low) followed by a burst. A burst is 64 cycles
plus the longest chain, the last 64 plus twice that, and each shift cycle is
four ``clk_test`` pulses of 1.25 ns. A group's scan inputs change, and its
outputs are sampled, just after its own pulse. A chain headed by a scan
input register loads its scan input in a capture too, so that input is set
to the complement of its last bit before a capture, and the chain's output
is checked against it one cycle before the next burst's first bit.

The clock pins of the first and last flop of every chain and the output of
every shift clock gate are watched. In a burst each must rise exactly once a
shift cycle, on its group's pulse (4k + g). In a capture a flop's clock may
rise once at most and a gate output never. Nothing may rise while the clocks
are parked, and ``test_mode`` and ``scan_en`` must not change while a clock
or gate output is high.

1.3 Activity, result and limitations
------------------------------------

LVT and SLVT masters wrap the PDK's regular-threshold models
(``cell_flavours.v``), and timing checks are off. ``shift_activity.saif``
holds the activity from the time at which the alternating pattern fills
every chain to the end, scoped at the top to ``scan_shift_tb/dut``, where
``activity_scopes.txt`` gives the path of each tile instance.

The testbench fails on a wrong bit, a chain with none compared, a clock
fault, a mode change under a high clock or its own time limit.
``check-scan-top`` writes ``result``, which holds ``PASS`` or the reason for
a failure (a missing netlist or chain count, a failed trace, a time-out
after 3,600 s, a simulator exit status, no PASS line or no activity).

The simulation runs at zero delay on the placed netlists, which have no
clock tree and no hold buffers. It shows that chains, groups and clock
gating work through every mode change, but not that shift meets timing,
which sign-off and flat timing (section 5) cover. The capture response is
not checked, except for the bit that a scan input register takes.

2 Reset X check
===============

``check-reset-x`` runs the ``ring_top`` RTL in four-state simulation
(``scripts/xcheck_reset_tb.sv``) with quiet agents and register host, test
inputs low and both clocks at their functional periods. Both resets are held
for 16 register clock cycles and released together, away from either clock
edge. After 12 more register cycles the outputs below are sampled at every
falling edge of their clock for 400 ring clock cycles, and each must be
known. At the end every ``agent_link_up`` and ``reg_req_ready`` must be
high, which shows that reset has completed.

.. table:: Outputs checked after reset

   =================================================================  =====  ============
   Outputs                                                            Width  Clock
   =================================================================  =====  ============
   ``agent_req_credit``, ``agent_snp_valid``, ``agent_rsp_credit``    8      ``clk_ring``
   ``agent_wdat_credit``, ``agent_rdat_valid``, ``agent_link_up``     8      ``clk_ring``
   ``reg_req_ready``, ``reg_rsp_valid``, ``reg_rsp_error``            1      ``clk_reg``
   =================================================================  =====  ============

3 Floorplan and scan check
==========================

``scripts/check_floorplan.py`` holds a placed DEF to its level's settings,
pin order and the specification's limits that the settings do not hold, one
PASS or FAIL line per item (``check-floorplan-tile``, in CI within
``ci-flow``, and ``check-floorplan-top``, which reads the tiles as macros).
Both levels keep each chain on one clock (``clk_ring`` or ``clk_reg``), at
most 400 flops long and within 2 flops of the others of that clock, with
every scan flop on a chain. A flop's clock is traced back to the ports
through logic and clock gates, and only the functional input of a clock
multiplexer names a domain. The tile is also held to an aspect of at most
1.6, 54% +- 3% utilization, every signal pin on its west edge on M4 or M6 in
the committed order, nothing above M6, supply pins on M6, and scan flops
everywhere except the synchronizers' first stages. The top is held to the
items in this table.

.. table:: Top items

   ================  ===============================================================================
   Item              Held to
   ================  ===============================================================================
   tiles             one FIXED tile per stop, oriented as the floorplan places it, in row order
   tile column       one column, a spine at least 45 um wide, at most 2.16 um east of the tiles
   channels          at most 10 um between tiles (planned 5 um)
   tile shape        long side north-south, at most 1.6, every pin on its west edge facing the spine
   keep-outs         no row or cell within 1 x 0.54 um of a tile
   utilization       at most 55% of the rows outside the tiles, every cell placed
   agent pins        west edge beside their tile, level with the tile pin on its layer, in order
   other pins        scan and control pins over their north and south spans, on M5 or M7
   layers            signal pins and wires within M2 to M7, straps on M8 and M9, supply pins on M9
   top chains        all clocked in shift group 0
   tile chain ports  from their ports to their tile through at most one register of the tile's group
   ================  ===============================================================================

4 Cell mix
==========

``scripts/check_cell_mix.py`` counts the cells whose master has a signal
pin. A cell is SLVT when its master ends in ``_SL``. A hold buffer is a
buffer or delay cell that the flow places for hold, known by its name, as
this table lists. The limits are the specification's: SLVT at most 35% of
the cells, hold buffers under 8% of the cell area.

.. table:: Hold buffers by name

   ===========================  ===============================================  ==================================
   Name                         Placed by                                        Count in the stage logs
   ===========================  ===============================================  ==================================
   ``hold<N>``                  timing repair for hold                           hold buffers inserted
   ``tile_hold<N>``             the top's hold stage, at a tile's input          tile inputs padded
   ``port_hold<N>``             the top's hold stage, behind an input port       delay cells of the padded paths
   ``input<N>``, delay cell     port buffering, a delay cell chosen for hold     input buffers inserted
   ``scan_in_<N>_delay<M>``     the top's scan stitch, behind each scan input    delay cells behind the scan inputs
   ===========================  ===============================================  ==================================

``check-cell-mix-tile`` reads the routed tile with the logs of placement,
clock tree, routing and the hold stages, whose counts must account for
every cell found by name. A log that inserts hold buffers while none is
found, or a cell of one of these names with a master that is no buffer or
delay cell, fails the check. ``check-cell-mix-top`` reads the routed top
alike without the tiles, which their own check holds to the same limits.
Both read the layout after the last stage that adds or resizes hold cells
(the tile's hold stage, the top's slew stage after its second hold stage),
so every repair stage's cells are counted at their final size.

5 Flat timing
=============

Sign-off times the top with each tile as a Liberty macro, so only
``check-flat-timing`` (``scripts/flat_timing.tcl``) sees paths inside and
across the tiles. It reads the top's final netlist and parasitics, the
tile's hand-off netlist and parasitics under every tile instance, and the
top's SDC of the mode with propagated clocks. The port delays there count
from the register nearest the mean arrival of all the clock's registers,
the tiles' included, which is another register than sign-off takes with
the tiles as macros. The top's clock balance brings each tile's registers
to the mean of the top's own, so that the two reference registers of the
ring clock are clocked at about the same time (Clocks, resets and test
modes, section 7); the register clock's port registers keep their 500 ps
spread, and the top's hold stage pads the paths from the register host's
inputs, the register clock's scan inputs and the agent inputs into the
top's own registers. Each session runs one mode at one corner, because a
generated clock's latency mixes the corners loaded. Setup is checked at
SS, hold at SS and FF.

A run fails on a missing input, a cell without a timing view (fillers and
taps aside), an unlinked tile, a loaded driver without parasitics, a
constraint that matches nothing, a check with no path, a negative worst
slack, or an unconstrained endpoint other than a pin held constant.
``scripts/flat_timing_summary.py`` also fails a run that left no result, an
unread line or a missing check.

In ``shift`` the data inputs of the scan flops and of the synchronizers'
first stages are set apart (arcs disabled, left out of the unconstrained
count). In shift a scan flop takes its scan input, and a first stage sits
off the chains on a crossing, so neither check carries anything used. The
tile's own shift mode times them on one clock, while flat they meet the
top's ring and register trees. The scan inputs and scan input registers
stay timed.

6 IR drop of the shift load
===========================

The drop of each rail must stay within 3% at 1.25 times the heavier load,
tile plus top (Floorplan and supply, section 8). Sign-off measures the
workload at the typical corner, so ``scripts/ir_shift_load.tcl`` measures
the shift load there too, on the level's final layout, with the shift
simulation's SAIF read net by net under ``scan_shift_tb/dut``. A net added
later behind a buffer or inverter takes the activity of the net in front,
and at least 95% of the cell pins must carry activity. ``ir-shift-tile``
feeds the tile at its supply pins. ``ir-shift-top`` feeds the top at the
bump map's points alone, and each tile macro draws the tile's measured shift
power.

``ir-budget`` (``scripts/ir_budget.py``) reads the workload drop of each
rail from each level's sign-off report. Per level and rail it scales the
heavier load by 1.25 and adds tile and top. Both loads of a level must come
from one layout (the final DEF's hash) and one corner. It exits 1 when a
rail is over the budget, and 2 when it cannot be judged.

7 Constraint counts
===================

``check-constraints-top`` (``scripts/constraint_check.tcl``) reads the
final top in one session for each mode, with that mode's constraints alone,
and counts the constraints that matched nothing, the registers without a
clock, and the endpoints that the timer leaves unconstrained. An endpoint
is explained when every start of its fan-in is an asynchronous reset port,
which the constraints bound by ``set_max_delay``, or when it is an input
that nothing reads. Each mode must have no unmatched constraint, no
unclocked register and no unexplained endpoint. The check stands in for
the sign-off command's constraint audit while work goes on, since the
audit's census of port paths takes 82 to 115 minutes a mode on the top's
layout (5.2 hours for the final layout).

8 Negative checks
=================

Each negative target damages a copy of its input and passes only when the
check fails for the reason that the damage gives, as this table lists.

.. table:: Negative checks

   ==================================  =================================================  ================================
   Target                              Damage                                             Expected failure
   ==================================  =================================================  ================================
   ``check-scan-negative``             ``SI`` of ``u_snp_stop.in_data[40]`` tied low      chain open in the trace
   ``check-scan-negative``             ``SE`` of the same flop tied low                   that chain alone in simulation
   ``check-scan-top-negative``         ``SE`` of ``u_top_registers.monitor_valid`` low    that chain alone in simulation
   ``check-reset-x-negative``          ``agent_rdat_valid[5]`` unknown after reset        that output reported
   ``check-cell-mix-negative``         every regular cell of the placed tile SLVT         SLVT share
   ``check-cell-mix-port-negative``    every routed tile buffer an input delay cell       hold area, repair log count
   ``check-cell-mix-top-negative``     every top cell SLVT, every top buffer ``hold<N>``  SLVT share, hold area
   ``check-cell-mix-top-negative``     every top buffer ``port_hold<N>``, every delay     repair log count, each
                                       cell ``scan_in_<N>_delay0``
   ``check-floorplan-negative``        an agent pin of the tile moved east                a failed check
   ``check-floorplan-negative``        a register-clock and a ring-clock flop swapped     scan chain domains alone
   ``check-floorplan-negative``        the register clock tree on ``clk_ring``            chain balance alone
   ``check-floorplan-top-negative``    the northern tile moved 15 um north                channels
   ``check-floorplan-top-negative``    stop 0's first agent pin moved 150 um south        agent pin side
   ``check-floorplan-top-negative``    an ordering-point flop cut from its chain          scan chains
   ``check-floorplan-top-negative``    the two clock domain damages, on the top           scan chain domains, balance
   ``check-flat-timing-negative``      a ring clock leaf net cut from the tile's SPEF     slow run stops, every tile
   ``check-ir-negative``               the tile's shift toggle counts times 100           both rails over the budget
   ``check-constraints-top-negative``  an exception on a port that does not exist         unmatched constraints, each mode
   ==================================  =================================================  ================================

9 Results
=========

The figures come from ``make signoff`` on a clean checkout of commit
c6f0018 (run record One sign-off run and the release bars), in which every
check passed; the IR budget reads the whole sign-off of each level's
layout.

.. table:: Results

   =====  ==================  ==========  ============================================================================
   Level  Check               Result      Figures
   =====  ==================  ==========  ============================================================================
   tile   floorplan and scan  PASS        71.280 x 112.320 um, aspect 1.576, 51.40% utilization at placement, 18
                                          chains of 397 to 398 flops on ``clk_ring`` and one of 67 on ``clk_reg``
   tile   scan shift          PASS        19 chains of 67 to 398 flops, 860 shift cycles
   tile   cell mix            PASS        SLVT 0.00%, hold buffers 6.93% (3,788 from hold repair, 657 port delay cells)
   tile   shift load          measured    7.66 mW, drop 0.258% on VDD, 0.263% on VSS
   top    scan shift          PASS        186 chains in 4 groups, ``shift_phase`` toggled on each of 2,251 group 0
                                          pulses
   top    floorplan and scan  PASS        channels 5.184 um, 34 top chains: 33 on ``clk_ring`` of 382 to 383 flops,
                                          one on ``clk_reg`` of 117
   top    cell mix            PASS        SLVT 0.00%, hold buffers 7.67% of the top's own cell area (11,984 hold
                                          cells, 68 scan input delay cells)
   top    constraint counts   PASS        every mode: no unmatched constraint, no unexplained endpoint, no
                                          unclocked register
   top    flat timing         PASS        func and capture: setup +5.4 ps at SS, hold +27.1 ps at SS and +8.0 ps at
                                          FF; shift: setup +704.7 ps at SS, hold +27.1 ps at SS and +8.0 ps at FF
   top    shift load          measured    88.3 mW, drop 0.73% on VDD, 0.61% on VSS
   both   IR budget           PASS        1.25 x the workload, the heavier load: 2.13% on VDD, 2.28% on VSS (tile
                                          0.56% and 0.58%, top 1.57% and 1.70%)
   =====  ==================  ==========  ============================================================================
