.. ==========================================================================
.. r13_port_registers_off_the_gate.rst : the top's port balance fixed, and
.. its first whole sign-off run with every check passing
.. ==========================================================================

====================================
Port registers off the clock gate
====================================

The constraint audit of the top's layout of commit 396283c failed one class
of the sign-off command's clocks check, the ring clock's port skew at SS and
TT in func and capture (run record Rebuilt clock trees to sign-off)::

   port_skew/func/SS/clk_ring: 0.061021 ns (at most 0.04715), u_top_registers.access_data[27]/CLK
                               at 0.6527, mean 0.7137; 6 of 214 port registers over
   port_skew/func/TT/clk_ring: 0.048106 ns, same register; 3 of 214 over

Diagnosis. A probe of that layout's tree-stage database listed every clock
gate with the register clock pins on its output. Each gate drove one load,
the root buffer of its own subtree, except the access gate
``u_top_registers.u_access_gate.u_icg`` (ICGx1), which drove that buffer
and six access registers 56 um apart, at 268 ps of slew at SS on estimated
wires. The tree stage's log showed how they got there: the port balance
after the tree found 42 of the ring clock's port registers late in its
first round and moved each up the tree to the input net of the buffer that
drove it, by up to two levels; for these six, the second level was the
gate's own output. On the routed database the slew stage then read 220.7 ps
at their clock pins and made the gate ICGx3 and then ICGx5. A probe that
swapped the gate on the tree-stage database read their arrival 69 ps
earlier at SS for that change on estimated wires, near the audit's 61.0 ps.
A first fix that put a clock buffer ahead of any registers on a gate's
output right after the tree found none there: the tree builder had not put
them on the gate, the balance had. Sizing
the gate ahead of the balance would not have served: an ICGx5 still
slewed 72 ps there on estimated wires, over the tree's 55 ps.

Fix (commit 78cc0ec). The port balance moves a register's clock pin only
onto a net that a plain buffer drives, never onto a clock gate's or a
multiplexer's output. The rest of the flow is as it was, and the top was
built again from the tree stage on the same placement and tile. A first
try that refused moves by their estimated slew (over 66 ps, or over the
pin's slew before) also kept two ordering-point registers on their leaves,
78 ps late, where the old layout had moved them onto a buffer's net and
routed them within the limit; it was stopped at the tree stage.

Tree stage, ring clock's port registers (the flow's own readings at SS on
estimated wires, 215 registers)::

   commit 396283c   round 3: worst 15.0 ps from the mean, the six access registers on the gate's output
   commit 78cc0ec   round 3: worst 17.4 ps; 8 registers kept late, the six access registers
                    on the subtree's root buffer 16.4 to 17.4 ps late, 2 others at 15.0 and 16.1 ps

The routed slew stage then found no pin over its limit (0 pins over 288 ps,
clock pins 59 ps), where it had mended 9 on the layout before.

.. table:: Top figures by stage (commit 78cc0ec)

   ========================  ======  =====  ================  ===============
   Stage                     Cells   Util   Setup SS WNS/TNS  Hold buffers
   ========================  ======  =====  ================  ===============
   placement                 72,779  63.3%  -15.1 / -375 ps   0
   clock tree                75,693  62.7%  +46.9 / 0 ps      0
   tree hold (FF)            78,018  62.8%  n/a               2,325
   global route              82,228  63.1%  -25.5 / -164 ps   overflow 53
   detailed route            82,228  63.1%  -32.7 / -292 ps
   ECO                       82,265  63.1%  +25.6 / 0 ps
   hold (FF)                 85,048  63.3%  n/a               2,418 + 260 port pads, 101 tile inputs
   slew                      85,059  63.3%  +19.2 / 0 ps      0 pins mended
   second hold (FF)          85,320  63.3%  n/a               254 + 7 port pads
   final                     85,320  63.3%  +25.4 / 0 ps
   ========================  ======  =====  ================  ===============

The flow's final report again reads hold at FF with both corners loaded and
another ring-clock reference register: -11.6 ps in func and capture, where
sign-off reads +3.4 ps.

Whole sign-off run of commit 78cc0ec (``signoff run signoff/ring_top.toml
-j 8 --record``, 3.5 hours; the constraint audit's three modes ran one
after another for 2.4 hours of it)::

   PASS  lock, rebuilt, size, structure, bench, equiv, design, coverage, rtl, gatesim,
         grid, lvs, mutants, power, placement, drc, macros, crossings, ir, parasitics,
         electrical, slack, corners, exceptions, constrained, sdc, routing, levels, goals
   FAIL  clocks       36 of 37 items: every layout item passes, and
         pending/*: nothing fails under the pending row ring_top:clocks: remove the row
   SIGNOFF FAIL ring_top (not signed off): 29 passed; failed: clocks

   slack        setup +46.6 ps SS (u_ordering_point.g_read[13].u_entry.phase[1] to
                u_top_registers.host_read_data[1]); hold +3.4 ps FF in every mode
                (g_stop[0].u_monitor_pipe.data[39] to g_stop[0].u_monitor.count[6]/SI)
   electrical   worst slew 291.7 ps SS, 217.0 ps FF (at most 320)
   clocks       port_skew/*/SS/clk_ring 40.9 ps (at most 47.15), g_stop[5].g_scan_stage.scan_stage[2] late;
                TT 38.7 ps, FF 33.8 ps; clk_reg 97.2 ps (at most 500); shift clocks 105.3 ps
                at most (at most 250); shift_phase at its clock's mean; clock slew 45.8 ps at TT (at most 60)
   ir           VDD 1.7007% at clkbuf_leaf_486__16181_ (43.659, 951.21); VSS 1.4194% (at most 1.8)
   power        110.0 mW at TT on the workload run
   drc          0 markers of 258 rules; routing 0 opens, 0 shorts, 0 violations
   mutants      27 of 30, 20 of 20 control; coverage 100% of lines and branches

The one failing item is the pending list's own: a pending row under which
nothing fails is to be removed. Commit e5d0b9b removes the row and records
this run's figures of the top in runs/signoff.csv; the verdict SIGNOFF PASS
needs a whole run with the row gone.

Project checks on the same layout::

   flat timing    PASS  setup +21.1 ps SS; hold +8.0 ps FF and +25.6 ps SS in every mode
   cell mix       PASS  hold buffers 6.36% of the top's cell area (under 8%), no SLVT; 75,558 cells
   IR, shift load PASS  0.838% VDD, 0.790% VSS at the top; tile 0.250% VDD
   IR budget      PASS  2.76% on VDD, 2.41% on VSS (at most 3%), from this run's report
   constraints    PASS  0 unmatched, 0 unexplained endpoints, 0 unclocked register pins in every mode
   floorplan, scan shift, reset X  PASS
   negative runs  each check failed on its damaged input, as it should

Whole sign-off run of commit e5d0b9b, the same layout with the pending row
removed (``signoff run signoff/ring_top.toml -j 8 --record``, 3.1 hours)::

   PASS  every check: 30 passed; not applicable: frozen, antenna, faults, record
   clocks 36 of 36 items; slack, electrical, ir, power and the recorded figures as in the run above
   SIGNOFF PASS ring_top
