.. ==========================================================================
.. r08_top_second_signoff.rst : the second top layout and its sign-off
.. ==========================================================================

===============================
Second top layout and sign-off
===============================

The second top layout carries the fixes for what the first whole run found:
the reset bypass built from fixed cells, two delay cells behind each scan
input of the top's own chains, cell names without brackets, the test
controls' trees repaired as switching nets at the ECO stage, and 25 ps of
setup kept in hand by the routed repair. It was placed with the stitch of
commit 4250a20 and taken through the ECO stage of commit 42a020d, in a build
folder of its own.

.. table:: Top figures by stage (func, SS setup)

   ==============  ======  =====  ================  ===============  ============
   Stage           Cells   Util   Setup WNS / TNS   Hold SS / FF     Hold buffers
   ==============  ======  =====  ================  ===============  ============
   placement       71,516  62.3%  -25.9 / -279 ps   +18.4 / +3.0 ps  0
   clock tree      77,813  62.1%  +20.3 / 0 ps      +24.9 / +6.9 ps  5,415
   global route    85,113  62.7%  -30.3 / -413 ps   +26.9 / +6.7 ps  12,714
   detailed route  85,113  62.7%  -32.4 / -1014 ps  +23.6 / +0.7 ps  12,714
   ECO, extracted  86,966  62.8%  +5.9 / 0 ps       +31.6 / +8.0 ps  13,328
   ==============  ======  =====  ================  ===============  ============

Global routing overflowed 80 edges and detailed routing ended clean. The ECO
stage's design repair on the test controls found 207 slew violations and
mended them with 253 resized cells and 70 buffers; the routed repair then
kept one round and fell short of its 25 ps target.

The whole sign-off of this layout (on commit 8eeff6f, output
``signoff/ring_top`` of its build) stopped its netlist checks: the
delay cells and their output nets had the same names, which the netlist
reader cannot hold apart. The nets were renamed on the ECO database by a
one-off script, as the committed stitch now names them
(``scan_in_152_delayed0``), the final stage and views were rebuilt, and the
netlist, power and IR checks were run again on that copy.

.. table:: Sign-off items of the second layout

   =======================  ==============================================
   Item                     Result
   =======================  ==============================================
   setup, every mode        met, +25.6 ps at SS (func and capture)
   hold                     -5.6 ps at FF on five scan-input paths outside
                            shift, -2.2 ps in shift
   slew                     no pin over its limit
   parasitics               64 nets with partial parasitics, from the name
                            clash; the run on the renamed copy had not
                            finished when this record was written
   DRC                      pass
   bench, coverage,         pass
   mutants, gate-level
   simulation
   equiv, rtl, structure,   pass (on the renamed copy)
   crossings
   LVS, grid, macros        pass
   power                    107.7 mW at the workload, 66.4 mW in the tiles
   static drop              3.95% on VDD, 3.43% on VSS against 1.8%, worst
                            at the spine's east edge beside rows 4 and 5
   =======================  ==============================================

The run was stopped at landing before its routing, clocks, sdc,
constrained, exceptions and levels items had finished, so it has no
verdict line; of the first run's audit of the constraints see the run
record Top closed to its first whole sign-off.

The project's own checks on this layout: the floorplan check and the shift
simulation through all 186 chains passed; flat timing read -5.8 ps of setup
at an agent output of tile 5 and -0.8 ps of hold from an agent input to a
latency monitor, and passed in shift; hold buffers came to 9.49% of the
top's own cell area; the shift load dropped 2.03% on VDD. The IR budget
fails: with the top's workload drop the sum is 5.5% on VDD against 3%.

The drop at the spine's east edge is the next fix: the segment stages and
ordering-point pipelines there switch every cycle and lie between the
spine's two M7 pairs and the column's straps, fed through M5 and M6 straps
at 10.8 um. The hold misses at the scan inputs need the repair to see the
ports' mean arrival as sign-off does.
