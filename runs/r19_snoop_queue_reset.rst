.. ==========================================================================
.. r19_snoop_queue_reset.rst : a ring reset with SNPs waiting, and sign-off
.. ==========================================================================

==================================================
A ring reset with SNPs waiting, and the sign-off
==================================================

Commit a318261 changes the testbench alone: the ``ring_reset`` run now
takes its mid-traffic ring reset while stop 3's snoop queue holds SNPs that
wait for snoop credits. This record holds the runs that show the new test
catching a snoop queue whose delivery count keeps its value through a
reset, and the sign-off of both levels at that commit.

The fault and the test
======================

The fault is the reset of ``order_count`` removed from the entry state of
``tile_snoop_queue`` (the line ``order_count <= '0;`` made empty). Before
commit a318261 every run passed with it. The ring reset of ``ring_reset``
came while each snoop queue had delivered all its entries, so the count
was zero when the reset came and no run could tell a kept count from a
cleared one. In the two-state simulator the count starts at zero at power-up.

In ``ring_reset`` the agent of stop 3 now holds every SNP it is given after
the first 1,000 cycles of traffic. It has granted four snoop credits, so
the tile delivers four of its entries at most, and the bench polls STATUS of
stop 3 until the snoop queue's count reads six or seven. Only then does it
assert ``rst_ring_n``, and the agent answers again once ``agent_link_up`` has
fallen. With the fault, the count kept through the reset delivers stale
SNPs with the agent's first credits after the reset.

Runs on a copy of commit a318261 with the fault applied::

   two-state simulator, +test=ring_reset +seed=2 (as the sign-off builds it):
     ERROR at 12946.919 ns: SNP at stop 3 matches no open request (opcode 1 txn 6 source 2 tag 4 ...)
     ERROR at 12947.862 ns: SNP at stop 3 matches no open request (opcode 2 txn 8 source 6 tag 13 ...)
     ERROR at 12947.862 ns: stop 3 answered a snoop that was never delivered
   four-state simulator, the same run: FAIL
   signoff run signoff/ring_top.toml -j 2 --only design,bench:
     FAIL  bench        16 of 17 items passed, 86 s
           fail run/test=ring_reset,seed=2

The first errors come from the reference model at the agent snoop port of
stop 3, one of the ports of ``ring_top``. The RTL assertion
``answer_has_entry`` of the snoop queue fires after them, when the agent
answers the stale SNP. In the first version of the test the
agent answered again as soon as ``rst_ring_n`` fell. The queue then drained
in the cycles before the reset reached the tile, and the fault passed, so
the agent now keeps holding its SNPs until ``agent_link_up`` falls. A poll
for a count of seven never matched, because the queue stopped at six. That
run failed on the poll, as a poll that finds no waiting SNPs must.

On the design as committed, all 13 runs pass in the two-state simulator
(``make bench``), and ``ring_reset`` passes in the four-state one.

CI
==

``.ci/run`` with an empty HOME on a clean clone of commit a318261 gave
``11 passed, 0 failed`` in 15 minutes, beside the ``make signoff`` below.
The sign-off command's mutant draw in CI gave the same counts as before:
top 27 of 30 caught and 20 of 20 in control logic, tile 26 of 30 and 19 of
20.

make signoff
============

On a fresh clone of commit a318261, with no build folder::

   make signoff SIGNOFF_JOBS="7 --record"

.. table:: Steps of make signoff

   ===============  ======  ========
   Step             Result  Time (s)
   ===============  ======  ========
   layout-tile      PASS    154
   signoff-tile     PASS    1,591
   layout-top       PASS    1,482
   signoff-top      PASS    11,255
   floorplan-top    PASS    6
   constraints-top  PASS    19
   cell-mix         PASS    5
   scan-top         PASS    74
   flat-timing      PASS    126
   ir-shift         PASS    28
   reset-x          PASS    1
   negative         PASS    166
   ===============  ======  ========

It ended ``12 passed, 0 failed``, in 4.1 hours. The steps took longer than
in the run record One sign-off run and the release bars because CI and the
top's release run shared the machine with them. The two sign-off runs'
verdicts::

   SIGNOFF PASS ring_tile: 27 passed
   SIGNOFF PASS ring_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

The ``--record`` runs left ``runs/signoff.csv`` unchanged. Every figure
equals that of the run record One sign-off run and the release bars: the
top's setup +9.5 ps at SS and hold +13.4 ps at FF (+41.4 ps at SS), the ring
clock's port skew 44.8, 45.2 and 42.8 ps at SS, TT and FF against
47.15 ps, clock slew 40.8 ps at TT, static drop 1.253% on VDD and 1.361% on
VSS, 105.7 mW, lines 100% and branches 99.8% covered, and 27 of 30 mutants
caught, 20 of 20 in control logic; the tile's setup +43.3 ps and hold
+6.8 ps; flat timing in shift +704.7 ps setup and +8.0 ps hold; hold
buffers 6.93% of the tile's cell area; the IR budget 2.13% on VDD and 2.28%
on VSS.

Release bars
============

The tile's release bars ran in the same clone after the top's sign-off, on
its layout::

   signoff run signoff/ring_tile.toml --release -j 6 --out build/signoff/ring_tile_release
   SIGNOFF PASS ring_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults

Its record check passed 19 of 19 items.

The top's release run started beside the top's sign-off, in the same clone
on the same layout, with 7 jobs. Three hours in, both runs reached
their routing checks at the same time, and the machine's used memory
reached 44 GB of 47 GB. The release run was stopped there so that the
sign-off could finish, and it gave no verdict. Every check it had finished
by then passed, ``exceptions``, ``clocks``, ``constrained`` and ``sdc``
included. The top's release bars at commit a318261 are therefore not run;
the last top release run that passed is that of commit c6f0018.
