.. ==========================================================================
.. r04_top_first_placement.rst : first placement of ring_top
.. ==========================================================================

==========================
First placement of the top
==========================

The top was floorplanned and placed with the first top RTL and views of the
tile taken from its clock-tree stage. Tiles stand R0 in one column at a pitch
of 109.8 um (5.06 um channels), the spine is 45.6 um wide and the die
115.3 by 942.9 um. Timing is at SS with ideal clocks, after buffering and
before timing repair.

.. table:: Figures of the first top placement

   ================================  ================================
   Item                              Figure
   ================================  ================================
   synthesized cells                 29,648 (10,905 registers)
   placed standard cells             62,359, of which 9,036 taps,
                                     7,006 port buffers and about
                                     16,000 repeaters
   global route                      no overflow, 22% usage
   worst setup slack, clk_ring       -1,173 ps, TNS -208 ns,
                                     710 endpoints
   ================================  ================================

Three causes showed in the paths. The register access of the eight latency
monitors was a single-cycle path from the top registers at the north end to
each monitor beside its tile, over up to 750 um (702 of the 710 failing
endpoints). The ordering-point wire pipelines had two stages over up to
850 um (-467 ps). Each stop's last ring-reset register drove its segment
stage, monitor and pipe over about 300 um. A fourth fault was structural:
the clock mux wrapper synthesized to an OA222 with a consensus term, so case
analysis on ``scan_en`` did not block the shift clocks, and the tree builder
made one tree of 10,758 sinks on ``clk_test``.

The RTL was changed for each: registered monitor accesses with a registered
merge, three-stage pipes for every stop, a reset tree with one last register
per load, and a clock mux built from an inverter and an AO22 cell. Top
synthesis then met its own estimate with 4 ps to spare.

The ordering point was first placed beside rows 0 and 1. There 28% of the
die was over routing capacity and the ordering point missed by 2,311 ps. It
was moved into a 44 um block across the full width above stop 0, after which
global routing had no overflow and the ordering point met timing
(+21 ps). The floorplan document was updated to match.

Not checked in this run: clock trees, hold, routing and sign-off.
