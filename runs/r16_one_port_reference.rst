.. ==========================================================================
.. r16_one_port_reference.rst : the top's ports timed against one reference
.. in sign-off and in flat timing
.. ==========================================================================

=====================================
One port reference for both timings
=====================================

The top laid out from commit bbd6cf3 passed the sign-off command at both
levels, but the project's flat timing check failed on it: func and capture
missed setup by 80.7 ps at SS (TNS -2,178.3 ps) on agent outputs of stops 1
and 6, and hold by 2.1 ps at FF from ``agent_req_valid[5]`` into stop 5's
monitor. The layout before the RTL repair had met both (setup +21.1 ps,
hold +8.0 ps). This record gives the cause, the mend (commit e8aa897) and
the new layout.

Cause
=====

Every port of the ring clock is timed against the register nearest the
mean clock arrival at the registers. With the tiles as macros, as sign-off
and the flow time the top, those are the top's own 12,723 registers; flat
timing reads the tiles' 57,216 registers as well. Uncommitted probes read
the mean arrival of each tile's registers in flat timing of the layout of
commit bbd6cf3, less the mean of the top's own registers:

.. table:: Tile register arrival less the mean of the top's registers, ps

   ========  =====  =====  =====  =====  =====  =====  =====  =====
   Corner    0      1      2      3      4      5      6      7
   ========  =====  =====  =====  =====  =====  =====  =====  =====
   SS        -18.4  -46.7  -29.4  -29.7  -27.6  -24.9  -40.1  -23.2
   FF        -10.9  -49.7  -17.1  -4.6   -2.6   -12.9  -39.3  -10.0
   ========  =====  =====  =====  =====  =====  =====  =====  =====

Flat timing's reference was therefore clocked about 25 ps (SS) and 15 ps
(FF) before the one that sign-off and the hold stages take. The group
balance after the trees had compared each group's tiles at their late
arrival, the pin's late arrival plus the view's ``max_clock_tree_path``,
which is the latest register and is derated late, with the top's mean,
which is midway between early and late. At the view's slew the earliest and
latest register paths are 170.9 and 201.4 ps at SS; the tiles' mean, read
flat, is 188.7 ps.

Two faults of the routed stages added to it:

* The hold stages load the fast corner alone and cannot see setup at SS.
  On the output of stop 1 that missed by 80.7 ps the tree hold, first hold
  and second hold stages had put five delay cells, 357 ps at SS. The hold
  stages also read the constraints before the wires, so their port
  reference can be another register: on the second hold stage's input of
  the first try below, 20 ps later at FF than the one read on extracted
  wires. The flow's own timing at the slow corner after its last stage
  read -57.2 ps on the layout of commit bbd6cf3.
* Sign-off's timer and the flow's take a port's reference register at
  other arrivals. A session of the sign-off command's timer, with its own
  database, parasitics, tile view and the func SDC, read +50.9 ps of setup
  from stop 1's tile to ``agent_rdat_data[309]``, as its report did; its
  setup check took the reference register's clock at the late delays, the
  launch path's own, with no reconvergence credit, and its hold check at
  the early ones. The flow's timer, which flat timing uses too, takes the
  early arrival in setup and the late one in hold, and read -76.5 ps on
  the same path (with another reference register, as it read the
  constraints before the wires). So sign-off passes port paths that the
  flow's own timing and flat timing fail. This is listed as a weakness in
  the README; flat timing stands for it.

Mend
====

Commit e8aa897:

* After the trees, at SS on estimated wires, each group is delayed at its
  mux until the mean of the top's registers on its tree reaches the latest
  group's (group 0 and group 1 took one BUFx2 each), and each tile gets a
  delay buffer at its clock pin, sized from BUFx2 to BUFx12f so that its
  registers' mean arrival meets the mean of the top's registers. A tile's
  register arrival is its pin's arrival plus the view's mean insertion,
  midway between the earliest and latest register path at the pin's slew.
  After the group delays the tiles lay 18.3 to 47.4 ps early; balanced,
  from -2.1 to +4.6 ps.
* A stage with both corners after the second hold stage (``5_4_setup``)
  reads the constraints after the wires, mends hold to the common 8 ps
  margin with cells that cost no setup (1,253 on this layout, hold from
  6.5 ps), and then makes the hold repair's delay cells smaller on paths
  short of 10 ps at SS, as far as hold at both corners and the slew limit
  allow: setup at SS went from -37.0 ps to +10.6 ps with 48 cells made
  smaller.
* The routed slew pass after hold puts a BUFx2 beside a delay cell whose
  edge is over its aim, in place of sizing the delay cell up: at SS an
  HB4xp67 still slewed 319 ps into a segment stage flop. One delay cell
  keeps a 296 ps edge at SS, under the 320 ps limit and over the pass's
  288 ps aim.

A first try balanced only the tiles at their pins, with no group delay.
The port balance then found 107 late port registers on the trees of groups
1 to 3 and moved them up their trees; after routing group 3's tiles came
out 28 to 39 ps late, and 36 scan stage clock pins of stops 3 and 4
slewed up to 80 ps at SS, which the routed slew stage could not mend. A second try without the slew condition in
the setup stage left a delay cell over 320 ps. Neither was kept.

New layout
==========

Tile register arrival less the mean of the top's registers, read the same
way on the new layout (routed wires):

.. table:: Tile register arrival less the mean of the top's registers, ps

   ========  =====  =====  =====  =====  =====  =====  =====  =====
   Corner    0      1      2      3      4      5      6      7
   ========  =====  =====  =====  =====  =====  =====  =====  =====
   SS        +8.8   -18.3  -10.6  +24.2  +24.9  +2.9   +1.6   -2.1
   FF        +3.0   -34.9  -10.6  +24.1  +24.7  -0.7   -18.8  -1.5
   ========  =====  =====  =====  =====  =====  =====  =====  =====

The mean of all registers lies 3.2 ps after the top's at SS and 1.5 ps
before it at FF. The balance runs on estimated wires, and routing moves
single tiles by up to 25 ps from it; the flow's hold and setup stages take
up the rest.

The project's flat timing check on the new layout (``make
check-flat-timing``)::

   func     slow  setup  wns    6.1 ps  PASS  from agent_req_data[290] to g_stop[3].u_tile/u_request_queue.request_body[2]
   func     fast  hold   wns    6.6 ps  PASS  from agent_req_data[472] to g_stop[4].u_monitor.start_txn[0]
   capture  slow  setup  wns    6.1 ps  PASS
   capture  fast  hold   wns    6.6 ps  PASS
   shift    slow  setup  wns  568.8 ps  PASS
   shift    fast  hold   wns    6.8 ps  PASS
   flat timing: PASS

The top's hold-buffer share is 6.80% of its cell area (10,848 hold buffers
and 68 scan input delay cells), against 5.85% before, under the 8% limit.

Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_JOBS="8 --record"`` ran on a fresh clone of commit
857ffeb with an empty build folder; both final DEF files equal those of the
working copy byte for byte. The tile's layout is that of commit bbd6cf3.

::

   === layout-tile: PASS in 131 s
   === signoff-tile: PASS in 1207 s
   === layout-top: PASS in 1637 s
   === signoff-top: FAIL in 13060 s
   === floorplan-top, constraints-top, cell-mix, scan-top, flat-timing, ir-shift, reset-x, negative: PASS
   11 passed, 1 failed

   SIGNOFF PASS ring_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF FAIL ring_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna,
        faults, record

   top slack     setup +20.3 ps at SS; hold +2.3 ps at FF and +27.8 ps at SS; shift hold +4.0 ps at FF
   top clocks    slew 49.5 ps at TT; ring clock port skew 42.4 ps at SS, 39.6 ps at TT, 45.0 ps at FF
                 against 47.15 ps
   top electrical  slew 315.1 ps at SS at worst (slew_buffer66050/A), against 320 ps
   top ir        FAIL drop/VDD 1.826% against 1.8% (12.8 mV at clkbuf_leaf_510__016437_, 5.7 by
                 949.6 um); drop/VSS 1.674%; 109.0 mW at TT
   top mutants   27 of 30, 20 of 20 in control logic; coverage 100% of lines, 99.8% of branches

The lock check is not applicable in the clone, which has no locked copy
beside it; ``signoff lock`` in the working copy gives LOCK PASS. The tile's
release bars ran in the working copy (``signoff run signoff/ring_tile.toml
-j 6 --release``): SIGNOFF PASS, 29 passed.

The top misses the specification's 1.8% drop at the workload on VDD by
0.026 points, where the layout of commit bbd6cf3 read 1.516%. The worst
point is a clock buffer at the north end of the spine, where the group
delay buffers and the tiles' clock-pin buffers of this mend stand beside
the clock muxes, and the worst point before was a clock buffer there too
(17.2 by 949.6 um). Which of the new cells raise the drop there was not
analysed. The miss stands in the pending list; the top is not signed off.

The top's ring clock port skew at FF is 45.0 ps against 47.15 ps (a scan
stage register of stop 1, 45.0 ps early), against 36.3 ps on the layout
before. The top's release bars have not run on this layout.
