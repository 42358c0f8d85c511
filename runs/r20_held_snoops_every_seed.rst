.. ==========================================================================
.. r20_held_snoops_every_seed.rst : the ring reset's held SNPs at every seed
.. ==========================================================================

==========================================
The ring reset's held SNPs at every seed
==========================================

Commit 7557641 changes the testbench alone, with no RTL, constraint, flow
or layout change. This record holds the runs that show ``ring_reset``
passing on the committed design and failing with a kept snoop delivery
count over a range of seeds, and the sign-off checks at that commit.

The run before the change
=========================

At commit 700add0 the agent of stop 3 held its SNPs under random coherent
traffic, and the bench read STATUS of stop 3 at most 20 times for a
snoop-queue count of six or seven. The count depended on the random traffic
alone. The two-state simulator's build of the bench at commit 700add0, run
as ``+test=ring_reset +seed=N`` for each seed from 1 to 200:

.. table:: ring_reset at commit 700add0, seeds 1 to 200

   ======  =====  ===================================================
   Result  Seeds  First error
   ======  =====  ===================================================
   pass    40     none (seeds 2, 4, 5, 12, 29, 34, 36, 44, 47, 50, ...)
   FAIL    160    STATUS of stop 3 read with a snoop-queue count of 5
                  (67 seeds), 4 (60), 3 (25) or 2 (8), against the
                  six or seven that the bench waited for
   ======  =====  ===================================================

Each of the 160 failures has that one error and no other.

The change
==========

The run now lets the random traffic drain (the bench's ``settle``). The
agent of stop 3 then holds every SNP it is given, and each of the other six
CPU stops (0, 1, 2, 4, 5 and 6) reads a line that no other request of the
run uses. Each of those reads is snooped, and stop 3 copies each SNP into
its snoop queue: no tracker holds the line and no other read of it is open.
The agent has granted four snoop credits, so the tile delivers four of the
six and two wait for a credit. The bench reads STATUS of stop 3 until the
count is six. A read that starts 258 ring cycles or more after the six
reads were queued is the last one, and a count other than six there fails
the run. The 258 cycles are a frame for the agents' transfers, the 4F + 8
cycles within which the first read's SNP is delivered (Coherent ring
interconnect: specification, section 4.5), and a frame for each of the
other five SNPs. The random traffic then starts again, and the ring reset
comes 300 cycles later, in that traffic. The count can only grow until the
reset, since the agent answers no SNP, so two or more SNPs wait in the
queue when it comes.

A STATUS read takes about 315 ring cycles. In every run below the first
read already saw six.

To see the wait fail, the bench was changed on a copy to wait for a count
of seven, which six reads cannot give, and run at seed 2::

   ERROR at 11548.700 ns: register STATUS of stop 3 with SNPs waiting for snoop credits (3004): read 00006001, expected 00007000 under mask 0000f000
   STATUS of stop 3 with SNPs waiting for snoop credits: snoop-queue count 6 in read 2, which started 315 ring cycles after the held reads were queued, limit 258 cycles

Runs over seeds
===============

The committed design and a copy of it with the fault applied (the line
``order_count <= '0;`` of ``tile_snoop_queue`` made empty), each with the
testbench of commit 7557641:

.. table:: ring_reset at commit 7557641

   ====================  ==========  ============  ========  =========================================
   Design                Simulator   Seeds         Result    First error
   ====================  ==========  ============  ========  =========================================
   as committed          two-state   1 to 200      200 pass  none; the count read six at every seed
   as committed          four-state  1 to 20       20 pass   none
   fault applied         two-state   1 to 200      200 FAIL  SNP at stop 3 matches no open request
   fault applied         four-state  1 to 20       20 FAIL   assertion ``credits_bounded`` at 225.8 ns
   ====================  ==========  ============  ========  =========================================

In the four-state simulator the fault fails at power-up, long before the
ring reset: without its reset the delivery count is unknown from the start,
and the RTL assertion on the OP credits sees it. The two-state simulator,
which the sign-off's bench uses, starts the count at zero, so there only
the ring reset with waiting SNPs shows the fault.

``make bench`` (seed 2 for ``ring_reset``, as before) gave 13 passed, 0
failed, and ``make bench-four-state`` 13 passed, 0 failed.

Sign-off checks at commit 7557641
=================================

On the committed design::

   signoff run signoff/ring_top.toml -j 2 --only design,bench --out build/signoff/top_design_bench
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        17 of 17 items passed, 90 s

With the fault applied::

   signoff run signoff/ring_top.toml -j 2 --only design,bench --out build/signoff/fault_design_bench
   PASS  design       14 of 14 items passed, 8 s
   FAIL  bench        16 of 17 items passed, 93 s
           fail run/test=ring_reset,seed=2: %Error: tile_snoop_queue.sv:276: Assertion failed in ring_top_tb.dut.g_stop[3].u_tile.u_snoop_queue.answer_has_entry

The first errors in that run's log are the reference model's
``SNP at stop 3 matches no open request``, as in the simulator runs above.

CI
==

``.ci/run`` with an empty HOME on a clean clone of commit 7557641 gave
``11 passed, 0 failed`` in 1,172 s, beside the top's release run below.
The sign-off command's mutant draw gave the same counts as before: top 27
of 30 caught and 20 of 20 in control logic, tile 26 of 30 and 19 of 20,
with the survivors that the specification's table of surviving mutants
lists.

On a clean clone of commit e76b076, whose changes after commit 7557641 are
records and the README alone, ``.ci/run`` with an empty HOME gave
``11 passed, 0 failed`` in 877 s, with nothing else running.

Release bars
============

Both release runs ran in the clean clone where ``make signoff`` of commit
a318261 ran (run record A ring reset with SNPs waiting, and the sign-off),
brought to commit 7557641. No layout stage ran again: the top's
``final.odb`` and ``final.gds`` and the tile's ``final.gds`` kept the MD5
sums that they had after that ``make signoff``. Each level ran in a run of
its own, the tile's beside the top's::

   signoff run signoff/ring_top.toml --release -j 7 --out build/signoff/ring_top_release
   SIGNOFF PASS ring_top: 30 passed; not applicable: lock, frozen, antenna, faults

   signoff run signoff/ring_tile.toml --release -j 6 --out build/signoff/ring_tile_release
   SIGNOFF PASS ring_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults

Each record check compared the run's figures with the committed record and
passed 19 of 19 items. The top's run took 3.5 hours, most of it in its
routing check (12,593 s); the tile's took 32 minutes. Their figures equal
those of commit a318261: the top's setup +9.5 ps at SS and hold +13.4 ps at
FF, 105.66 mW, 9,620 um2 of cells; the tile's setup +43.3 ps and hold
+6.8 ps, 8.34 mW, 4,169 um2. No check was skipped or waived beyond the ones
the verdicts list as not applicable.
