.. ==========================================================================
.. r12_rebuilt_clock_trees.rst : the top with rebuilt clock trees, to sign-off
.. ==========================================================================

=================================
Rebuilt clock trees to sign-off
=================================

The top's layout of commit 9bdae26 failed three items of the sign-off
command's clocks check (run record Slew on routed wires and the constraint
audit). Its trees were built again at commit 973fe57 with leaves of at most
16 registers within 20 um, a 55 ps register-pin slew limit and the port
registers brought to their clock's mean arrival (Clocking, section 7). This
record covers that layout from the tree stage to sign-off, on the tile of
run record Tile at the 54% outline, signed off, which was rebuilt from
scratch for it and gave the same database and the same sign-off figures
(SIGNOFF PASS, setup +51.2 ps at SS, hold +7.5 ps at FF). Three faults came
up on the way, each mended in the flow and built again.

Routed stages read their extraction. The ECO and hold stages read slack
right after ``extract_parasitics``, which the timer does not see until the
SPEF is read back. A shared procedure now writes and reads it back before
every routed reading. The first readings moved, and the repairs did not::

   tile hold stage   -31.5 ps before (pin loads)    2.0 ps (wires)    515 hold buffers in both
   top ECO stage     -43.4 ps setup before          -20.9 ps setup    ends at +26.1 ps in both

Hold after the slew stage. The routed slew stage strengthened the access
registers' clock gate from ICGx1 to ICGx5, since its clock pins slewed
220.7 ps at SS, and so clocked those registers earlier. The first
sign-off of this layout (commit 0252beb with the reading fix) then failed
slack on hold alone::

   hold/func/FF: -0.009476 ns, u_top_registers.access_data[23]/QN to u_north_ring_reset.stage/SI; 13 of 31929 endpoints miss
   hold/shift/FF: -0.009476 ns, same path; 3 of 26814 endpoints miss

A second hold stage at the fast corner alone now follows the slew stage: it
read -6.7 ps, added 806 hold buffers and padded 32 tile inputs.

Port references in flat timing. Flat timing then failed hold in func and
capture at both corners::

   func fast hold  -43.8 ps  from reg_req_addr[4] to u_regring_master.top_offset[2]/D
   func fast hold   -0.7 ps  from agent_req_data[665] to g_stop[6].u_monitor.start_txn[1]/D

Its reference register for ``clk_reg`` was
``g_stop[6].g_scan_stage.reg_scan_stage`` at 347.8 ps at FF, where sign-off,
with the tiles as macros, took ``g_stop[7].u_tile_reg_reset.stage[0]`` at
435.4 ps: the mean arrival counts every register of the clock, and flat
timing counts the tiles' registers too. The port balance after the tree had
also moved ``top_offset[2]`` 87 ps later with two delay cells, toward the
top's mean. The register clock's port registers may lie 500 ps apart by the
specification, and its inputs have half of its 10 ns period, so the hold
stage pads the paths from the register host's inputs and the register
clock's scan inputs into the top's registers to 100 ps of hold, and the
agent inputs' paths into the top's registers to 20 ps, as the tile inputs
already were (commit 396283c). The first try left out the scan inputs, and
``scan_in[185]`` then missed by 0.8 ps; the second passed everywhere.

.. table:: Top figures by stage (commit 396283c)

   ========================  ======  =====  ================  ===============
   Stage                     Cells   Util   Setup SS WNS/TNS  Hold buffers
   ========================  ======  =====  ================  ===============
   placement                 72,779  63.3%  -15.1 / -375 ps   0
   clock tree                75,739  62.7%  +49.4 / 0 ps      0
   tree hold (FF)            78,572  62.9%  n/a               2,833
   global route              81,652  63.0%  -23.9 / -197 ps   overflow 59
   detailed route            81,652  63.0%  -39.3 / -674 ps
   ECO                       81,722  63.0%  +26.1 / 0 ps
   hold (FF)                 83,919  63.2%  n/a               1,835 + 260 port pads
   slew                      83,921  63.2%  +25.6 / 0 ps      9 pins mended
   second hold (FF)          84,772  63.2%  n/a               806 + 13 port pads
   final                     84,772  63.2%  +33.8 / 0 ps
   ========================  ======  =====  ================  ===============

The flow's final report reads -14.8 ps of hold at FF in func and capture,
with both corners loaded: its reference register for the ring clock then
differs from the one that the fast corner alone gives, which sign-off and
the hold stages use (a probe of the final database read the same -14.7 ps
with the SPEF read for all corners at once and for each corner alone).

Sign-off of commit 396283c, in four runs side by side (``--only``), with the
function checks of the same RTL run on commit b89c44e::

   PASS  slack        54 of 54 items    setup +37.6 ps SS; hold +4.4 ps FF (func, capture), +5.6 ps (shift)
   PASS  electrical   19 of 19 items    worst slew 264 ps SS, 221 ps FF (at most 320)
   PASS  gatesim      22 of 22 items
   PASS  lock, size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
         power, ir, drc, lvs, corners, parasitics, rebuilt, levels
         power 109.6 mW; drop 1.748% VDD at clkbuf_leaf_486__16181_ (43.659, 951.21), 1.386% VSS (at most 1.8)
   FAIL  goals        no bench figure in this run (the bench check ran in another)
   FAIL  record       runs/signoff.csv has no row for ring_top (only a whole run is recorded)
   PASS  design, bench, coverage, mutants   (commit b89c44e: mutants 27 of 30 and 20 of 20, coverage 100%)
   PASS  sdc 34 of 34, exceptions 3 of 3, constrained 26 of 26   (the audit took 2.7 hours)
   FAIL  clocks       32 of 36 items
         slew/func/TT: 47.464 ps (at most 60); 0 of 12596 pins over                       pass
         port_skew/shift/SS/clk_shift0: 0.109 ns (at most 0.25), shift_phase at the mean  pass
         port_skew/func/SS/clk_ring: 0.061021 ns (at most 0.04715), u_top_registers.access_data[27]/CLK
                                     at 0.6527, mean 0.7137; 6 of 214 port registers over   fail
         port_skew/func/TT/clk_ring: 0.048106 ns, same register; 3 of 214 over              fail
         the same two in capture; FF passes at 0.040772 ns

The two items that the layout of commit 9bdae26 failed on clock slew and
the shift phase flop now pass. The ring clock's port skew fails on the
access registers behind ``u_top_registers.u_access_gate``: the port
balance after the tree put them at the mean with the gate as the tree
left it (ICGx1), and the routed slew stage then made it ICGx5 for the
220.7 ps slew at their clock pins, which moved them about 60 ps earlier.
The gate is to be sized before the port balance, and the top taken again
from the tree stage; that and a new audit did not fit in this run.

The workload drop on VDD rose from 1.392% on the layout of commit 9bdae26
to 1.748%, worst at a leaf buffer of the ring clock's group 0 tree beside
the north block. The rebuilt trees have leaves of at most 16 registers,
where the old ones had up to 64; clock power is 6.7 mW of the top's own
43.3 mW. The old layout's buffer count and drop map were not kept, so the
cause was not shown by comparison.
It stays within the top's 1.8%; tile plus top at 1.25 times the heavier
load read 2.82% on VDD and 2.37% on VSS against 3%.

Project checks on the same layout::

   flat timing    PASS  setup +28.9 ps SS; hold +8.0 ps FF and +25.6 ps SS in every mode
   cell mix       PASS  hold buffers 6.33% of the top's cell area (under 8%), no SLVT
   IR, shift load PASS  0.835% VDD, 0.840% VSS at the top; tile 0.250% VDD
   constraints    PASS  0 unmatched, 0 unexplained endpoints, 0 unclocked register pins in every mode
   floorplan, scan shift  PASS  (placement unchanged from the first build of this record)
