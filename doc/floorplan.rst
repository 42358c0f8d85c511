.. ==========================================================================
.. floorplan.rst : floorplan, pins and power grid of the ring block
.. ==========================================================================

================================================
Coherent ring interconnect: floorplan and supply
================================================

1 Block
=======

The block is a tall column. The hardened agents abut its west edge. The
spine runs north to south beside them, and the eight tiles stand in a column
east of the spine. Each agent's wide ports leave the west edge at the height
of its tile and cross the spine straight to the tile's west edge, so the
agent's pin order is the tile's agent pin order. Clock, reset, register host
and test ports are on the north edge. Scan ports are on the north edge for
groups 0 and 1 and on the south edge for groups 2 and 3.

The plan was sized from the first estimates of the Specification, section
16. Where synthesis or layout has since measured a figure, it stands beside
the plan with the run that measured it.

2 Tile size
===========

The tile area follows from its cell count. Scan flops are counted at the
size of the scan flop (1.35 by 0.27 um), and the other cells at an average of
4.5 placement sites of 0.054 by 0.27 um. The plan and the measured tile are
those of this table, measured on the layout of the run record RTL repair,
both levels signed off.

.. table:: Tile cells and core, planned and measured

   ==========================  =======  ==========  ========  ==========
   Item                        Planned  Area (um2)  Measured  Area (um2)
   ==========================  =======  ==========  ========  ==========
   flops                       6,650    2,420       7,221
   other cells                 19,350   1,270       9,611
   cells after synthesis       26,000   3,700       16,832
   cells after routing                              23,908    4,169
   core                                 6,850                 7,614
   utilization                 54%                  54.8%
   ==========================  =======  ==========  ========  ==========

The tile has far fewer cells than planned, because its beat buffers, queues
and tables are clock-gated flop arrays with little logic around them
(Specification, section 16). Its routed cell area is still near the plan,
since the scan flops take most of it and layout adds a buffer at each
signal port, the clock tree and the hold repair.

With an aspect ratio of 1.6 the core is 65.4 by 104.7 um, rounded to 65 um
wide and 104 um tall (385 rows). The long side faces west toward the spine.
The routed tile has a core of 69.12 by 110.16 um and a die of 71.28 by
112.32 um (aspect 1.576), which the flow sizes from the synthesized area
at 54% utilization with the port buffers counted.
The tile routes on M1 to M6.

3 Tile pins
===========

Every tile pin is on the west edge, because all signals of the tile comes
from the spine. The counts follow from the Interface datasheet, sections 2
and 3.

.. table:: Tile pins by group

   ==============================================  =====
   Group                                           Pins
   ==============================================  =====
   agent ports                                     827
   snoop ring in and out                           220
   data ring in and out                            622
   ``op_*``                                        20
   register ring                                   18
   clocks, resets, ``stop_id``, test controls      9
   scan in and out                                 38
   total                                           1,754
   ==============================================  =====

The pins sit on the horizontal layers M4 and M6. The ASAP7 technology LEF
gives M4 a pitch of 48 nm and M6 a pitch of 64 nm (M5 48 nm, M7 64 nm, M8 and
M9 80 nm). Along 104 um this gives 2,166 tracks on M4 and 1,625 on M6. The
1,754 pins, 16.9 per um, use 46% of these tracks. With pins two tracks apart
the edge has 1,895 places, of which the pins fill 93%. Pin access at the
edge is therefore the first thing checked after the first placement.

The pins are placed in bands from north to south, in the order of this
table.

.. table:: West-edge pin bands, north to south

   ==============================================  =====  ===========
   Band                                            Pins   Length (um)
   ==============================================  =====  ===========
   control pins, register ring, ``op_*``           47     3
   agent inputs                                    421    25
   ring pins, inputs and outputs interleaved       842    50
   agent outputs                                   406    24
   scan in and out                                 38     2
   ==============================================  =====  ===========

The ring pins share one band at the middle of the edge, so the spine reaches
them from north and south alike (Design review, DR-10). Each field keeps its
bit order, and an input bit lies beside the output bit of the same field.

4 Row order
===========

The ring is folded so that no segment is long. Stops 0 to 3 pass slots
southward and stops 4 to 7 northward. Every tile is placed unmirrored (R0),
so the agent pin order is the same in all rows. The plan below used 104 um
tiles with 5 um channels, a pitch of 109 um; the routed tiles stand at a
pitch of 117.504 um with channels of 5.184 um (floorplan check of the run
record RTL repair, both levels signed off). The rows and planned tile positions
are those in this table, with the block origin at its south-west corner.

.. table:: Tile rows, north to south

   ===  ====  =====  ================  =============
   Row  Stop  Group  Next segment to   Tile origin
   ===  ====  =====  ================  =============
   0    0     0      row 2             (55, 779.5)
   1    7     0      row 0             (55, 670.5)
   2    1     1      row 4             (55, 561.5)
   3    6     1      row 1             (55, 452.5)
   4    2     2      row 6             (55, 343.5)
   5    5     2      row 3             (55, 234.5)
   6    3     3      row 7             (55, 125.5)
   7    4     3      row 5             (55, 16.5)
   ===  ====  =====  ================  =============

A segment spans at most two rows, 218 um, and its stage in the spine is
placed midway along it. The segments from stop 3 to stop 4 and from stop 7
to stop 0 span one row. The channels are 5 um, half the 10 um allowed,
because no signal runs east of the spine between tiles.

5 Spine
=======

The spine width is set by its vertical wires. Between two rows the spine
carries two ring segments and the wires of the tiles on their way to the
north end. The count is largest between rows 1 and 2, as this table shows.

.. table:: Vertical wires between rows 1 and 2

   ===================================================  =====
   Wires                                                Count
   ===================================================  =====
   two ring segments of 421 bits                        842
   ``op_*`` of the six tiles in rows 2 to 7             120
   scan in and out of group 1                           76
   latency monitor register bus                         40
   register ring, two segments                          18
   resets and test controls                             10
   total                                                1,106
   ===================================================  =====

At 45 um the spine has 1,250 vertical tracks on M3, 937 on M5 and 703 on M7,
2,890 in all. The wires use 38% of them. The rest is left for the vias of the
horizontal agent wires, the buffers on long wires and the power straps.

The spine also holds the top's cells. Each latency monitor is placed beside
its agent's ports and each segment stage midway along its segment. The
ordering point, register-ring master, reset synchronizers and shift clock
generator stand in a block across the full width of the die north of row 0,
next to stops 0 and 7. The first placement put them in the spine beside rows
0 and 1, where 28% of the die was over routing capacity and the ordering
point missed timing by 2.3 ns (run record First placement of the top). In
the north block global routing has no overflow. The die grows by the block's height of about
44 um.

Each of these units is a placement region with its own group of cells: the
north block, a segment stage, a monitor or a pipeline stage. The legaliser
keeps a region for its group's cells, and the cells that the flow adds
later, repair buffers and the clock tree, belong to no group; left so, they
crowd the channels beside the regions, far from their loads, and raise the
static drop there. So a cell that placement adds joins the region it
stands in, while the cells in the region fill at most 80% of it, and the
regions are lifted before the clock trees are built: the tree builder
places its buffers at their registers, and every later stage legalises
without regions. The group clock multiplexers and the shift clock gates
ahead of them are locked where placement put them, in the north block, so
that timing repair does not draw them toward their trees (run record
Regions lifted for the clock trees).

6 Block outline
===============

The block was planned 120 um wide and 900 um tall. With the routed tiles and
the north block it is 120.096 by 1006.656 um (run record RTL repair, both
levels signed off). Across, it holds a 5 um margin at the west edge, the 45 um
spine, a 5 um gap, and the 65 um tiles at the east edge. Along, it holds
eight rows with seven channels (867 um) and about 16.5 um at each end for
the north and south ports. The west edge carries 827 agent pins along each
tile's height, 8 per um, half the density at the tile edge.

The spine and the north block were planned for 16,000 cells of the top's own
logic. The README's table of results gives its cells after synthesis and
after placement, with taps, port buffers, clock trees and repair buffers,
about twice the plan. Most of the difference is the ordering point, the
latency monitors and the pipelines and scan input registers that the layout
called for (Specification, section 16). With the eight tiles the block
places more than the 224,000 cells planned.

7 Power grid
============

Each level has its own grid, and the top's grid joins the tiles at their M6
supply pins. The layers are used as this table shows.

.. table:: Power grid layers

   =====  =====  ==========  ==================================================
   Layer  Level  Direction   Use
   =====  =====  ==========  ==================================================
   M1     both   horizontal  cell rails
   M2     both   horizontal  rails over the M1 rails
   M5     tile   vertical    straps every 5.4 um (100 sites)
   M6     tile   horizontal  straps every 10.8 um (40 rows), the tile's supply
                             pins
   M5     top    vertical    straps in the spine every 5.4 um
   M6     top    horizontal  straps in the spine every 10.8 um, joining M5 and
                             M7
   M7     top    vertical    four pairs over the spine, 11.25 um apart with
                             the last at its east edge, and pairs every
                             5.4 um over the tile column, joining the tiles'
                             M6 pins
   M8     top    horizontal  straps every 8 um
   M9     top    vertical    straps every 8 um, fed at the bumps
   =====  =====  ==========  ==================================================

The bumps stand on a 50 um grid with VDD and VSS alternating, 60 over the
block, and each feeds the M9 straps under its 16 um pad. The tile's M6
straps stop 2 um short of the west edge, so they take no pin track.

The spine's straps were set by the drop of the second top layout, which
peaked at 3.95% at the workload on the spine's east edge beside the
segment stages. Its M5 and M6 straps ended 10 um short of the tiles, past
the last of two M7 pairs, since the grid generator trims straps beyond
their last joint above, and the segment stages there drew their current
through the cell rails alone. The third layout has four M7 pairs with the
last at the east edge, M5 every 5.4 um as in the tile, and segment stages
spread over at least 17.28 um of height. Each M7 pair takes about 24 of the
spine's 703 M7 tracks. Global routing of the third layout used 28% of M7
and 50% of M5, and its overflow fell from 80 to 31 tracks.

8 IR budget
===========

The static drop limit applies to each rail at 1.25 times the heavier of two
loads. One is the testbench's saturated-ring workload with random data, and
the other an alternating pattern shifting through every chain. Since static
drop grows in proportion to the current, the 3% limit at 1.25 times the load
is 2.4% at the plain load. The two levels share it as this table shows,
because their drops add.

.. table:: Static IR budget per rail at the plain load

   ===================================  ======
   Part                                 Budget
   ===================================  ======
   inside a tile, M6 pins to cells      0.6%
   top grid, bumps to the tile pins     1.8%
   total                                2.4%
   ===================================  ======

The top takes the larger share because it carries the current of all eight
tiles and its own from the bumps through M9, M8 and M7 in a narrow block,
while a tile spreads only its current from M6 pins over its area. The
stagger of the shift groups lowers the peak current but not the average, so
it does not reduce the static drop of the shift load. Group 0, which holds
the top's chains, draws the most in shift.

9 IR results
============

The static drop of each rail was measured at both levels for both loads,
as this table shows. The workload figures come from the sign-off command
at the typical corner with the workload run's activity, each tile drawing
its own run's power at the top. The shift figures come from the project's
shift-load check (Checks, section 6). Currents are the power over the
0.7 V supply. The figures are those of the run record One sign-off run
and the release bars (commit c6f0018).

.. table:: Static drop per rail at the plain load

   =====  ========  ========  =======  ======  ========================================
   Level  Load      Power     Current  Drop    Worst location
   =====  ========  ========  =======  ======  ========================================
   tile   workload  8.34 mW   11.9 mA  0.451%  VDD, (4.6, 59.1) um, a clock buffer
                                       0.461%  VSS, (4.6, 58.9) um, the same buffer
   tile   shift     7.66 mW   10.9 mA  0.258%  VDD, (2.4, 18.6) um, a port buffer
                                       0.263%  VSS, (2.6, 8.1) um, a port buffer
   top    workload  105.7 mW  151 mA   1.25%   VDD, (44.0, 538.1) um, a clock buffer
                                       1.36%   VSS, (44.0, 537.8) um, the same buffer
   top    shift     88.3 mW   126 mA   0.73%   VDD, (11.2, 1005.2) um, a port buffer
                                       0.61%   VSS, (27.8, 1004.9) um, a port buffer
   =====  ========  ========  =======  ======  ========================================

The workload is the heavier load at both levels. At 1.25 times it, tile
plus top comes to 2.13% on VDD and 2.28% on VSS, within the 3% limit, and
the top alone stays within its 1.8% share on both rails, by 0.44 points on
VSS. The maps below show the workload's drop on VDD, the tile on a scale
to 1% and the top to 2%, from the same layouts. The top's drop is highest
along the spine near x = 44 um, where the clock trees' upper levels stand
(the worst point is a buffer of the ring clock's tree), and the tiles (grey) are fed through the M7 pairs above them.

.. figure:: ir_ring_tile.png

   Static drop of ``ring_tile`` on VDD at the workload

.. figure:: ir_ring_top.png

   Static drop of ``ring_top`` on VDD at the workload
