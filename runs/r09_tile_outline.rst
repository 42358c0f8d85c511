.. ==========================================================================
.. r09_tile_outline.rst : tile at its 54% outline, signed off
.. ==========================================================================

===================================
Tile at the 54% outline, signed off
===================================

The signed-off tile of run r06 stood at 58.8% utilization (68.5 x 107.7 um),
since the floorplan sized the core for 54% of the cells it counted before
placement, and the tree, hold repair and timing repair then added 9%. The
outline limit of the specification is now a goal of 7,650 to 8,250 um2 of
die. The floorplan multiplies its count by the measured growth of 1.09
(3,780 um2 counted, 4,117 um2 routed), which gives a core of 69.12 x
110.43 um and a die of 71.28 x 112.59 um (aspect 1.58).

The new fast-corner hold stage was first seen here. In a session with the
fast corner alone, the tile read -31.5 ps of hold before repair where the
two-corner session had read none: the port delays count from the register
nearest the mean clock arrival, and with both corners loaded that register
suits both means. The stage inserted 515 buffers. Its first version also
resized four cells, and turned the port buffer of ``agent_req_data[37]``
into a delay cell, so that sign-off failed the electrical check::

   FAIL  electrical   16 of 19 items passed, 322 s
         fail slew/func/SS: 2 pins over; worst
         u_request_queue.request_body[37]$_DFF_P_/D 0.4195 ns (at most 0.32)

A session at the fast corner alone sees no slow-corner slew, so the stage
now keeps the placed cells' sizes and mends hold with new buffers alone.
The whole run on commit 3ea58d5 (output ``build/signoff/ring_tile``,
recorded in ``signoff.csv``) then passed::

   PASS  slack        45 of 45 items passed, 259 s
   PASS  drc          3 of 3 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 1344 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ring_tile: 28 passed; not applicable: frozen, macros,
   antenna, levels, faults, record

.. table:: Tile figures before and after

   ==========================  ===========  ===========
   Figure                      Run r06      This run
   ==========================  ===========  ===========
   die                         7,376 um2    8,025 um2
   utilization                 58.8%        54.2%
   setup slack, SS             +39.1 ps     +51.2 ps
   hold slack, FF              +3.8 ps      +7.5 ps
   clock skew                  16.8 ps      12.9 ps
   clock slew at TT            46.9 ps      46.6 ps
   static drop, workload       0.445%       0.509% (VSS), 0.505% (VDD)
   power at TT, workload       8.30 mW      8.31 mW
   placed cells                22,406       22,772
   hold buffers, cell area     4.85%        5.23% with the port delay cells
   ==========================  ===========  ===========

The drop rose with the taller rails between the same straps, and stays
under the tile's share of 0.6%. The bench of this run is that of the
commit, before the workload run gained its snoop-ring phase.
