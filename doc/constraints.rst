.. ==========================================================================
.. constraints.rst : clocks, modes and port budgets of both levels
.. ==========================================================================

==============================================
Coherent ring interconnect: timing constraints
==============================================

1 Clocks
========

Both levels are constrained in three modes, each with its own SDC, in ps
and fF. The top is timed with the tiles as macros through their Liberty
views, so its constraints name only its own ports and cells and the tiles'
pins. The clocks are those of this table.

.. table:: Clocks

   ==================  =============================  ===========  ================
   Clock               Source                         Period (ps)  Modes
   ==================  =============================  ===========  ================
   ``clk_ring``        port ``clk_ring``              943          func, capture
   ``clk_reg``         port ``clk_reg``               10,000       func, capture
   ``clk_test``        top port ``clk_test``          1,250        all (top)
   ``clk_shift<g>``    top shift gate g output        5,000        all (top)
   ``clk_shift``       tile ports ``clk_ring`` and    5,000        shift (tile)
                       ``clk_reg``
   ==================  =============================  ===========  ================

``clk_ring`` and ``clk_reg`` are asynchronous to each other. The shift
clock generator is described in Coherent ring interconnect: clocks, resets
and test modes, section 2. Shift clock ``clk_shift<g>`` is a generated clock
on the output pin of the clock gate cell in ``u_shift_gate<g>``, with
``clk_test`` as its source, rising at edge 2g+1 of ``clk_test``, falling at
edge 2g+2 and rising again at edge 2g+9. The four shift clocks therefore
rise 0, 1,250, 2,500 and 3,750 ps after the first, and all are timed as one
family with ``clk_test``. In shift mode a tile receives its group's shift
clock on both clock ports, so its SDC defines one clock, ``clk_shift``, on
the two ports.

Every clock has an uncertainty of 30 ps for setup and 10 ps for hold. Cell
and net delays are derated by 5% early and late in every mode.

2 Modes
=======

The modes are set by case analysis on the test controls, as this table
shows.

.. table:: Case analysis by mode

   =========  =============  ===========  ==============================================
   Mode       ``test_mode``  ``scan_en``  Effect
   =========  =============  ===========  ==============================================
   func       0              0            functional clocks, reset synchronizers in use
   capture    1              0            functional clocks, resets bypass the
                                          synchronizers
   shift      1              1            shift clocks through the group clock muxes,
                                          scan inputs selected
   =========  =============  ===========  ==============================================

In shift mode the top also holds ``clk_ring`` and ``clk_reg`` at 0, because
the tester parks them while the group clock muxes pass the shift clocks.

3 Drivers and loads
===================

Every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_R``. The loads
are those of this table.

.. table:: Output loads

   =======  ==========================  =========  ==========================================
   Level    Ports                       Load (fF)  Reason
   =======  ==========================  =========  ==========================================
   top      ``scan_out``                5          tester scan pins
   top      other outputs               3          agent or host input beside the edge
   tile     all outputs                 20         up to 100 um of spine wire and a buffer
   =======  ==========================  =========  ==========================================

Port delays count from the mean clock arrival at each level's own
registers. Before the clock tree is built they count from the ideal clock
edge. Shift clocks 1 to 3 clock no register of the top itself, only tiles,
so at the top the ports of groups 1 to 3 count from the ideal edge in shift
mode even after the tree is built.

4 Top port budgets
==================

The top's port budgets are those of this table. Each is the share of the
period that lies outside the block, for input and output delay alike, with
a minimum delay of zero.

.. table:: Top port budgets

   ==================  ==============  ==================  =====================
   Ports               Modes           Clock               Outside share
   ==================  ==============  ==================  =====================
   ``agent_*``         func, capture   ``clk_ring``        40%, 377.2 ps
   ``reg_*``           func, capture   ``clk_reg``         50%, 5,000 ps
   ``scan_*``          shift           ``clk_shift<g>``    45%, 2,250 ps
   ``shift_phase``     shift           ``clk_shift0``      45%, 2,250 ps
   ``scan_*``          func, capture   ``clk_ring``        10%, 94.3 ps
   ``agent_*``         shift           ``clk_shift<g>``    10%, 500 ps
   ``reg_*``           shift           ``clk_shift0``      10%, 500 ps
   ``shift_phase``     func, capture   ``clk_shift0``      10%, 500 ps
   ==================  ==============  ==================  =====================

The first three rows are the requirements, and ``shift_phase`` is read in
shift like a scan output of group 0. The other rows cover ports that the
tester holds steady in that mode, and ``shift_phase``, which cannot change
outside shift. They get a nominal 10% so that no path
is left unconstrained, which leaves most of the period to the spine. Scan
chains 19s to 19s+18 belong to tile s and are timed against the shift clock
of its group. Chains 152 to 185 are the top's own and belong to group 0. In shift mode the agent ports of stop s are timed
against the shift clock of its group, and the register host port against
``clk_shift0``, which clocks the top's own registers. An agent input of
group 3 also reaches a latency monitor on ``clk_shift0`` 1,250 ps later,
which the 10% share leaves room for.

The groups follow from the row order of the floorplan, as this table
shows.

.. table:: Shift groups

   =====  =====  =======  ==================
   Group  Rows   Stops    First rising edge
   =====  =====  =======  ==================
   0      0, 1   0, 7     0 ps
   1      2, 3   1, 6     1,250 ps
   2      4, 5   2, 5     2,500 ps
   3      6, 7   3, 4     3,750 ps
   =====  =====  =======  ==================

5 Tile port budgets
===================

5.1 Method
----------

A tile budget is the share of the period that the tile leaves to the top.
It is derived from the top's budget and from the spine's wires and cells
between the top's port, or the spine's own flop, and the tile's pin. The
estimates below use the slow corner (SS, 0.63 V, 100 C) of the RVT library
and the platform's signal wire of 32.3 ohm and 0.173 fF per um, with an
Elmore delay of half the wire's RC, and add the 5% derate. The elements are
those of this table.

.. table:: Delay elements at the slow corner, before derate

   =========================================  ==========
   Element                                    Delay (ps)
   =========================================  ==========
   flop clock to output (DFFHQNx1)            65
   flop setup                                 28
   ``BUFx4`` into 3 fF                        48
   ``BUFx4`` into 100 um of wire, 18 fF       71
   ``BUFx4`` into 150 um of wire, 27 fF       83
   100 um of wire                             28
   110 um of wire                             34
   150 um of wire                             63
   =========================================  ==========

The figures are first estimates. Extracted parasitics of the first top
layout replace them.

5.2 Agent ports
---------------

An agent input leaves the agent with 40% of the period spent outside the
block. The top then spends its port buffer, driving the wire across the
spine, and the wire itself, at most 100 um. An agent output crosses the
wire, which the tile's own buffer drives, and the top's port buffer into
the 3 fF load. The top's share is added to the 40% as this table shows.

.. table:: Agent port budget at the tile

   ===========================================  =========  ==========
   Item                                         Input      Output
   ===========================================  =========  ==========
   outside the block (40%)                      377.2 ps   377.2 ps
   top port buffer                              71 ps      48 ps
   spine wire, 100 um                           28 ps      28 ps
   derate, 5%                                   5 ps       4 ps
   total outside the tile                       481 ps     457 ps
   tile budget, outside share (55%)             518.7 ps   518.7 ps
   margin for the top                           37 ps      61 ps
   left to the tile, less 30 ps uncertainty     394 ps     394 ps
   ===========================================  =========  ==========

The tile registers every agent port at its pins, so 394 ps leaves it ample
room for an input buffer and the setup time, or for the clock to output
and a buffer into 20 fF (146 ps).

5.3 Ring and ordering-point ports
---------------------------------

The ring ports run between a tile's output or input stage and the segment
stage in the spine, which stands midway along a segment of at most two rows
(218 um). The wire from the tile's pin to the stage is therefore at most
about 150 um, 110 um along the spine and up to 45 um across it. The
``op_*`` ports end at the first stage of their pipeline in the spine beside
the tile, and are no longer. This table gives the spine's part.

.. table:: Spine part of a ring path

   ===========================================  =========  ==========
   Item                                         Input      Output
   ===========================================  =========  ==========
   segment stage clock to output                65 ps
   stage buffer into 150 um                     83 ps
   wire, 150 um                                 63 ps      63 ps
   segment stage setup                                     28 ps
   derate, 5%                                   11 ps      5 ps
   total outside the tile                       222 ps     96 ps
   share of 943 ps                              23.5%      10.1%
   ===========================================  =========  ==========

The ring and ``op_*`` ports take the same 55% as the agent ports. The spine
then has about 300 ps to spare on an input and 420 ps on an output, room
for a repeater or a longer route, and the tile keeps the same 394 ps.

5.4 Register ring
-----------------

A register-ring flit passes from the master or the previous tile to the
next tile through the spine, about 260 um with two repeaters, some 360 ps.
That is under 4% of the 10 ns register clock. The register-ring ports take
the same 55%.

5.5 Resets
----------

The tile's resets are synchronous. Each comes from the last stage of a
reset pipeline in the top, placed beside the tile, and fans out inside the
tile to every flop of its domain. That fan-out, most of the tile's 6,600
flops for the ring domain, needs more of the period than the tile's other inputs, so the
resets take a smaller outside share, as this table shows.

.. table:: Reset port budget at the tile

   ===========================================  ==========
   Item                                         Delay
   ===========================================  ==========
   pipeline stage clock to output               65 ps
   buffer into 100 um                           71 ps
   wire, 100 um                                 28 ps
   derate, 5%                                   8 ps
   total outside the tile                       172 ps
   tile budget, outside share (25%)             235.8 ps
   margin for the top                           64 ps
   left to the tile, less 30 ps uncertainty     677 ps
   ===========================================  ==========

5.6 Scan ports
--------------

A scan input runs from the top's port on the north or south edge to its
tile, at most about 450 um, in four buffered sections of about 110 um. A
scan output runs back the same way, its first section driven by the tile.
In shift mode the top's share is added to its 45% of the 5,000 ps shift
period, as this table shows.

.. table:: Scan port budget at the tile in shift mode

   ===========================================  =========  ==========
   Item                                         Input      Output
   ===========================================  =========  ==========
   outside the block (45%)                      2,250 ps   2,250 ps
   buffers and wire, four sections              424 ps
   wire and buffers, three sections                        318 ps
   first section wire                                      34 ps
   top port buffer into 5 fF                               52 ps
   derate, 5%                                   21 ps      20 ps
   total outside the tile                       2,695 ps   2,674 ps
   tile budget, outside share (60%)             3,000 ps   3,000 ps
   margin for the top                           305 ps     326 ps
   ===========================================  =========  ==========

In the functional modes the same wires must be crossed within one ring
period, after the top's nominal 10%. The tile then keeps a smaller share
than at its other ports, which its scan paths can afford, because each runs
from the pin straight to the first flop of a chain or from the last flop to
the pin. This table gives the figures.

.. table:: Scan port budget at the tile in the functional modes

   ===========================================  =========  ==========
   Item                                         Input      Output
   ===========================================  =========  ==========
   outside the block (10%)                      94.3 ps    94.3 ps
   spine sections and top port buffer, derated  445 ps     424 ps
   total outside the tile                       539 ps     518 ps
   tile budget, outside share (65%)             613 ps     613 ps
   margin for the top                           74 ps      95 ps
   left to the tile, less 30 ps uncertainty     300 ps     300 ps
   ===========================================  =========  ==========

In shift mode the tile's other signal ports are timed against
``clk_shift`` with the same 55% as in the functional modes. They carry no
data in shift, and about 2,200 ps is left to the tile for them.

5.7 Summary
-----------

The tile's budgets are those of this table. They are the tile's limits in
its sign-off configuration, where they are not locked.

.. table:: Tile port budgets

   ===========================================  ==============  ===========  =============
   Ports                                        Modes           Clock        Outside share
   ===========================================  ==============  ===========  =============
   ``agent_*``, ``ring_*``, ``op_*``            func, capture   clk_ring     55%
   ``scan_*``                                   func, capture   clk_ring     65%
   ``regring_*``                                func, capture   clk_reg      55%
   ``rst_ring_n``                               func, capture   clk_ring     25%
   ``rst_reg_n``                                func, capture   clk_reg      25%
   ``scan_*``                                   shift           clk_shift    60%
   every other signal port                      shift           clk_shift    55%
   ``stop_id``                                  all             none         bounded, 943 ps
   ===========================================  ==============  ===========  =============

The margins assume that the top's clock tree reaches the tiles' registers
within 30 ps of the mean arrival at its own registers. Each level is judged
alone against its own budgets, so a flat timing run across both levels is
what confirms that the budgets meet.

6 Exceptions
============

Every exception in the SDCs has its reason written beside it. There is no
multicycle path and no false path within one clock. The exceptions are
those of this table.

.. table:: Timing exceptions

   =====================================  =======  ==============  ===============================================
   Exception                              Level    Modes           Reason
   =====================================  =======  ==============  ===============================================
   max delay 943 ps, no hold, from        tile     all             tied to the stop number at the top, never
   ``stop_id``                                                     changes while the clocks run
   max delay 943 ps, no hold, between     tile     func, capture   register-ring node handshake through
   ``clk_reg`` and ``clk_ring``                                    two-flop synchronizers with held data
   max delay 943 ps, no hold, from        top      all             asynchronous reset ports into their
   ``rst_ring_n`` and ``rst_reg_n``                                synchronizers, or the bypass in test mode
   max delay 943 ps, no hold, between     top      func, capture   register master and top registers
   ``clk_reg`` and ``clk_ring``                                    handshake through two-flop synchronizers
   case analysis on ``test_mode``,        both     all             selects the mode
   ``scan_en``
   case analysis 0 on ``clk_ring``,       top      shift           functional clocks parked by the tester
   ``clk_reg``
   false path between ``clk_shift<g>``    top      shift           every chain stays within its group, and in
   and ``clk_shift<h>``, g and h of                                shift every scan flop takes its scan input, so
   0 to 3 and different                                            no path between groups carries used data
   =====================================  =======  ==============  ===============================================

The maximum delays ignore clock latency and are one ring period, so a value
that crosses is seen at most one ring cycle later than an ideal wire would
give. The clock gate outputs that carry the shift clocks are named by
instance, ``u_shift_gate<g>.u_icg/GCLK``, as they appear in the flat
netlist.

7 Clock-domain crossings
========================

The crossings are listed in each level's sign-off configuration by scheme,
which the structural check holds to. They are those of this table.

.. table:: Clock-domain crossings

   =====  ==================================================  ============  ==============
   Level  Source                                              Scheme        Modes
   =====  ==================================================  ============  ==============
   tile   register-ring node request                          synchronizer  func, capture
   tile   register-ring node acknowledge, ``agent_link_up``   synchronizer  func, capture
   tile   held packet fields, into the ring domain            qualified     func, capture
   tile   held answer and read data, into the register        qualified     func, capture
          domain
   tile   ``stop_id``                                         static        all
   top    register master request to the top registers        synchronizer  func, capture
   top    top registers acknowledge and ring status           synchronizer  func, capture
   top    held access fields and read data                    qualified     func, capture
   top    ``rst_ring_n``, ``rst_reg_n``                       reset         func
   top    ``rst_ring_n``, ``rst_reg_n``, synchronizers        other         capture, shift
          bypassed
   =====  ==================================================  ============  ==============

In shift mode both clock domains of a tile, and of the top's register
master, run on one shift clock, so the handshakes are timed as ordinary
paths there. In capture and shift the tester changes the resets only while
every clock is parked, which is why the bypass needs no synchronizer.
