.. ==========================================================================
.. r05_top_route.rst : the top routed to GDS for the first time
.. ==========================================================================

=============================
The top routed to GDS
=============================

The top was taken from synthesis to GDS against the routed tile's views.
The tile grew to 67.9 by 106.9 um with its port buffers, so the die is
116.7 by 959.8 um with tiles at a pitch of 111.9 um and 5.0 um channels.
Slacks are func at SS for setup; capture gave the same figures at every
stage.

.. table:: Top figures by stage

   ============  =======  =====  ====================  =================
   Stage         Cells    Util   Setup WNS / TNS (ps)  Hold SS / FF (ps)
   ============  =======  =====  ====================  =================
   synthesis     30,683   n/a    met                   n/a
   placement     66,146   61.7%  -53.0 / -473.6        +17.9 / +3.1
   clock tree    72,080   62.8%  -115.5 / -336.6       met
   global route  119,265  65.3%  -589.5 / -60,455      met
   final         119,265  65.3%  -505.6 / -67,925      +21.2 / +0.1
   ============  =======  =====  ====================  =================

Spreading each three-stage ordering-point pipeline evenly between the north
block and its tile, with its own reset register, took placement from
-557 ps to -53 ps, 6 ps beyond the aim of 5% of the period.

The worst paths at every later stage are the single-cycle monitor register
accesses between ``u_top_registers`` and the monitors of stops 3 and 4,
over 700 to 800 um. At global route slew repair strung about 35 small
buffers on each. They need a pipeline stage midway along the spine.

The clock trees are the second cause. The tree builder traced ``clk_test``
through the shift gates and muxes whatever the case analysis, so the mux
inputs were disconnected while the trees were built. The registers then
spread over 180 ps, gated branches arrived up to 229 ps late, slew at a
register reached 142 ps (60 ps allowed at TT), and the tiles' clock pins
arrived 100 to 190 ps before the top's mean. Hold repair took 16,378
buffers, 9.8% of the top's own cell area, and they cost setup. The next run
needs a trunk for each group that drives the tile pins earlier.

Global routing left 54 overflowed edges (M3 18, M5 25, M7 7), the worst in
the spine at segment 1's stage band; detailed routing finished with no
violations. In shift the inputs of groups 1 to 3 are timed from the ideal
edge while the tiles' registers see the whole tree, which gives -459 ps of
hold at the end; the shift constraints need a reference to the tile's clock
arrival.

No sign-off run of the top was made: the first attempt at slack and
electrical stopped because the tile had no typical view, which the flow now
writes.
