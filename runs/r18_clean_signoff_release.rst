.. ==========================================================================
.. r18_clean_signoff_release.rst : one make signoff run and the release bars
.. ==========================================================================

======================================
One sign-off run and the release bars
======================================

This record holds the run that signs the block off: ``make signoff`` as
one command on a clean checkout of commit c6f0018, from an empty build
folder, and the release bars of both levels on the layouts it builds.
Commit c6f0018 holds the same RTL, constraints and flow as commit 70c4eef
(the port register stage of the run record Regions lifted for the clock
trees); the commits between them change documents and records alone.

make signoff
============

On a fresh clone of commit c6f0018, with no build folder::

   make signoff SIGNOFF_JOBS="7 --record"

.. table:: Steps of make signoff

   ===============  ======  ========
   Step             Result  Time (s)
   ===============  ======  ========
   layout-tile      PASS    108
   signoff-tile     PASS    984
   layout-top       PASS    1,119
   signoff-top      PASS    9,547
   floorplan-top    PASS    6
   constraints-top  PASS    18
   cell-mix         PASS    5
   scan-top         PASS    56
   flat-timing      PASS    117
   ir-shift         PASS    29
   reset-x          PASS    0
   negative         PASS    156
   ===============  ======  ========

It ended ``12 passed, 0 failed``. The two sign-off runs' verdicts::

   SIGNOFF PASS ring_tile: 27 passed
   SIGNOFF PASS ring_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

The lock check is not applicable in a clone, which has no lock folder
beside it, and ``signoff lock`` in the working copy gives LOCK PASS. The
``--record`` runs wrote ``runs/signoff.csv`` with the figures already
committed, so the clone's copy was unchanged after the run.

The build is repeatable. The top's final database, the top's GDS and the
tile's GDS that this run built match byte for byte (by MD5) those of the
clone of commit 05b5e5f in which ``make`` had rebuilt the top from the port
register stage on, and from which the committed record comes.

Release bars
============

The top's release bars ran in that clone, brought to commit c6f0018
(``make gds-top views-top pin-table-top`` there had nothing to rebuild),
on the same layout::

   signoff run signoff/ring_top.toml --release -j 7 --out build/signoff/ring_top_release
   SIGNOFF PASS ring_top: 30 passed; not applicable: lock, frozen, antenna, faults

Its record check compared the run's figures with the committed record and
passed 19 of 19 items. The tile's release bars ran in the clean clone after
``make signoff``, on its layout::

   signoff run signoff/ring_tile.toml --release -j 8 --out build/signoff/ring_tile_release
   SIGNOFF PASS ring_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults

Its record check passed 19 of 19 items as well.

The top's release run and ``make signoff`` ran side by side with 7
sign-off jobs each, and the machine's used memory peaked at 38.3 GB of
47 GB. No check was skipped or waived beyond the ones the verdicts list as
not applicable.

Figures
=======

Every figure equals that of the run record Regions lifted for the clock
trees, on the same layouts::

   tile slack        setup +43.3 ps at SS; hold +6.8 ps at FF
   top slack         setup +9.5 ps at SS (agent_wdat_data[836] into stop 2's tile);
                     hold +13.4 ps at FF in every mode, +41.4 ps at SS
   top clocks        slew 40.8 ps at TT; ring clock port skew 44.8 ps at SS, 45.2 ps at TT,
                     42.8 ps at FF against 47.15 ps, at g_stop[4].g_scan_stage.scan_stage[13]
   top electrical    slew 283.7 ps at SS at worst, against 320 ps
   top ir            drop/VDD 1.253%, drop/VSS 1.361% at a ring clock buffer at (44.0, 538.1) um;
                     105.7 mW at TT
   top mutants       27 of 30, 20 of 20 in control logic; coverage 100% of lines, 99.8% of branches
   flat timing       func and capture: setup +5.4 ps at SS, hold +8.0 ps at FF;
                     shift: setup +704.7 ps, hold +8.0 ps
   cell mix          SLVT 0% at both levels; hold buffers 6.93% of the tile's cell area,
                     7.67% of the top's
   shift load        88.3 mW, 0.73% on VDD, 0.61% on VSS
   IR budget         tile plus top at 1.25 times the workload: 2.13% on VDD, 2.28% on VSS

``make drop-maps-doc`` in the clean clone renewed the top's drop map in the
floorplan document from this run's sign-off; the tile's map was unchanged.
