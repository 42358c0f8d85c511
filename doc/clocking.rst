.. ==========================================================================
.. clocking.rst : clocks, resets and test modes of the ring block
.. ==========================================================================

=========================================================
Coherent ring interconnect: clocks, resets and test modes
=========================================================

1 Clocks
========

The ring logic runs on ``clk_ring`` and the register ring on ``clk_reg``,
which is asynchronous to it. Scan shift runs in four groups on clocks that
the top divides from ``clk_test``. The clocks are those in this table.

.. table:: Clocks

   ============================  ==========  ============================  ===================================
   Clock                         Period      Source                        Clocks in
   ============================  ==========  ============================  ===================================
   ``clk_ring``                  0.943 ns    top port, 1.06 GHz            ring domain in ``func`` and
                                                                           ``capture``
   ``clk_reg``                   10 ns       top port, 100 MHz             register domain in ``func`` and
                                                                           ``capture``
   ``clk_test``                  1.25 ns     top port, 800 MHz, parked     shift clock generator
                                             low outside shift
   ``clk_shift<g>``              5 ns        shift clock generator,        both domains of group ``g`` in
                                             200 MHz                       ``shift``
   ``clk_shift`` (tile)          5 ns        tile ``clk_ring`` and         the whole tile in ``shift``
                                             ``clk_reg`` ports
   ============================  ==========  ============================  ===================================

The four group clocks of the ring domain are balanced to one insertion delay
in ``func`` and ``capture``, because every ring segment starts in one group
and ends in another. Clock gates, clock multiplexers and synchronizers are
instantiated through their wrapper modules.

2 Shift clock generator
=======================

The generator holds a two-bit counter on ``clk_test`` and four clock gates
fed by ``clk_test``. The counter advances on each rising edge of ``clk_test``.
Gate ``g`` is enabled while the counter holds ``g``,
so it passes one pulse of ``clk_test`` in four as ``clk_shift<g>``. The four
shift clocks thus rise 1.25 ns apart, each a quarter of the shift period
after the one before. Each pulse is high for half a ``clk_test`` period.
Because a clock gate's output is low while its clock is low, all four shift
clocks are low while ``clk_test`` is parked low.

The counter's flops are not on a chain, and they use the library's flop with
asynchronous clear, which clears them while ``test_mode`` is low. Since
``clk_test`` is parked low whenever ``test_mode`` changes, the counter leaves
its clear with no edge to race. The phase of the shift clocks is therefore
fixed at the boundary, and the top also drives it out on ``shift_phase``.
This output comes from a flop on ``clk_shift0`` that toggles on each of its
pulses. The flop is cleared by ``test_mode`` in the same way as the counter
and is not on a chain either. After ``test_mode`` rises, group ``g``
receives pulses 4k + g + 1 of ``clk_test``, counted from 1. In the constraints each shift
clock is a generated clock of ``clk_test`` with edges 2g + 1, 2g + 2 and
2g + 9. The tester gives ``clk_test`` in bursts of whole multiples of four
pulses, so every group shifts equally often and each burst starts with group
0.

3 Group clock multiplexers
==========================

The top holds two clock multiplexers for each group, one for the ring domain
and one for the register domain. Selected by ``scan_en``, each passes the
functional clock or ``clk_shift<g>``. Their outputs drive the ``clk_ring``
and ``clk_reg`` ports of the two tiles of the group, and the multiplexers of
group 0 also clock the top's own logic. The multiplexer wrapper is a plain
selector with no glitch protection. It cannot glitch because
``scan_en`` changes only while both of its inputs are low (Design review,
DR-9).

Changes of mode follow the sequence in this table, with every clock parked
low between the steps.

.. table:: Mode change sequence

   ====  ====================================================================
   Step  Action
   ====  ====================================================================
   1     park ``clk_ring``, ``clk_reg`` and ``clk_test`` low
   2     raise ``test_mode``, which releases the shift clock counter
   3     raise ``scan_en``
   4     give ``clk_test`` in whole multiples of four pulses, then park it
   5     lower ``scan_en``
   6     give the capture pulses on ``clk_ring`` and ``clk_reg``, then park
         them
   7     repeat from step 3, or lower ``test_mode``, start the functional
         clocks and reset both domains before any transfer
   ====  ====================================================================

After shift every flop holds scan data, so the functional state is valid
only after both resets have acted.

4 Modes
=======

The three modes are set by ``test_mode`` and ``scan_en``. Each mode gives
the two domains the clocks that this table lists.

.. table:: Modes

   ===========  =============  ===========  ==========================  ==========================
   Mode         ``test_mode``  ``scan_en``  Ring domain                 Register domain
   ===========  =============  ===========  ==========================  ==========================
   ``func``     0              0            ``clk_ring``                ``clk_reg``
   ``capture``  1              0            ``clk_ring``                ``clk_reg``
   ``shift``    1              1            ``clk_shift<g>``            ``clk_shift<g>``
   ===========  =============  ===========  ==========================  ==========================

In ``capture`` and ``shift`` the reset ports drive the resets directly
(section 6). In ``shift``, ``scan_en`` also opens every functional clock
gate. Timing in ``shift`` holds ``scan_en`` at 1, so only the chain paths
remain, and they never cross a group.

5 Scan groups
=============

Each group is two tiles in neighbouring rows, and group 0 also holds the
top's own chains. The scan ports of groups 0 and 1 are on the north edge and
those of groups 2 and 3 on the south edge. The groups are those in this
table, with chain numbers as in the Interface datasheet, section 2, and flop
counts from the placed netlists (run record Top layout with pipelined
monitor accesses).

.. table:: Scan groups

   =====  =====  ====  ===================================  ======  ======
   Group  Stops  Rows  Chains                               Edge    Flops
   =====  =====  ====  ===================================  ======  ======
   0      0, 7   0, 1  0 to 18, 133 to 151, top 152 to 185  north   26,910
   1      1, 6   2, 3  19 to 37, 114 to 132                 north   14,474
   2      2, 5   4, 5  38 to 56, 95 to 113                  south   14,474
   3      3, 4   6, 7  57 to 75, 76 to 94                   south   14,474
   =====  =====  ====  ===================================  ======  ======

Each scan input of groups 1 to 3 passes one register on its group's clock
beside the tile, off the chains, so that the port is timed against a mean
arrival of that clock. These registers add one flop to each such chain.

The flops of the ring clock and of the register clock stand on chains of
their own, because in shift the top's ring and register trees reach a tile
at different times and the tile's timing view cannot show a hop between
them. In each tile the last chain (19 s + 18 for stop s) holds the 67
register-clock flops, and the top's last chain (185) holds its own.

Group 0 holds the most flops, so its shift edge draws the highest peak
current. Scan input and output ports are timed against the clock of their
group.

6 Resets
========

The top's ports ``rst_ring_n`` and ``rst_reg_n`` are asynchronous and active
low. Each has a synchronizer in the top, on the clock of its domain in group
0, built from two flops with synchronous data. The reset is therefore
asserted and released through both stages while the clock runs. When
``test_mode`` is high the synchronizer is bypassed and the port drives the
reset directly.

Every ring-domain register of the block must leave reset in the same cycle.
The ring stages hold the frame indices (Interface datasheet, section 4.5),
and a stage released a cycle early would lose or repeat a slot. The
synchronized ring reset therefore passes through three pipeline registers to
every endpoint. The first is at the north end of the spine, the second beside
each group's rows, and the third at each tile's ``rst_ring_n`` port or
beside the top's own logic. After the third register the reset spreads
through a buffer tree timed within one cycle.

The synchronized register reset passes through two pipeline registers to
the register master and to each tile's ``rst_reg_n`` port. Counted with the
two synchronizer stages, ``reg_req_ready`` falls at the fifth rising edge of
``clk_reg`` after ``rst_reg_n`` falls, and rises at the fifth after it
rises. The tile's reset ports are synchronous to the tile's clocks, and
all flops use synchronous reset, since no ASAP7 scan flop has an
asynchronous one. The first stage of each
synchronizer is not on a chain.

7 Clock trees of the top
========================

The trees start at ``clk_ring``, ``clk_reg`` and ``clk_test`` on the north
edge and reach through the group multiplexers, whose shift inputs are
disconnected while the trees are built, so that the four groups of each
clock are balanced to one insertion delay with each tile's own delay taken
from its timing view. After the trees, at SS, each group's ring clock is
delayed at its multiplexer until the mean arrival of the top's registers on
its tree reaches the latest group's. Each tile then gets a delay buffer at
its clock pin, sized so that its registers' mean arrival, the pin's arrival
plus the mean insertion delay of its timing view, meets the mean arrival of
the top's registers. Sign-off, which times the tiles as macros, and flat
timing, which counts the tiles' registers too, then take port reference
registers clocked at about the same time. All arrivals here are midway
between early and late, as the mean is. The settings are in the top's clock
settings of the flow.

The specification holds every clock pin to 60 ps of slew at TT and every
register on a port path to within 5% of its clock's period of that clock's
mean register arrival at every corner (47.15 ps for ``clk_ring``, 500 ps
for ``clk_reg``, 250 ps for the shift clocks). These measures serve
those limits:

- The trees are built with the placement regions lifted (Floorplan and
  supply, section 5), so that the tree builder places its buffers at their
  registers rather than in the channels beside the regions. The group
  multiplexers and the shift clock gates stay locked in the north block
  from then on (run record Regions lifted for the clock trees).
- Leaves of at most 16 registers within 20 um, under a slew limit of 55 ps
  at the register pins. With leaves of up to 64 registers the tree of the
  layout of commit 9bdae26 slewed up to 97.3 ps at TT at 750 of 12,596
  clock pins.
- After the group balance, each port register of each clock is brought to
  its clock's mean arrival at SS: an early one gets delay cells ahead of
  its clock pin, one a round, and a late one moves up the tree to the input
  net of the buffer that drives it, by up to two levels, but never onto a
  net that a clock gate or a multiplexer drives. This takes the
  ring clock's scan input registers of groups 1 to 3, which the tree had
  left up to 70.6 ps from the mean, and the ``shift_phase`` flop, which
  hangs on the shift gate's output ahead of the group multiplexer and the
  whole group 0 tree and was clocked 579 ps before the mean of
  ``clk_shift0``. It takes about eleven delay cells.
- The routed slew stage reads the clock pins on extracted wires and
  strengthens the driver of each that slews over 59.4 ps at SS (66 ps less
  10%). A stronger clock gate clocks its registers earlier, so a second
  hold stage at the fast corner alone follows it. A stage with both corners
  then reads the port references on extracted wires, mends hold to the
  common margin where it cannot cost setup, and makes the hold repair's
  delay cells smaller on paths that miss setup at SS, as far as hold at
  both corners and the slew limit allow. The routed slew check runs once
  more after it, adding delay alone.
- A last stage on the routed database, after every hold stage, reads the
  ring clock's port registers on extracted wires at SS and moves each that
  lies more than 45 ps after the mean one level up its tree, as the port
  balance does; a leaf buffer left without loads is removed and the changed
  nets are routed again. It comes after the hold stages because a register
  moved earlier takes hold from the paths that it launches, and a hold
  stage triggered by one path under its margin pads every path under it
  (run record Regions lifted for the clock trees).

The register clock's port registers keep the spread that its 500 ps limit
allows, so the register nearest the mean arrival, which sets the port
delays, is another one when the tiles' registers are counted too, as in
flat timing. The top's hold stages therefore pad the paths from the
register host's inputs and the register clock's scan inputs into the top's
registers to 100 ps of hold, and the agent inputs' paths into the top's
registers to 20 ps.

A port register moves only onto a net that a plain buffer drives. On a
clock gate's output it would share the gate with the root buffer of the
gate's subtree, and the routed slew stage would then strengthen the gate
and clock it about 60 ps early (run record Port registers off the clock
gate). The README's table gives the clocks check of the final layout.
