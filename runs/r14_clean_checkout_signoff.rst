.. ==========================================================================
.. r14_clean_checkout_signoff.rst : both levels rebuilt and signed off
.. ==========================================================================

================================
Sign-off from a clean checkout
================================

``make signoff`` ran on a fresh clone of commit eb7c828, with an empty build
folder. It synthesized and laid out the tile, ran the tile's whole sign-off,
laid out the top on the tile's new views, ran the top's whole sign-off, and
then the project's own checks with their negative runs. Commit eb7c828
differs from the signed-off layouts' commits only in the Makefile, which now
gives the sign-off command 8 cores (``-j 8``), as the recorded runs had.

The run took 200.7 minutes on 8 threads, most of it the top's sign-off
(170 minutes, of which the constraint audit took about two hours)::

   === layout-tile: PASS in 89 s
   === signoff-tile: PASS in 736 s
   === layout-top: PASS in 755 s
   === signoff-top: PASS in 10217 s
   ...
   === negative: PASS in 94 s
   12 passed, 0 failed

   SIGNOFF PASS ring_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS ring_top: 30 passed; not applicable: lock, frozen, antenna, faults

Both final DEF files are byte for byte those of the builds that were
signed off before (ring_tile of commit b89c44e, ring_top of commit
78cc0ec), so the layouts repeat exactly with the thread counts pinned.

The figures below are those of this run next to the runs that signed off
each level before.

.. table:: Figures of the clean build against the earlier sign-off runs

   ============================  ====================  ====================
   Figure                        Earlier runs          Clean build
   ============================  ====================  ====================
   tile setup at SS              +51.2 ps              +51.2 ps
   tile hold at FF               +7.5 ps               +7.5 ps
   tile outline                  8,025 um2, 54.2%      8,025 um2, 54.2%
   top setup at SS               +46.6 ps              +46.6 ps
   top hold at FF, at SS         +3.4 ps, +26.1 ps     +3.4 ps, +26.1 ps
   top clock slew at TT          45.8 ps               45.8 ps
   top static drop, VDD          1.7007%               1.7007%
   top power, workload           110.0 mW              110.0 mW
   top placed cells              75,558                75,558
   top mutants, control          27 of 30, 20 of 20    27 of 30, 20 of 20
   flat timing, setup and hold   +21.1 ps, +8.0 ps     +21.1 ps, +8.0 ps
   hold buffers of the top       6.36%                 6.36%
   IR budget, VDD and VSS        2.76%, 2.41%          2.76%, 2.41%
   ============================  ====================  ====================

The project's own checks, from the run's logs::

   flat timing    PASS  func/capture slow setup 21.1 ps; fast hold 8.0 ps; 0 unconstrained
   cell mix       PASS  hold buffer area 6.36% (under 8%), SLVT 0.00%
   ir budget      PASS  VDD 2.7646%, VSS 2.4107% within 3%
   scan shift     PASS  186 chains in 4 groups; shift_phase toggled 2251 times in 2251 shift cycles
   floorplan top  PASS  longest chain 375 flops (limit 400)
   constraints    PASS  0 unmatched, 0 unexplained, 0 unclocked in every mode
   reset X        PASS  control outputs known in 402 ring and 38 register cycles after reset

Not run or not applicable here. The clone has no locked limits beside it,
so the sign-off command's lock comparison was not applicable in this run;
``signoff lock`` in the working copy at the same commit compared the two
locked limit files and passed. The release bars were then run at the
tile alone, in the working copy at commit 68ed80f (``signoff run
signoff/ring_tile.toml -j 8 --release``, 12 minutes), and passed with the
lock compared::

   SIGNOFF PASS ring_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

At the top, the release bars ran in the working copy at commit 91c5c9c
(``signoff run signoff/ring_top.toml -j 8 --release``, 213 minutes)
on the same layout, and passed with the lock compared::

   SIGNOFF PASS ring_top: 31 passed; not applicable: frozen, antenna, faults

Both levels therefore pass the release bars on the layouts that ``make
signoff`` rebuilds, and commit 91c5c9c is tagged as release ring-1.0. The
known weaknesses of the top (README) are unchanged, since the layout is the
same.
