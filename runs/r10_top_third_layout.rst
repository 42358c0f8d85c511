.. ==========================================================================
.. r10_top_third_layout.rst : the third top layout and its sign-off
.. ==========================================================================

===============================
Third top layout and sign-off
===============================

The third top layout stands on the tile of run r09 (71.3 x 112.6 um, so the
column is 8 x 4.9 um taller and the die 120.1 x 1008.8 um) and carries four
changes, each taken from a report of the second layout.

Power grid. The second layout dropped 3.95% at the workload at x = 44 um
beside the fifth segment stage. Its DEF showed why: the spine's M5 and M6
straps ended at x = 35.7 um, past the last of its two M7 pairs, because the
grid generator trims straps beyond their last joint above. The east 10 um
of the spine, where the segment stages and ordering-point pipelines sit,
was fed through the cell rails alone::

   y=407 drop vs x: 33:2.44 36:2.30 38:3.02 40:3.43 42:3.81 44:3.95 (%)
   M6 (y=403.064, x 3.212 to 35.732)  M7 at x = 12.79, 35.29, 48.6 ...

The spine now has four M7 pairs with the last at its east edge, M5 every
5.4 um as in the tile, and segment stages at least 17.28 um tall (they
were 11.8 um). Global routing used 28% of M7 and 50% of M5, and its
overflow fell from 80 to 31 tracks.

One corner a session. The clock report of the second layout classed its
13,328 hold buffers by path: 7,826 lay on paths from the tiles, with 98 to
106 ps of hold slack left when timed one corner a session. The flow's
sessions held both corners, so each port delay counted from a register
that suits both corners' means, and the group clocks' latency mixed the
corners. The top's stages from the tree on now load the slow corner alone
for setup and slow hold, and two stages of their own repair hold at the
fast corner alone: one after the tree and one after the ECO stage.

Tile inputs. Flat timing of the first build of this layout read -2.1 ps of
hold at FF from ``agent_wdat_data[1137]`` into tile 3, where the top with
the tiles' timing views kept its 8 ps margin::

   403.49  g_stop[2].u_segment.dat_out_data[70]/CLK  (reference register)
   505.55  data arrival at g_stop[3].u_tile/u_inject_buffer.beat_data[273]/D
   494.85  clock at that register: pin 361.4, tile tree 133.4 ps
   -2.06   slack (VIOLATED)

The view gives the tile's tree 115.7 ps at FF; flat timing derates it and
sees the clock pin's slew beyond the view's table. The fast-corner hold
stage now pads every top net into a tile input to 20 ps with a delay cell
at the tile's pin, after the common repair: 238 of 6,704 pins.

Hold at the scan inputs. The new fast-corner stages take each port's
reference register as sign-off does, which was the cause of the -5.6 ps
at the scan inputs of the second layout.

.. table:: Top figures by stage of the third layout

   ====================  ======  =====  ================  ===============  ============
   Stage                 Cells   Util   Setup SS WNS/TNS  Hold SS / FF     Hold buffers
   ====================  ======  =====  ================  ===============  ============
   placement             72,779  63.3%  -15.1 / -375 ps   +19.4 / +2.2 ps  0
   clock tree, SS        74,329  62.6%  +44.6 / 0 ps      +11.7 / n/a      752
   hold after tree, FF   77,471  62.8%  n/a               n/a / +3.8 ps    3,894
   global route, SS      80,039  62.9%  +26.3 / 0 ps      +28.6 / n/a      6,430
   detailed route, SS    80,039  62.9%  +14.8 / 0 ps      +26.0 / n/a      6,430
   ECO, SS               80,043  62.9%  +44.8 / 0 ps      +21.6 / n/a      6,430
   hold, FF              82,339  63.1%  n/a               n/a / +8.0 ps    8,724
   final, both corners   82,339  63.1%  +8.7 / 0 ps       +25.8 / +8.0 ps  8,724
   ====================  ======  =====  ================  ===============  ============

.. table:: Top figures before and after

   ===========================  ==================  ==================
   Figure                       Second layout       Third layout
   ===========================  ==================  ==================
   global-route overflow        80                  31
   hold buffers, top's area     9.49%               5.77%
   of them tile to port         4.00%               1.87%
   of them scan links           1.67%               1.41%
   flat timing, SS setup        -5.8 ps             +32.8 ps
   flat timing, FF hold         -0.8 ps             +8.0 ps
   ===========================  ==================  ==================

Sign-off. The whole run of this layout (commit d2866fe, output
``signoff/ring_top_r15`` of the main build) left out the constraint audit
(sdc, exceptions, constrained, clocks), which ran on its own on the first
build of the layout (see below). Every other item passed but two::

   PASS  bench        15 of 15 items passed, 121 s
   PASS  crossings    10 of 10 items passed, 1108 s
   PASS  lvs          7 of 7 items passed, 1443 s
   PASS  drc          3 of 3 items passed, 2707 s
   PASS  power        4 of 4 items passed, 5732 s
   FAIL  electrical   13 of 19 items passed, 6604 s
         fail slew/func/SS: 3 pins over; worst load_slew47744/A 0.4296 ns
   FAIL  slack        54 of 55 items passed, 6609 s
         fail pending/*: nothing fails under the pending row ring_top:slack
   FAIL  ir           2 of 3 items passed, 6948 s
         fail pending/*: nothing fails under the pending row ring_top:ir

Slack and IR failed only on their pending rows, which were removed. Setup
is met by +48.0 ps at SS and hold at FF by +2.4 ps outside shift and
+5.7 ps in shift. The static drop at the workload is 1.39% on VDD and 1.29%
on VSS (108.6 mW, each tile drawing its run's 8.31 mW). The slew misses lie on the ``test_mode`` tree:
the fast-corner hold stage cannot see slow-corner slew, and case analysis
hides that tree from the flow's reports. A last stage at the slow corner now
repeats the ECO stage's design repair with the test controls switching; it
found one violation and resized five cells and added four buffers.

The slew stage with 10% of the limit in hand (commit d2c7d27) left the
next net of the tree at 329 ps at SS (a partial run of the layout,
``signoff/ring_top_r16``, stopped when the next layout was started). With
25% in hand (commit 10dcfc6) the stage found 69 violations by the flow's
extraction and mended them with 60 resized cells and 49 buffers, but the
sign-off command still read 396 ps at ``load_slew47744/A``, where the
flow's timer reads the net within its limit. The stage also turned the
second delay cell behind ``scan_in[159]`` from HB2xp67_R into HB1xp67_L,
and flat timing of the final layout then read -3.9 ps of hold at FF in
shift on that input (+7.1 ps before).

.. table:: Sign-off items of the final layout (commit 10dcfc6)

   ==================  =============================================================
   Item                Result
   ==================  =============================================================
   parasitics          pass (run ``signoff/ring_top_r18``)
   electrical          fail: 396 ps at SS and 330 ps at TT at ``load_slew47744/A``,
                       335 ps at FF at ``g_stop[2].u_tile/test_mode``
   corners             pass
   slack               pass, 54 of 54: setup +49.4 ps at SS, hold +2.4 ps at FF
   power               pass, 108.6 mW at the workload
   IR                  pass, 1.39% on VDD and 1.29% on VSS; IR budget 2.37% and 2.25%
   ==================  =============================================================

Constraint audit. A run of the four audit items alone on the first build of
this layout (commit 9b78809, ten times the stock time-outs) finished its
func audit after 115 minutes. Its script sat in the census of each port's
paths after the exceptions, one ``find_timing_paths`` from each port group
and then from each port; the shift audit was still running when this record
was written. On the synthesized netlist, with ideal clocks, the same items
pass in 12 minutes (sdc 34 of 34 once ``shift_phase`` had its port budget,
exceptions 3 of 3, constrained 26 of 26). The project's constraint counts
pass in every mode on the final layout.

Not run on the final layout: DRC, LVS, routing, the netlist checks and the
gate-level simulation, which passed on the layout of commit d2866fe; the
slew stage changed 109 cells and the wires around them.
