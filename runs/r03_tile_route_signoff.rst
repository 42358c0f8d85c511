.. ==========================================================================
.. r03_tile_route_signoff.rst : routed tile and its first whole sign-off
.. ==========================================================================

=========================================
Routed tile and its first whole sign-off
=========================================

The tile was taken from placement through the clock tree, global and
detailed routing, fill and GDS with 8 threads, then signed off whole in all
three modes at SS and FF. The flow from synthesis to GDS takes about three
minutes.

.. table:: Tile figures by stage

   ================  ======  =====  ===============  ==============
   Stage             Cells   Util   Setup WNS at SS  Hold at SS, FF
   ================  ======  =====  ===============  ==============
   placement         20,281  55.9%  -32 ps           +40, +14 ps
   clock tree        21,042  57.2%  +37 ps           +11, +2 ps
   global route      23,128  59.0%  +28 ps           +19, +8 ps
   detailed route    23,128  59.0%  +28 ps           +19, +8 ps
   final, extracted  23,128  59.0%  +41 ps           +17, +6 ps
   ================  ======  =====  ===============  ==============

Three fixes came from reading the reports. In shift one clock reaches both
clock ports, and the register-clock tree arrived about 140 ps before the
ring-clock tree, so chains that cross between the two trees took about 500
extra hold buffers; a short buffer string at the register clock port brings
the two within 10 ps. A hold margin of 12 ps padded about 3,500 scan links
and brought hold buffers to 7.3% of cell area; 8 ps at global route leaves
3.42%. With M5 straps every 10.8 um the static drop was 0.74% against the
tile's share of 0.6%; every 5.4 um it is 0.445%.

The first global route overflowed by 455 tracks; after repair there was no
overflow on any layer. The tightest spot is at the west pin edge, at 94% of
what the detailed router can fill. Detailed routing went from 1,707
violations in its first pass to none by the fifth.

.. table:: Sign-off figures of the routed tile

   ===========================  ==================  ==========
   Item                         Figure              Limit
   ===========================  ==================  ==========
   setup slack, SS              +55.8 ps            0
   hold slack, FF               +5.6 ps             0
   clock skew                   29 ps
   clock slew at TT             31.6 ps             60 ps
   static drop                  0.445%              0.6%
   DRC, LVS, routing            clean
   placed cells                 21,962
   utilization                  59.0%
   ===========================  ==================  ==========

Every layout, timing and deck check passed. The verdict was SIGNOFF FAIL on
function checks, which follow the RTL and the testbench: the gate-level
simulation (the testbench judged outputs from a random start before reset
had acted, and the ordering point's assertions fired in that window),
mutants (22 of 30 caught, 26 needed), and an RTL function that called a
system task outside an assertion. These are open; the fixes are recorded
with the runs that follow.

FF hold has 5.6 ps of room at sign-off, and the flow's own extraction reads
about 3 ps more than sign-off's.
