.. ==========================================================================
.. integration.rst : placing ring_top in the chip
.. ==========================================================================

==============================================
Coherent ring interconnect: integration notes
==============================================

``ring_top`` is a hard block that contains eight instances of the hardened
partition ``ring_tile`` in a column and the spine that joins them. The
hardened agents abut its west edge, the chip's bumps feed its M8 and M9
supply mesh, and the tester reaches its clock, test and scan ports on the
north and south edges. Layout figures of the block and the tile come from
the run record RTL repair, both levels signed off, unless a table names
another run.

1 Outline
=========

The block is placed unmirrored (R0), with its origin at the south-west
corner of the die. Its outline and layers are those of this table.

.. table:: Outline and layers of ``ring_top``

   ======================  =======================================================
   Item                    Value
   ======================  =======================================================
   die                     120.096 by 1006.656 um, origin (0, 0) at the south-west
   core margin             1.08 um
   signal layers           M2 to M7
   supply layers           M8 and M9, supply pins on M9
   tile                    71.28 by 112.32 um, R0, routed up to M6
   tile column             x = 46.656 um, pitch 117.504 um, channels 5.184 um
   spine                   from the core edge to the tile column, 45.6 um wide
   north block             ordering point, register-ring master, reset
                           synchronizers, shift clock generator and shift phase
                           flag, across the die north of the tile column
   ======================  =======================================================

The tiles stand in the rows of this table, with the agent pins of each
stop on the west edge beside its tile. Positions are in um, pin spans
between pin centres.

.. table:: Tile rows and agent pin spans, north to south

   ===  ====  =====  ===================  ================  ================
   Row  Stop  Group  Tile origin          Agent inputs, y   Agent outputs, y
   ===  ====  =====  ===================  ================  ================
   0    0     0      (46.656, 832.704)    914.64 to 941.01  836.12 to 861.58
   1    7     0      (46.656, 715.200)    797.14 to 823.50  718.62 to 744.08
   2    1     1      (46.656, 597.696)    679.63 to 706.00  601.12 to 626.58
   3    6     1      (46.656, 480.192)    562.13 to 588.50  483.61 to 509.07
   4    2     2      (46.656, 362.688)    444.62 to 470.99  366.11 to 391.57
   5    5     2      (46.656, 245.184)    327.12 to 353.49  248.60 to 274.06
   6    3     3      (46.656, 127.680)    209.62 to 235.98  131.10 to 156.56
   7    4     3      (46.656, 10.176)     92.11 to 118.48   13.60 to 39.06
   ===  ====  =====  ===================  ================  ================

2 West edge
===========

Each agent abuts the west edge beside its tile. Every agent port of the
block stands at x = 0, level with the tile pin that it feeds and on the same
layer and track, so that its wire crosses the spine straight through its
port buffer to the tile. The agent's pin order is therefore the tile's agent
pin order, and it is the same for every stop because every tile is placed
R0. The pins are 0.3 um long, 24 nm wide on M4 and 32 nm wide on M6. On
about half of the ports the hold repair has added one or more delay cells in
series with the port buffer.

The 827 agent pins of a stop form the two bands of this table, whose
heights are given from the tile's origin to the pin centres. Between them the tile's ring pins
face the spine, and the west edge of the block has no pins there.

.. table:: Agent pin bands of one stop, north to south

   =============  ====  ===================  ===============================================
   Band           Pins  Height (um)          Order, north to south
   =============  ====  ===================  ===============================================
   agent inputs   421   81.936 to 108.304    ``agent_req_valid``, ``agent_req_data[95:0]``,
                                             ``agent_snp_credit``, ``agent_rsp_valid``,
                                             ``agent_rsp_data[15:0]``, ``agent_wdat_valid``,
                                             ``agent_wdat_header[15:0]``,
                                             ``agent_wdat_data[287:0]``, ``agent_rdat_credit``
   agent outputs  406   3.420 to 28.880      ``agent_req_credit``, ``agent_snp_valid``,
                                             ``agent_snp_data[95:0]``, ``agent_rsp_credit``,
                                             ``agent_wdat_credit``, ``agent_rdat_valid``,
                                             ``agent_rdat_header[15:0]``,
                                             ``agent_rdat_data[287:0]``, ``agent_link_up``
   =============  ====  ===================  ===============================================

Bit ``b`` of a field of width ``W`` at the tile is bit ``s*W + b`` of the
block's port for stop ``s`` (Interface datasheet, section 2). Within a band
the pins alternate between M4 and M6, with a few neighbours on the same layer,
at a mean pitch of 63 nm along the edge. On M4 neighbouring pins stand 48,
96 or 144 nm apart (one to three tracks of 48 nm), and on M6 64 or 128 nm
apart (one or two tracks of 64 nm), apart from two gaps of about 1 um in
each band. Of the 6,616 agent pins of the block, 3,496 are on M4 and 3,120
on M6. The pin lists ``doc/pins/ring_top_pins.txt`` (the block's
ports) and ``doc/pins/ring_tile_pins.txt`` (the tile's pins) give the order
of every pin.

The other ports stand on the north and south edges, on M5 and M7 in turn,
over the spans of this table.

.. table:: North and south edge pins

   =====  ==============  ========================================================
   Edge   Span, x (um)    Ports
   =====  ==============  ========================================================
   north  2.0 to 43.0     ``scan_in`` and ``scan_out`` of groups 0 and 1, 110
                          chains
   north  48.0 to 108.0   clocks, resets, ``test_mode``, ``scan_en``,
                          ``shift_phase`` and the register host port
   south  2.0 to 43.0     ``scan_in`` and ``scan_out`` of groups 2 and 3, 76
                          chains
   =====  ==============  ========================================================

3 Supply and bumps
==================

The block takes its supply from the chip's bumps through its own mesh on
M8 and M9, which no signal of the block uses. The chip's grid joins the M9
straps, which are the block's supply pins. The mesh is that of this table.

.. table:: Supply straps joined by the chip grid

   =====  ==========  =====  ==================  ==================  =====================
   Layer  Direction   Width  VSS centres (um)    VDD centres (um)    Extent (um)
   =====  ==========  =====  ==================  ==================  =====================
   M9     vertical    1.6    x = 2.08 + 8k       x = 6.08 + 8k       y = 1.071 to 1007.649
   M8     horizontal  1.6    y = 2.08 + 8k       y = 6.08 + 8k       x = 1.28 to 114.88 (VSS),
                                                                       5.28 to 113.688 (VDD)
   =====  ==========  =====  ==================  ==================  =====================

Under the mesh, M7 pairs carry the supply down. Four pairs stand over the
spine, 11.25 um apart with the last at its east edge, and a pair every
5.4 um over the tile column joins the M6 supply pins of each tile. In the
spine, M5 straps every 5.4 um and M6 straps every 10.8 um join M7 to the
cell rails (Floorplan and supply, section 7).

The bumps stand on a 50 um grid with pads of 16 um, VDD and VSS
alternating in both directions. Each net has an M9 strap every 8 um, so a
pad covers two straps of its net wherever the chip's grid falls, and the
block needs only the 50 um pitch and the alternation. The sign-off bump map
(``signoff/ring_top.bumps.toml``) holds 60 bumps, three columns at x =
10.048, 60.048 and 110.048 um and 20 rows from y = 29.384 um, with VDD at
the south-west bump. It feeds each bump at three points on each of the two
straps under its pad.

The map is generated from the floorplan of the third layout, and its grid is
centred on the die. Every bump lies over two straps of its net. The chip's
own bump positions replace it in a chip-level analysis.

4 Clocks and resets
===================

The clock, reset and test ports are those of this table (Interface
datasheet, section 2, and Clocks, resets and test modes).

.. table:: Clock, reset and test ports

   ===============  ===  ===========================  ===============================================
   Port             Dir  Timing                       Use
   ===============  ===  ===========================  ===============================================
   ``clk_ring``     in   1.06 GHz, 0.943 ns           ring domain in ``func`` and ``capture``
   ``clk_reg``      in   100 MHz, asynchronous        register domain and register host port
   ``clk_test``     in   800 MHz, 1.25 ns             shift clock generator, parked low outside
                                                      shift bursts
   ``rst_ring_n``   in   asynchronous, active low     ring domain, low for at least four cycles of
                                                      ``clk_ring`` with the clock running
   ``rst_reg_n``    in   asynchronous, active low     register domain, low for at least four cycles
                                                      of ``clk_reg`` with the clock running
   ``test_mode``    in   static                       1 in ``capture`` and ``shift``
   ``scan_en``      in   static                       1 in ``shift``
   ``shift_phase``  out  ``clk_shift0``               marks group 0's shift pulse (section 8)
   ===============  ===  ===========================  ===============================================

Each reset is synchronized in the block on its own clock. In test mode the
synchronizers are bypassed and the ports drive the resets directly, so the
tester changes them only while every clock is parked. The agent ports are
synchronous to ``clk_ring``, and their budgets count from the mean arrival
of ``clk_ring`` at the block's registers. The chip's clock tree must
therefore deliver the agents' clock in step with the block's own insertion
delay, which the timing views give.

5 Port budgets
==============

The block assumes the port budgets of this table (Timing constraints,
section 4). Each is the share of the period spent outside the block, for
input and output delay alike, with a minimum delay of zero.

.. table:: Port budgets outside the block

   ===============  ==============  ==========================  ================
   Ports            Modes           Clock                       Outside share
   ===============  ==============  ==========================  ================
   ``agent_*``      func, capture   ``clk_ring``                40%, 377.2 ps
   ``reg_*``        func, capture   ``clk_reg``                 50%, 5,000 ps
   ``scan_*``       shift           ``clk_shift<g>`` of group   45%, 2,250 ps
   ``shift_phase``  shift           ``clk_shift0``              45%, 2,250 ps
   ``shift_phase``  func, capture   ``clk_shift0``              10%, 500 ps
   held ports       other modes     as in the constraints       10%, nominal
   ===============  ==============  ==========================  ================

An agent may therefore spend at most 377.2 ps, the abutment wire included,
from its clock to each input of the block and from each output of the block
to its own register's setup.
Inputs are modelled as driven by a ``BUFx4_ASAP7_75t_R``, and outputs as
loaded with 3 fF (5 fF on ``scan_out``). The nominal row covers ports that
the tester holds steady in that mode. ``shift_phase`` is held cleared by
``test_mode`` in ``func`` and holds its value in ``capture``, where
``clk_test`` is parked, so it also has a nominal budget there. The README's
table of results gives the flat timing of the final layout under these
budgets.

6 Views and constraints
=======================

``make handoff`` writes the views of each level into ``build/handoff/LEVEL``
(``ring_top`` and ``ring_tile``). The block's netlist instantiates the tile,
so both folders are needed. Each folder contains the views of this table.

.. table:: Hand-off views

   ============================  ================================================
   View                          Use
   ============================  ================================================
   database (odb)                ECOs in the block's own flow
   GDS                           the chip's layout merge, tiles included
   LEF                           floorplan and routing of the chip
   Liberty at SS, TT and FF      chip timing in ``func``
   netlist                       chip timing in every mode, simulation and LVS
   SPEF at each corner           with the netlist
   SDC of each mode              ``func``, ``capture`` and ``shift``
   ============================  ================================================

The Liberty models are written with the ``func`` constraints, one corner at
a time, so they hold the functional arcs only. The SDC files hold each
mode's constraints as they apply to the final database, and the tile's
folder has the same files under the name ``ring_tile``. Each mode is timed
with the views of this table.

.. table:: Views by mode

   ===========  =============  ===========  =========================  =============================
   Mode         ``test_mode``  ``scan_en``  SDC                        Views
   ===========  =============  ===========  =========================  =============================
   ``func``     0              0            ``ring_top_func.sdc``      Liberty, or netlist and SPEF
   ``capture``  1              0            ``ring_top_capture.sdc``   netlist and SPEF
   ``shift``    1              1            ``ring_top_shift.sdc``     netlist and SPEF
   ===========  =============  ===========  =========================  =============================

Setup is signed off at SS and hold at SS and FF. With the block's netlist,
each ``ring_tile`` instance takes the tile's Liberty view of the same
corner, or the tile's netlist and SPEF where paths through the tiles are to
be timed.

7 Power
=======

The block's power at the typical corner is given in this table for the two
loads of the IR budget, the testbench's saturated-ring workload with random
data and an alternating pattern shifting through every chain.

.. table:: Power and static drop at the typical corner

   ========  ================  ===========================  ==============
   Load      Level             Power (mW)                   Drop VDD, VSS
   ========  ================  ===========================  ==============
   workload  block with tiles  105.7, of which 66.7 in the   1.25%, 1.36%
                               tiles
   workload  one tile          8.34                         0.451%, 0.461%
   shift     block with tiles  88.3, of which 61.3 in the    0.73%, 0.61%
                               tiles
   shift     one tile          7.66                         0.258%, 0.263%
   ========  ================  ===========================  ==============

The figures are those of the run record One sign-off run and the release
bars (commit c6f0018). The shift figures come from the project's shift
load check (Project checks, sections 6 and 9), in which
each tile of the block draws the tile's measured shift power. At 1.25 times
the workload, the heavier load, tile and block together drop 2.13% on VDD
and 2.28% on VSS, within the 3% of the specification (Floorplan and supply,
section 9), and the block alone stays within its 1.8% share.

8 Test modes and shift
======================

Changes of mode follow the sequence of this table, with every clock parked
low between the steps (Clocks, resets and test modes, section 3).

.. table:: Mode change sequence

   ====  ====================================================================
   Step  Action
   ====  ====================================================================
   1     park ``clk_ring``, ``clk_reg`` and ``clk_test`` low
   2     raise ``test_mode``, which releases the shift clock counter and
         the shift phase flag
   3     raise ``scan_en``
   4     give ``clk_test`` in whole multiples of four pulses, then park it
   5     lower ``scan_en``
   6     give the capture pulses on ``clk_ring`` and ``clk_reg``, then park
         them
   7     repeat from step 3, or lower ``test_mode``, start the functional
         clocks and reset both domains before any transfer
   ====  ====================================================================

The shift clock counter is cleared while ``test_mode`` is low, and it leaves
the clear with ``clk_test`` parked. The first ``clk_test`` pulse after
``test_mode`` rises, and the first of every burst, therefore goes to group
0. Group ``g`` receives pulses 4k + g + 1, counted from 1, so every group
shifts at 200 MHz and the groups follow each other 1.25 ns apart. The tester
changes the scan inputs of a group, and samples its scan outputs, just after
that group's pulse. The groups are those of this table.

.. table:: Scan groups

   =====  =====  ===================================  ======
   Group  Stops  Chains                               Edge
   =====  =====  ===================================  ======
   0      0, 7   0 to 18, 133 to 151, top 152 to 185  north
   1      1, 6   19 to 37, 114 to 132                 north
   2      2, 5   38 to 56, 95 to 113                  south
   3      3, 4   57 to 75, 76 to 94                   south
   =====  =====  ===================================  ======

``shift_phase`` is driven by a flop on ``clk_shift0``, group 0's gated
shift clock. The flop is cleared asynchronously while ``test_mode`` is low.
In test mode it toggles on each group 0 pulse of ``clk_test`` and holds
through the pulses of the other three groups. It is not on a scan chain.

It gives the tester the shift phase at the boundary, so that the scan data
of each group can be aligned to its pulse without counting from the rise of
``test_mode``.

9 Open items
============

Both levels are signed off: one ``make signoff`` run on a clean checkout
of commit c6f0018 gave SIGNOFF PASS at the tile and the block and passed
the project's own checks, flat timing included, so integration that times
the block flat with the tiles' netlists sees setup and hold met in every
mode. The release bars of both levels passed on the same layouts. The
README lists what stays open and the known weaknesses.
