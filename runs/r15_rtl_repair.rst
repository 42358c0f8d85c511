.. ==========================================================================
.. r15_rtl_repair.rst : three RTL defects mended, both levels laid out and
.. signed off again
.. ==========================================================================

=====================================
RTL repair, both levels signed off
=====================================

Three defects of the frozen RTL were found at the block's ports, each with
an input that showed it. They are the reason for this change of the RTL
(specification, section 18). Each is mended at its cause, each has a
testbench run that fails on the RTL before the mend (commit fb9bd37) and
passes after it, and both levels were laid out again and signed off.

Defects and mends
=================

Register reads cut by a ring reset. A host read of tile 4's ID, with
``rst_ring_n`` low for 28 ring cycles from 147 ring cycles after the read
was taken, answered ``reg_rsp_error`` 0 and data 0 instead of an error or
0x00005254. The tile's register-ring node cleared its acknowledge, error
flag and armed state on a ring reset and then rewrote ``ring_read_data``
with zero in every cycle, while the register side, whose acknowledge
synchronizer a ring reset does not clear, still held the acknowledge from
before the reset and took the zero. The answer flops now have no reset and
follow the request through a ring reset, only an access made outside reset
loads the read data, and the register side zeroes the data of an answer
with the error flag. The top registers (node 8) had the same hazard on
their acknowledge and error flag and got the same mend (commit 65c811e).

Latencies past 65,535 cycles. A read held 66,003 cycles by its read-data
credits read 467 in MON_MIN, MON_MAX and MON_SUM and 0 in MON_OVER, since
the counter, the start times and the latency were 16 bits. Each open txn
now counts the counter's wraps since its start, and a latency over 0xFFFF
saturates at 0xFFFF in every figure (commit 65c811e).

Assertions after a shift burst. A shift burst started four cycles after
stop 2's COMP_ACK fired ``read_credit_bound`` at the first ring edge after
it, since the assertions were off only while their reset was low. A
``check_hold`` block at each level now holds them from the rise of
``test_mode`` until the reset after it has acted (commit 65c811e). The
sign-off command's simulation of the top's final netlist then failed the
new run: after shift the reset pipelines, which are scan flops there,
passed a short low pulse to stop 6's tile, which ended the hold before the
bench's reset, and ``frame_in_range`` fired::

   fail final/test=reset_and_shift,seed=12: fails from seed1, seed3, ones:
        tile_dat_stop.sv:248: Assertion failed in ...u_g_stop[6].u_tile.u_dat_stop.frame_in_range

The hold now ends only at a reset seen at eight edges in a row (commit
bbd6cf3). Both synthesized netlists stayed byte for byte the same.

Tests
=====

Two testbench runs were added (commit 6ffad24). ``reset_and_shift`` (the
sign-off command's twelfth run) sweeps ring resets of 4 to 44 cycles across
the window after a tile or node 8 answers a read, and gives the shift burst
of the defect, then the same burst with every agent valid and credit input
held high. ``slow_read`` holds a read 66,004 cycles and reads every monitor
figure, with a read across the counter's wrap; at about 9 seconds it stays
out of the sign-off command's runs, and ``make bench-own`` runs it in CI.

.. table:: Testbench runs before and after the mend

   ====================  ===============================================  ========
   Run                   Commit fb9bd37                                   Mended
   ====================  ===============================================  ========
   reset_and_shift,      tile 4: data 0 without an error at every reset   pass
   cut reads             start from 124 to 142 cycles after the read
   reset_and_shift,      ``read_credit_bound`` in stop 2's tile; with     pass
   shift burst           inputs held, ``agent_codes_only`` in stop 0
   slow_read             MON_MIN, MON_MAX, MON_SUM 0x1d4, MON_OVER 0      pass
   ====================  ===============================================  ========

The node-8 reads gave no wrong answer on the old RTL in simulation either,
so that part of the sweep does not tell the two apart.

Layout
======

The tile has 48 fewer cells after synthesis (16,832), so its outline is one
row lower, 71.280 by 112.320 um, and the top 2.112 um lower. Two flow
faults showed on the new netlists and were mended:

* Setup repair in the tile's clock-tree stage removed both buffers that
  design repair had put on ``stop_id[0]``, and the sign-off command's
  electrical check failed that port (no buffer between port and logic).
  The tile now keeps its signal port nets from repair after placement
  (``keep_port_nets``, commits 131b0f3, 0c2c53b and 42a1912). The first
  try also kept VDD and VSS, and the grid check then failed 241,130 supply
  pins of late cells; it is held to signal nets now. Applied at the top as
  well, it left the slew stage unable to buffer the test_mode and
  ``reg_rsp_rdata`` nets, so the top does not set it.
* The top's second hold stage, at the fast corner alone, put an HB1xp67
  ahead of an HB1xp67 on stop 1's segment stage input, and the sign-off
  command read 333 ps of slew there at SS against 320 ps. The slew stage
  now runs once more after the second hold stage and only adds delay
  (commit b78a8a2); it read 328.3 and 309.4 ps at two such pins and made
  both cells HB2xp67.

The tile took 3,788 hold buffers against 2,556 on the layout before, with
the port rule or without it (3,810 in a first run without it), and its
hold-buffer share rose from 5.23% to 6.93%, under the 8% limit. Counted by
the pin that each hold buffer drives, on the new layout and on the old one
rebuilt from commit fb9bd37, the rise is on the scan inputs of the beat
buffers' entries, 2,208 against 1,292::

   sinks of hold buffers      new layout   commit fb9bd37
   u_eject_buffer entries SI  1,150        650
   u_inject_buffer entries SI 1,058        642
   all                        3,694        2,510

The chains are stitched by location after the first placement, and a link
between two clock-gate domains needs hold cells in shift. The new netlist
placed the entries differently and the stitch took more such links. The
tile's output timing did not change: the median clock-to-output arc of its
agent outputs at SS is 354.9 ps in both.

.. table:: Figures of the layouts before and after the repair

   ============================  ====================  ====================
   Figure                        Before (commit        After
                                 78cc0ec and b89c44e)
   ============================  ====================  ====================
   tile cells, synthesized       16,880                16,832
   tile cells, placed            22,772                23,908
   tile die                      8,025 um2             8,006 um2
   tile setup at SS              +51.2 ps              +43.3 ps
   tile hold at FF               +7.5 ps               +6.8 ps
   tile hold buffers             5.23%                 6.93%
   top cells, synthesized        34,773                34,801
   top cells, placed             75,558                76,485
   top setup at SS               +46.6 ps              +31.4 ps
   top hold at FF                +3.4 ps               +4.0 ps
   top clock slew at TT          45.8 ps               46.4 ps
   top drop, VDD and VSS         1.70%, 1.42%          1.52%, 1.60%
   top power, workload           110.0 mW              108.9 mW
   top hold buffers (new count)  6.36% (old count)     5.85%
   flat timing setup, hold       +21.1 ps, +8.0 ps     -80.7 ps, -2.1 ps
   ============================  ====================  ====================

Cell-mix count
==============

The check now counts the top's port hold cells (``port_hold<N>``) and the
delay cells behind its scan inputs (``scan_in_<N>_delay<M>``) as hold
buffers, with the stage logs' counts of both (commit 0918f38). On the new
top layout the old count read 5.61% and the new one reads 5.85%: 248 port
delay cells of 18.7 um2 and 68 scan input delay cells of 5.0 um2.

Sign-off
========

``signoff run signoff/ring_tile.toml -j 6 --record`` on commit bbd6cf3
(22 minutes)::

   PASS  lock, rebuilt, placement, size, structure, grid, design, equiv, lvs, crossings,
         routing, rtl, parasitics, electrical, slack, corners, bench, coverage, drc, power,
         ir, gatesim, exceptions, clocks, constrained, sdc, mutants, goals
   SIGNOFF PASS ring_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

   slack     setup +43.3 ps at SS, hold +6.8 ps at FF, every mode
   mutants   26 of 30, 19 of 20 in control logic; coverage 100% of lines and branches
   ir        0.451% on VDD, 0.461% on VSS at the workload (8.34 mW at TT)

``signoff run signoff/ring_top.toml -j 8 --record`` on commit bbd6cf3
(208 minutes, 2.6 hours of it the three constraint audits one after
another)::

   SIGNOFF PASS ring_top: 30 passed; not applicable: frozen, antenna, faults, record

   slack     setup +31.4 ps at SS; hold +4.0 ps at FF and +27.5 ps at SS, every mode
   clocks    slew 46.4 ps at TT; ring clock port skew 36.5 ps at SS against 47.15 ps
   electrical  slew 282.5 ps at SS at worst (hold46151/A), every port buffered
   ir        1.516% on VDD, 1.600% on VSS at the workload (108.9 mW at TT)
   mutants   27 of 30, 20 of 20 in control logic; coverage 100% of lines, 99.8% of
             branches (latency_monitor.sv:198, the saturated branch of the latency,
             is reached only by slow_read, which the sign-off command does not make)

A first whole run of the same layout before commit b78a8a2 was stopped
after its simulation of the final netlist failed reset_and_shift (above);
a quick run of slack and electrical had failed the two slew pins.

The project's own checks on the same layouts (make targets of the checks
document, one at a time)::

   floorplan tile, floorplan top   PASS
   scan shift tile, top            PASS  19 chains, 860 cycles; 186 chains in 4 groups
   cell mix tile, top              PASS  hold buffers 6.93%, 5.85%; SLVT 0.00%
   constraints top                 PASS  no unmatched constraint, unexplained endpoint or
                                         unclocked register in any mode
   reset X                         PASS  control outputs known in 402 ring and 38 register
                                         cycles after reset
   shift IR tile, top              measured  0.258% and 0.86% on VDD
   IR budget                       PASS  2.46% on VDD, 2.58% on VSS at 1.25 x the workload
   flat timing                     FAIL  func and capture: setup -80.7 ps at SS (-2,178.3 ps),
                                         hold -2.1 ps at FF; shift: PASS
   negative runs                   PASS  each check failed on its damaged input

Flat timing fails on output paths of stops 1 and 6 into the top's agent
output ports::

   func slow setup  wns -80.7 ps  tns -2178.3 ps  FAIL
        from g_stop[1].u_tile/u_eject_buffer.agent_rdat_data[21]$_DFF_P_/QN to agent_rdat_data[309]
   func fast hold   wns  -2.1 ps  tns    -2.2 ps  FAIL
        from agent_req_valid[5] to g_stop[5].u_monitor.start_valid$_DFF_P_/D

The output path of stop 1 leaves the tile 707 ps into the cycle at SS and
passes five hold cells of 357 ps in all, which the tree hold, first hold
and second hold stages put there. Those stages time the port against the
reference register that sign-off takes with the tiles as macros. Flat
timing counts the tiles' registers too and takes another one, against
which the path needs 81 ps less. Sign-off reads setup and hold met on the
same paths. Taking 81 ps at SS out of the path would take about 40 ps at
FF from a hold that the second hold stage padded to its 8 ps margin, so
the hold stages alone cannot serve both references; the groups' clock
trees would have to change, in a new layout. The layout before the repair
met both views (flat setup +21.1 ps, hold +8.0 ps). This stays open.

Not run here: the release bars (``--release``) at either level, and
``make signoff`` as one command from a clean checkout; its steps ran one at
a time in the working copy, as listed above.
