.. ==========================================================================
.. r01_trial_synthesis.rst : trial synthesis and the choice of BEAT_DEPTH
.. ==========================================================================

==============================
Trial synthesis and BEAT_DEPTH
==============================

The tile RTL was synthesized alone at the SS corner, 943 ps, with RVT, LVT
and SLVT cells allowed, once for each legal ``BEAT_DEPTH``. The top was
synthesized with ``ring_tile`` as a black box. Counts exclude the buffers and
clock tree that layout adds.

.. table:: Tile cell count against beat-buffer depth

   ============  ======  ======
   BEAT_DEPTH    Cells   Flops
   ============  ======  ======
   2             13,187  5,383
   3             14,037  5,995
   4             15,670  6,606
   5             15,921  7,218
   ============  ======  ======

Every depth lands below the specification's estimate of 26,000 cells for a
tile. The beat buffers are clock-gated flop arrays, so each extra entry costs
flops and little logic, which is why the count grows slowly with depth.
``BEAT_DEPTH`` is set to 5, the legal depth nearest the estimate. Hop
throughput does not depend on it. The tile is not padded to reach the
estimate.

The top's own logic came to 28,846 cells with 10,734 flops and 199 clock
gates, against the estimate of 16,000 and the review's expectation of 20,000
to 24,000. The latency monitors (3,672 flops, of which 2,048 hold the
per-transaction start times) and the ordering point's 24 entries (about
13,000 cells) make up most of it. Every ASAP7 flop has an inverted output
only, so about 6,500 inverters sit behind pipeline flops.

The chain counts follow from the flop counts at 400 flops a chain: 19 per
tile and 27 for the top, 179 chains in all. The scan ports were widened to
match.

Unchecked here: timing beyond synthesis's own estimate, and the size after
port buffers (about 7,000 at the top), which brings the top near 36,000
placed cells. The limit file gives the top 32,000 cells as a ceiling; the
sign-off size check holds the synthesized netlist to 1.5 times that.
