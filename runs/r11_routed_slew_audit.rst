.. ==========================================================================
.. r11_routed_slew_audit.rst : slew on routed wires and the constraint audit
.. ==========================================================================

==============================================
Slew on routed wires and the constraint audit
==============================================

The third top layout (commit 10dcfc6) failed sign-off's electrical check on
one net of the ``test_mode`` tree, and flat timing in shift on one scan
input. This run mends both in the slew stage on the routed database and
runs the constraint audit on the final layout by itself. The tile and every
top stage up to the fast-corner hold stage are those of the third layout.

Cause of the slew miss. The net ``net55339`` has a BUFx3 driver and three
loads, two of them 117 um from the driver. The router joined the two far
loads and the driver by two parallel M7 runs, 206 um of M7 and 243 um of
wire in all::

   net55339  driver load_slew55338/Y (BUFx3_ASAP7_75t_R) at (44, 474)
             loads  g_stop[2].u_tile/test_mode (47, 474), g_stop[5].u_tile/test_mode (47, 357),
                    load_slew47744/A (44, 357)
   wire capacitance  48.6 fF (sign-off's SS extraction), 48.8 fF (the flow's final SPEF)
   slew at load_slew47744/A  162 ps (placement estimate)  396 ps (sign-off, SS)

Design repair buffers a net by its estimated wire, so repeating it with a
wider margin (10% and then 25% of the limit) did not reach this net. A probe
of the routed database showed a second fault: after ``extract_parasitics``
the session's timer read 0 fF of wire on the net, and 48.8 fF only once the
extracted SPEF was written and read back, as the final stage does. The
slew stage had therefore checked its result on pin loads alone.

Fix. The slew stage reads its extraction back, reads every slew with the
test controls switching against 90% of the 320 ps limit, and gives each
net over it a driver two sizes stronger (or a BUFx12f ahead of its loads
where the driver is not a plain buffer), with the changed cells legalized
alone and their nets routed again, until no pin is over. The delay cells
are dont_touch in the stage: on the third layout it had turned the second
delay cell of ``scan_in[159]`` from HB2xp67 into HB1xp67, which flat
timing read as -3.9 ps of hold in shift at FF.

The check was first run on the third layout's routed database, where it
named the pins that sign-off named::

   check: 3 pins over 320: g_stop[2].u_tile/test_mode 409.26  load_slew47744/A 387.73
                           g_stop[5].u_tile/test_mode 387.64

On the new layout the design repair (10% margin) left two pins over 288 ps,
mended in one round::

   slew: round 1, 2 pins over 288 ps on routed wires
   slew:   load_slew43159/A 345.6 ps
   slew:   g_stop[7].u_tile/test_mode 318.6 ps
   slew: load_slew43158 BUFx2_ASAP7_75t_R -> BUFx4f_ASAP7_75t_R for load_slew43159/A
   slew: round 2, 0 pins over 288 ps on routed wires

.. table:: Top figures before and after

   ===============================  ==================  ==================
   Figure                           Commit 10dcfc6      This run
   ===============================  ==================  ==================
   worst slew, SS (sign-off)        396 ps              261 ps
   worst slew, FF (sign-off)        335 ps              221 ps
   setup at SS (sign-off)           +49.4 ps            +49.4 ps
   hold at FF (sign-off)            +2.4 ps             +2.4 ps
   flat timing, shift hold at FF    -3.9 ps             +7.1 ps
   flat timing, setup at SS         +35.7 ps            +33.6 ps
   flat timing, func hold at FF     +3.6 ps             +7.9 ps
   hold buffers, top's area         5.77%               5.77%
   shift load drop, VDD / VSS       0.80% / 0.77%       0.80% / 0.77%
   ===============================  ==================  ==================

Sign-off of the final layout. The whole set of checks but the constraint
audit ran in one run on commit 9bdae26. Every check passed there but three,
each for a reason outside the layout: electrical failed only on its open
item, which no pin was under any more (the item was then closed); the pin
table compared under ``rebuilt`` had not been built when the run started;
and ``levels`` found no tile run in that build folder. The tile's run of
commit 3ea58d5 put there, ``levels`` and ``rebuilt`` passed in a run of
their own, and power and IR were measured again, since the first run had
counted the tiles with no power::

   PASS  slack        54 of 54 items passed      setup +49.4 ps SS, hold +2.4 ps FF (func, capture), +5.7 ps (shift)
   PASS  electrical   19 of 20 items passed      worst slew 261 ps SS, 221 ps FF (at most 320)
   PASS  drc, lvs, routing, placement, grid, macros, corners, parasitics, crossings, equiv, rtl
   PASS  power        108.64 mW, each ring_tile with the 8.311 mW of its own run
   PASS  ir           1.392% VDD, 1.292% VSS (at most 1.8)
   PASS  levels, rebuilt

The testbench of commit 0be7ffb (three more directed checks, written for
surviving mutants) then passed design, bench, coverage, gatesim and mutants
at both levels: the top's mutants rose to 27 of 30 and 20 of 20, and its
coverage to 100% of lines and branches.

Constraint audit. The audit runs one mode after another in one thread. On
the third layout's first build it sat 115 minutes in func and 98 in shift
in its census of each port's paths before and after the exceptions, and was
stopped in capture. The group clock multiplexers select on ``scan_en``, an
input, ahead of the ports' reference pins, where the timer's search from a
port is known to stall. With its other items, a whole run of the top would
take about seven hours, so the audit runs on the final layout by itself,
at two cores, beside the other runs. It took 5.2 hours: func in 82
minutes, capture in 91 and shift in 88. It passed sdc, exceptions and
constrained, and failed three items of clocks in every mode::

   slew/func/TT: 97.319 ps (at most 60), u_ordering_point.u_scheduler.read_age[51]$_DFFE_PP_/CLK; 750 of 12596 pins over
   port_skew/func/SS/clk_ring: 0.070625 ns (at most 0.04715), g_stop[3].g_scan_stage.scan_stage[10]/CLK at 0.7964, mean 0.7257; 75 of 214 over
   port_skew/shift/SS/clk_shift0: 0.57881 ns (at most 0.25), u_shift_phase.shift_phase/CLK at 0.1052, mean 0.684; 1 of 161 over

The tree builder aims at 70 ps of clock slew at SS with a skew bound of
100 ps over the column, which neither limit allows. The trees are to be
built again from the tree stage with these limits; this layout is not
signed off.

Not rerun here. The ECO and hold stages of both levels take their first
slack reading after an extraction that the timer does not see, and that
reading decides whether the routed repair runs; the router's log notes
that timing sees an extraction only once its SPEF is read back. A probe
ran the top's hold stage again with the SPEF read back after each
extraction::

   hold: -71.1 ps at the fast corner before repair     (stage as committed)
   hold: -5.8 ps at the fast corner before repair      (SPEF read back)
   101 endpoints repaired, 2,052 hold buffers, 238 tile inputs padded, hold +8.0 ps in both

The repair itself extracts again and times with wires, so both runs gave
the same database. The stages' first readings stay to be mended in the
next layout of both levels.
