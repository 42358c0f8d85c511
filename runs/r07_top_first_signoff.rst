.. ==========================================================================
.. r07_top_first_signoff.rst : the top closed to its first whole sign-off
.. ==========================================================================

======================================
Top closed to its first whole sign-off
======================================

The run of record The top routed to GDS missed setup by 505.6 ps and
left the clock trees 262 ps apart. Four runs of the top followed, each
judged at placement, the clock tree or global route, and the last was
taken through routing and the new ECO stage and signed off whole.

Five causes were found in the reports and fixed together:

* The monitor register accesses crossed 700 to 800 um of spine in one
  cycle. They now pass a three-stage spine pipeline (design review L-1),
  which raised the top's scan flops to 12,474 and its chains to 34 (L-3).
* Global-route repair inserted 36,525 buffers against switching
  neighbours, which no limit asks for. Turned off at the top, repair at
  global route inserted 36.
* The tree builder was given a skew limit of 20 ps, below the 78 ps that
  it keeps back, and stopped balancing. With a limit of 100 ps the top's
  registers lie within about 25 ps of their mean at SS. The tiles of
  groups 2 and 3, at the end of 600 to 800 um trunks, still had their
  registers 60 to 80 ps late, so after the tree each group's ring clock is
  delayed at its mux until the groups meet (group 0 took four buffers,
  group 2 one).
* In shift the shift clocks of groups 1 to 3 reached no register of the
  top (-459 ps of hold): their scan inputs now pass a register on the
  group's clock (L-2). Flat timing then showed -190 to -226 ps of hold
  inside every tile where a chain crossed from the register tree to the
  ring tree, which reach a tile up to 227 ps apart in shift; each clock
  domain now has chains of its own, and paths between shift groups, which
  carry no used data in shift, are false.
* The M7 straps covered only the spine and the tiles, and the shift load
  dropped 6.5% in the north block; M7 pairs now run the height of the
  tile column.

.. table:: Top figures by stage of the run signed off (func, SS setup)

   ==============  ======  =====  ===============  ===============  ============
   Stage           Cells   Util   Setup WNS / TNS  Hold SS / FF     Hold buffers
   ==============  ======  =====  ===============  ===============  ============
   placement       72,895  61.9%  -43.4 / -971 ps  +18.3 / +2.9 ps  0
   clock tree      78,810  62.1%  +9.9 / 0 ps      +26.6 / +6.4 ps  5,009
   global route    84,340  62.5%  -14.1 / -14 ps   +19.2 / +7.9 ps  10,627
   detailed route  84,340  62.5%  -34.5 / -597 ps  +16.6 / -16.4    10,627
   ECO, extracted  85,371  62.5%  +9.8 / 0 ps      +24.1 / +8.0 ps  11,366
   ==============  ======  =====  ===============  ===============  ============

Global routing left 93 overflowed edges, at the west pin edge beside the
agent port buffers and at the spine's east side; detailed routing
finished with no violation. The ECO stage took two rounds of the router's
repair on extracted wires and undid a third.

The whole sign-off of this layout (commit 33a5af9, output folder
``build/signoff/ring_top``) met setup in every mode (+52.1 ps at SS) and
passed bench, coverage, mutants, gate-level simulation from random starts,
equivalence, LVS, DRC, the grid and the macros. It failed on:

* hold, 9.3 ps at SS and 22.3 ps at FF, from four scan inputs of the top's
  own chains to their first flops outside shift: sign-off took another
  register as the ports' mean arrival than the flow's timer did. Two
  delay cells now stand behind each of these inputs;
* crossings: the reset port reached the first register past its
  synchronizer, because synthesis had merged the test bypass with the
  logic behind it into one OA222 cell (the bypass is now built from fixed
  cells), and the host error flag was not listed with the held read data;
* structure: two byte-offset address bits of the register host, now
  listed as unread;
* power, IR and parasitics, which stopped on a cell name with the port's
  brackets in its middle (``scan_in[152]_buffer``, 68 nets read without
  parasitics); the stitch now names it ``scan_in_152_buffer``;
* slew, 422 ps against 320 ps on three pins of the test_mode tree, which
  every mode holds by case analysis; the ECO stage now repairs the test
  controls' trees as switching nets;
* sdc, exceptions, constrained and clocks, which were not judged: their
  audit of the constraints had not finished after 60 minutes. The top's
  clock muxes select on ``scan_en``, an input, ahead of the ports'
  reference pins, where the timer's report from a port is known not to
  end; this stays open.

The run ended SIGNOFF FAIL after three hours.

The project's own checks on this layout: the shift simulation passed
through all 186 chains; the floorplan check passed; flat timing met shift
once the scan flops' data inputs and the synchronizers' first stages were
set apart, and read -4.3 ps of setup on agent outputs of tile 1 in func
(so the routed repair now keeps 25 ps in hand); the shift load drew
88.9 mW and dropped 1.89% on VDD; hold buffers came to 8.45% of the top's
own cell area, over the 8% target, most of them in the ordering point,
the segment stages and the monitors, whose registers lie up to 110 ps
apart within the north block.
