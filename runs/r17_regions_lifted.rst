.. ==========================================================================
.. r17_regions_lifted.rst : the top's placement regions and its static drop
.. ==========================================================================

=====================================
Regions lifted for the clock trees
=====================================

The top laid out from commit e8aa897 passed every check of its whole
sign-off but the static drop: 1.826% on VDD at the workload, against the
specification's 1.8%, at a clock buffer at (5.7, 949.6) um; VSS read
1.674%. This record gives the cause, the mend (commit cd57b4d) and the new
layout.

Cause
=====

The sign-off command's drop map of that layout (its node voltages on M1,
read in 6 um bins) is highest along five rows of cells, y = 947.4 to
949.9 um, from the west edge to x = 66 um: 1.83% in the row at 949.59 um,
0.95% one row north and 0.88% two rows south. Those rows are the channel
between the column's top tile (its top edge at 945.0 um) and the north
block's placement region, which starts at 950.0 um. The grid there is the
same as elsewhere (22 stacks from M2 to M5 on each rail across the width,
M6 straps at 942.9 and 953.7 um), but west of x = 70 um the cells of the
row at 949.59 um drew 0.64 mW, against 0.02 to 0.04 mW in a row of the
north block there.

An uncommitted probe of the layout's stages counted the cells of those
rows that belong to no placement region:

.. table:: Cells in the channel below the north block, by stage

   ==================  =============  ==============  ================
   Stage               Clock buffers  Repair buffers  Cell area (um2)
   ==================  =============  ==============  ================
   placement           0              522             83.3
   clock tree          621            518             165.0
   final               621            512             172.6
   ==================  =============  ==============  ================

The floorplan binds each unit of the top (the north block, segment stages,
monitors and pipeline stages) to a placement region with its own group of
cells. The legaliser keeps a region for its group's cells, and every cell
that the flow adds later belongs to no group: repair buffers at placement,
the tree builder's buffers and hold cells. The tree builder places its own
buffers clear of every region as well. So the north block's repair
buffers and its clock tree's leaves, which drive registers up to 50 um
away inside the block, stood in the 4.5 um channel below it. The layout
before (commit bbd6cf3) had the same band and read 1.516% there; the group
and tile delay buffers of commit e8aa897 added to it.

Mend
====

Commit cd57b4d:

* Before each legalisation of the top, a placed cell of no group that
  stands in a region joins the region's group, while the cells in the
  region fill at most 80% of it. At placement 4,097 cells joined, and
  setup at SS after placement went from -71.3 ps (TNS -909.6 ps) to
  -46.5 ps (TNS -50.6 ps), with the same cells.
* The regions are lifted for good before the clock trees are built. On
  the same placement the tree builder, with the regions in place, built
  53,353 um of clock wire with up to 84.5 ps of slew at a register at SS
  (insertion 439 to 761 ps); without them, 35,149 um and 44.0 ps (401 to
  689 ps).
* The group clock multiplexers and the shift clock gates are locked where
  placement put them, in the north block, before the trees.

Tries that were not kept, each taken to the clock tree stage from the same
placement:

* Moving each tree buffer to its loads' centre inside a region after the
  tree: the legaliser then ran short of sites in a narrow region.
* Lifting the regions for the tree builder alone and joining its cells to
  them after: with no room limit the legaliser ran short of sites; with a
  limit of the floorplan's 45% density, the cells left out were moved up to
  820 um and a group's registers came out 1,165 ps late.
* Lifting the regions for good with nothing locked: timing repair after
  the tree moved cells along late paths, among them the group multiplexers,
  300 to 820 um down the spine toward their trees, and the shift clock's
  wire into the group 0 multiplexer slewed 429 ps at SS, which the routed
  slew stage could not mend.

New layout
==========

The flow's own timing after its last stage reads +5.8 ps of setup at SS
and +10.5 ps of hold at FF. The project's flat timing check::

   func     slow  setup  wns    5.4 ps  PASS  from agent_wdat_data[836] to g_stop[2].u_tile/u_inject_buffer.beat_data[260]
   func     fast  hold   wns    8.0 ps  PASS  from g_stop[6].u_tile/u_eject_buffer.agent_rdat_data[247] (QN) to [232] (SI)
   capture  slow  setup  wns    5.4 ps  PASS
   capture  fast  hold   wns    8.0 ps  PASS
   shift    slow  setup  wns  704.7 ps  PASS
   shift    fast  hold   wns    8.0 ps  PASS
   flat timing: PASS

Timing repair after the tree takes out about 7,300 buffers of placement's
repair and moves cells along late paths now that the regions are lifted,
so the top has 73,066 cells before fill, against 78,431, in 9,620 um2.
Its hold cells rose from 10,848 to 11,984, 7.67% of its cell area against
the 8% limit. The shift load reads 88.3 mW and 0.735% of drop on VDD,
0.609% on VSS.

Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_JOBS="8 --record"`` ran on a fresh clone of commit
05b5e5f with an empty build folder. The tile's layout is that of commit
bbd6cf3: its figures in the record did not change.

::

   === layout-tile: PASS in 121 s
   === signoff-tile: PASS in 1032 s
   === layout-top: PASS in 1234 s
   === signoff-top: FAIL in 9664 s
   === floorplan-top, constraints-top, cell-mix, scan-top, flat-timing, ir-shift, reset-x, negative: PASS
   11 passed, 1 failed

   SIGNOFF PASS ring_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF FAIL ring_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna,
        faults, record

   top slack       setup +8.3 ps at SS; hold +13.4 ps at FF in every mode, +41.4 ps at SS
   top clocks      slew 41.7 ps at TT; ring clock port skew 50.8 ps at SS (FAIL, func and capture),
                   46.5 ps at TT, 43.0 ps at FF against 47.15 ps
   top electrical  slew 283.7 ps at SS at worst, against 320 ps
   top ir          drop/VDD 1.253% (8.77 mV), drop/VSS 1.361% (9.53 mV), both at clkbuf_4_0_0__016441_
                   (44.0, 538.1) um; 105.7 mW at TT
   top mutants     27 of 30, 20 of 20 in control logic; coverage 100% of lines, 99.8% of branches
   ir budget       1.25 x the workload: 2.13% on VDD, 2.28% on VSS

The lock check is not applicable in the clone, which has no locked copy
beside it; ``signoff lock`` in the working copy gives LOCK PASS. The tile's
release bars ran in the clone on the same layout (``signoff run
signoff/ring_tile.toml --release -j 6 --out build/signoff/ring_tile_release``):
SIGNOFF PASS, 28 passed. CI (``.ci/run`` with an empty HOME) on a fresh
clone of commit 05b5e5f: 11 passed, 0 failed.

The static drop is now highest in the spine beside stop 3's segment stage,
not in the channel below the north block. The one miss is the ring clock's
port skew at SS: ``g_stop[3].g_scan_stage.scan_stage[11]`` is clocked at
740.1 ps against the mean of 689.3 ps.

Port register stage
===================

An uncommitted probe of the final database, on the flow's extracted wires
at SS, read that register 48.6 ps after the mean of 675.2 ps, alone on a
BUFx4 leaf (``clkbuf_leaf_3__016443_``) below a BUFx8 that drives 13
loads; the next ring clock port registers, scan stage registers of stops 2
to 5, read at most 42.0 ps, and 64 of the 215 read more than 30 ps.

A first try moved the register one level up its tree, onto the BUFx8's
net, in the routed ECO stage, ahead of the hold stages. The move worked
(47.7 ps late there; the leaf buffer removed; detailed routing with no
violation), but the register's scan path into ``scan_stage[8]`` then had
6.6 ps of hold at FF, under the second hold stage's 8 ps margin, and that
stage padded every path under its margin: 1,401 delay cells, and the top's
hold-buffer share came to 8.48% against 8%. The try was not kept.

Commit 70c4eef puts the same move in a stage of its own after the second
slew stage, before fill, for every ring clock port register more than
45 ps after the mean at SS. The stages before it are unchanged. It moved
that register alone (48.6 ps late), removed its leaf buffer and routed the
changed net again with no violation. On the new layout the latest ring
clock port register reads 42.0 ps after the mean at SS in the flow's
timing; setup at SS after the stage reads +3.9 ps in the flow. The
project's flat timing check gives the same figures as above (setup +5.4 ps
at SS, hold +8.0 ps at FF, shift +704.7 ps), and the cell mix (7.67%),
floorplan and constraint checks pass.

In the clone of commit 05b5e5f, with the stage's two files of commit
70c4eef in place, ``make gds-top views-top pin-table-top`` rebuilt the top
from the new stage on (the stages before it kept their content stamps and
were not run), and the top's whole sign-off ran on that layout::

   signoff run signoff/ring_top.toml -j 8 --record
   SIGNOFF PASS ring_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

   top slack       setup +9.5 ps at SS; hold +13.4 ps at FF in every mode, +41.4 ps at SS
   top clocks      slew 40.8 ps at TT; ring clock port skew 44.8 ps at SS, 45.2 ps at TT, 42.8 ps at FF
                   against 47.15 ps, at g_stop[4].g_scan_stage.scan_stage[13]
   top electrical  slew 283.7 ps at SS at worst, against 320 ps
   top ir          drop/VDD 1.253%, drop/VSS 1.361%; 105.7 mW at TT
   top mutants     27 of 30, 20 of 20 in control logic; coverage 100% of lines, 99.8% of branches

The project's checks of the top ran again on that layout and passed: flat
timing, floorplan, constraints, cell mix, scan shift, reset X, shift load
(88.3 mW, 0.73% on VDD, 0.61% on VSS), IR budget (2.13% on VDD, 2.28% on
VSS) and the negative runs. Its record is the one committed. ``make
signoff`` had not run as one command from an empty build folder on commit
70c4eef, nor the top's release bars; the run record One sign-off run and
the release bars holds both.
