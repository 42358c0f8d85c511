.. ==========================================================================
.. runs.rst : table of the implementation runs
.. ==========================================================================

==========
Run table
==========

Each row is one run that decided something; its record is in this folder.
Slacks are at SS for setup and at FF for hold, in ps; overflow is global
routing's; area is standard-cell area.

.. table:: Runs

   ========================================  =====  =============  ======  ========  =====  ========  ===  ==========
   Record                                    Level  Stage reached  WNS     TNS       Hold   Overflow  DRC  Area (um2)
   ========================================  =====  =============  ======  ========  =====  ========  ===  ==========
   Trial synthesis and BEAT_DEPTH            tile   synthesis      met     0         n/a    n/a       n/a  3,037
   Trial synthesis and BEAT_DEPTH            top    synthesis      met     0         n/a    n/a       n/a  4,961
   First placement of the top                top    placement      -1,173  -208,000  n/a    0         n/a  n/a
   Routed tile and its first whole sign-off  tile   sign-off       +55.8   0         +5.6   0         0    4,029
   The top routed to GDS                     top    GDS            -505.6  -67,925   +0.1   54        0    n/a
   Tile signed off after the last RTL fixes  tile   sign-off       +39.1   0         +3.8   0         0    4,083
   Top closed to its first whole sign-off    top    sign-off       +52.1   0         -22.3  93        0    69,077
   Second top layout and sign-off            top    sign-off       +25.6   0         -5.6   80        n/a  69,376
   Tile at the 54% outline, signed off       tile   sign-off       +51.2   0         +7.5   0         0    4,103
   Third top layout and sign-off             top    sign-off       +48.0   0         +2.4   31        0    74,156
   Slew on routed wires and the audit        top    sign-off       +49.4   0         +2.4   31        0    74,156
   Rebuilt clock trees to sign-off           top    sign-off       +37.6   0         +4.4   59        0    74,333
   Port registers off the clock gate         top    sign-off       +46.6   0         +3.4   53        0    74,408
   Sign-off from a clean checkout            tile   sign-off       +51.2   0         +7.5   0         0    4,103
   Sign-off from a clean checkout            top    sign-off       +46.6   0         +3.4   53        0    74,408
   RTL repair, both levels signed off        tile   sign-off       +43.3   0         +6.8   0         0    4,169
   RTL repair, both levels signed off        top    sign-off       +31.4   0         +4.0   55        0    9,875
   One port reference for both timings       tile   sign-off       +43.3   0         +6.8   0         0    4,169
   One port reference for both timings       top    sign-off       +20.3   0         +2.3   64        0    10,024
   Regions lifted for the clock trees        tile   sign-off       +43.3   0         +6.8   0         0    4,169
   Regions lifted for the clock trees        top    sign-off       +8.3    0         +13.4  63        0    9,620
   Regions lifted for the clock trees        top    sign-off       +9.5    0         +13.4  63        0    9,620
   One sign-off run and the release bars     tile   sign-off       +43.3   0         +6.8   0         0    4,169
   One sign-off run and the release bars     top    sign-off       +9.5    0         +13.4  63        0    9,620
   A ring reset with SNPs waiting            tile   sign-off       +43.3   0         +6.8   0         0    4,169
   A ring reset with SNPs waiting            top    sign-off       +9.5    0         +13.4  63        0    9,620
   The ring reset's held SNPs at every seed  tile   sign-off       +43.3   0         +6.8   0         0    4,169
   The ring reset's held SNPs at every seed  top    sign-off       +9.5    0         +13.4  63        0    9,620
   ========================================  =====  =============  ======  ========  =====  ========  ===  ==========
