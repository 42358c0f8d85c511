# Coherent ring interconnect

The coherent ring interconnect of an automotive multicore SoC, in ASAP7 at
1.06 GHz. Eight agents (six CPU clusters, the I/O coherency port and the
home agent of the system cache) share a 96-bit snoop ring and a 288-bit data
ring that run decoupled, with fixed slot ownership in a frame one revolution
long. Each ring stop is one instance of the hardened partition `ring_tile`;
the top `ring_top` holds the eight tiles and the spine with the segment
stages, the ordering point, the latency monitors, the register-ring master
and the staggered shift clock generator.

![ring_top after routing, north at the left, agents along the bottom edge](doc/ring_top.png)

The specification is in [doc/](doc/index.rst): the interface datasheet,
specification, floorplan and supply, clocking, constraints, design review,
checks and the integration notes.

## Targets and results

Released as ring-1.0 (commit 91c5c9c), which passes the sign-off
command's release bars at both levels. Both levels are signed off, each by a whole run of the
sign-off command with the verdict SIGNOFF PASS. `ring_tile`: on the layout
of commit 3ea58d5 (run record Tile at the 54% outline, signed off), and
again on the same layout rebuilt from scratch at commit b89c44e.
`ring_top`: on its final layout, built on commit 78cc0ec, with the
configuration of commit e5d0b9b (run record Port registers off the clock
gate; `signoff run signoff/ring_top.toml --record`, 3.1 hours, most of it
the constraint audit). The run before it, on commit 78cc0ec, had passed
every check of the same layout, the clocks check included (ring clock port
skew 40.9 ps at SS against 47.15 ps, clock slew 45.8 ps at TT against
60 ps), and failed one item alone: the pending list's own, since nothing
failed any more under the row that listed the clocks check as pending.
Commit e5d0b9b removed that row. Finally, `make signoff` on a clean
checkout of commit eb7c828 rebuilt both levels from their sources, to the
same layouts byte for byte, and gave SIGNOFF PASS at both levels, with all
12 of its steps passing, the project's own checks and their negative runs
included, in 200.7 minutes (run record Sign-off from a clean checkout).
That run measured every figure of the table below again, with the same
values, apart from the earlier layout's figure in parentheses in the clock
trees row.
The RTL is frozen at commit 481ee36,
with two later changes for sign-off and review findings (the reset bypass,
commit 12b424f; the shift phase output, commit ecab962). The top's figures
below are those of the final layout unless a row names another run.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 1.06 GHz (0.943 ns) | tile +51.2 ps setup at SS; top +46.6 ps | tile sign-off; top sign-off of 78cc0ec |
| Hold, SS and FF | met | tile +7.5 ps at FF; top +3.4 ps at FF in every mode, +26.1 ps at SS | as above |
| Modes | func, capture, shift | met in all three at SS and FF, both levels | as above |
| Flat timing of the top | met | met: setup +21.1 ps at SS; hold at FF +8.0 ps in every mode | flat timing check, 78cc0ec |
| Clock trees (sign-off clocks check) | slew at most 60 ps at TT; port registers near their mean arrival | top met: slew 45.8 ps at TT; ring clock port skew 40.9 ps at SS, 38.7 ps at TT, 33.8 ps at FF against 47.15 ps; shift clocks 105.3 ps against 250 ps; shift phase flop at its clock's mean (396283c: 61.0 ps ring clock port skew at SS) | top sign-off of 78cc0ec |
| Slew | 320 ps | tile met; top 291.7 ps at SS, 217.0 ps at FF at worst | tile sign-off; top sign-off of 78cc0ec |
| Hop payload | at least 33.9 GB/s | 33.93 GB/s | `+test=workload` |
| Tile size | about 26,000 cells | 16,880 synthesized, 22,772 placed | tile sign-off |
| Top size | about 16,000 own cells | 34,737 synthesized (buffers and ties aside), 75,558 placed without fillers | top sign-off of 78cc0ec |
| Cells placed in all | about 224,000 | 257,734 (8 x 22,772 + 75,558) | the two runs above |
| Tile outline | 54% utilization, aspect at most 1.6, 7,650 to 8,250 um2 | 54.2%, 1.58, 8,025 um2 | tile sign-off |
| Channels between tiles | at most 10 um | 5.1 um | floorplan check |
| Static drop per rail | 3% at 1.25 x heavier load, tile plus top (top within 1.8% at the workload) | tile 0.511% workload, 0.250% shift; top 1.701% VDD and 1.419% VSS workload, 0.84% shift; 2.76% on VDD, 2.41% on VSS | tile sign-off; top sign-off of 78cc0ec; IR budget check |
| SLVT share | at most 35% of cells | 0% at both levels | cell-mix check |
| Hold buffers | under 8% of cell area | tile 5.23%; top 6.36% | cell-mix check, 78cc0ec |
| Scan chains | at most 400 flops, in groups | tile 18 of 397 to 398 and one of 67; top 33 of 374 to 375 and one of 117 | floorplan check |
| Shift simulation | every chain, staggered clocks | 186 chains pass, `shift_phase` on every group 0 pulse | scan shift check |
| Mutants | 26 of 30, 14 of 20 control | tile 26/30, 19/20; top 27/30, 20/20 | tile function run of b89c44e; top sign-off of 78cc0ec |
| Coverage | 90% of lines and branches | tile 100%, 100%; top 100%, 100% | tile function run of b89c44e; top sign-off of 78cc0ec |

The tile is below its size estimate because its beat buffers, queues and
tables are clock-gated flop arrays with little logic around them. The top's
own logic is about twice its estimate. Most of it is the ordering point's 24
entries and the latency monitors, which hold the start time of each open
read, and the layout called for about 1,400 more flops in the monitors'
register-access pipelines and the scan input registers. Placement then adds
about 7,000 port buffers that the estimate left out. Neither level is padded
or cut to meet an estimate (specification, section 16).

## Status

Closed: the specification and interface datasheet with the design review
table (the second review's cases 1 to 6 included), the two protocol models
with their counterexamples, the RTL of both levels, the self-checking
testbench (eleven runs, all passing in both simulators, with the reasons of
the mutants that survive in the specification's verification section), the
constraints of all three modes at both levels, the flows of both levels to
GDS with an ECO stage and hold, slew and second hold stages on the routed
database, the
tile's sign-off at its 54% outline, the top's timing, slew, clock trees
and port skew, constraints, IR drop and hold-buffer share, and both
levels' whole sign-off runs with SIGNOFF PASS, flat timing in every mode, the project's own checks with
their negative runs, the hand-off views and pin tables, the integration
notes, CI with coverage, and one whole `make signoff` from a clean
checkout (commit eb7c828) with SIGNOFF PASS at both levels.

The sign-off command's release bars (`signoff run --release`) passed at
the tile on commit 68ed80f and at the top on commit 91c5c9c, with the
locked limits compared (run record Sign-off from a clean checkout).

Open: no sign-off item. The known weaknesses and review case 4 below stay
listed.

Known weaknesses: the flow's final report reads hold at FF with both
corners loaded, and there takes another ring-clock reference register than
sign-off and the fast-corner hold stages do: it read -11.6 ps in func and
capture where sign-off read +3.4 ps (run record Port registers off the
clock gate). The register clock's port registers keep the 500 ps spread
that its limit allows, so the register that sets its port delays differs
by 87 ps at FF between the top with the tiles' views and flat timing; the
hold stages pad those ports' paths to 100 ps to meet both. Global routing
of the top ends with 53 tracks of overflow, which detailed routing clears.
The ring clock's port skew passes with 6.2 ps to spare at SS (40.9 ps
against 47.15 ps, a scan stage register of stop 5 late), and eight port
registers stay up to 17.4 ps late after the tree, where the port balance
may not move them onto a clock gate's output. The top's static drop at the
workload is 1.70% on VDD, worst at a ring-clock leaf buffer at (43.7,
951.2) um beside the north block, within the top's 1.8% by 0.10 points;
tile plus top at 1.25 times the load reach 2.76% of the 3% budget.
One surviving mutant of the ordering point stays unseen only while agents
keep a rule that the interface datasheet does not state (specification,
section 17).

Review case 4 (R2-4) stays open: the busiest snoop-ring hop carries a snoop
in 18% of its cycles, bound by the ordering point's credits at stop 7.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage) at both levels, the tile's flow through global placement
with its floorplan and scan checks, the equivalence proof of the placed
tile, the early constraint checks of both levels, and the project's own
checks with a failing run of each on a damaged input. It ends with a line
`N passed, N failed`; on a clean clone of commit eb7c828 it gave 10
passed, 0 failed in 9.0 minutes, with an empty HOME, beside a sign-off
run. The
steps run in three lanes side by side, with one make at a time, and each
writes its log to `build/ci/NAME.log`.

Other targets:

| Target | Result |
|---|---|
| `make route-tile`, `make eco-tile`, `make gds-tile`, `make views-tile` | the tile routed, repaired on extracted wires, its GDS, and LEF, Liberty, netlist, SPEF and SDC views |
| `make place-top`, `make route-top`, `make eco-top`, `make gds-top`, `make views-top` | the same for the top |
| `make check-scan-top`, `make check-flat-timing`, `make check-floorplan-top`, `make check-cell-mix-top`, `make check-constraints-top`, `make ir-shift-top ir-budget` | the project's own checks of the top (doc/checks.rst) |
| `make handoff`, `make pin-orders`, `make drop-maps-doc` | the hand-off folder, the pin tables and the drop maps |
| `make bench` | every testbench run |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | every level rebuilt and signed off, with the project's own checks and their negative runs; on a clean checkout of commit eb7c828 it took 200.7 minutes, 170 of them the top's whole sign-off run, and passed all 12 steps |

## Hand-off

`make handoff` gathers the database and views of each level from its
final layout into `build/handoff/ring_tile` and `build/handoff/ring_top`,
as the table below lists. Nothing there is committed. The last hand-off
was built from the tile's signed-off layout (run record Tile at the 54%
outline, signed off), rebuilt at commit b89c44e, and the top's final
layout of commit 78cc0ec (run record Port registers off the clock gate),
signed off by the whole run of commit e5d0b9b; `make signoff` on commit
eb7c828 rebuilt both the same. Each Liberty model is written in a session that loads its corner
alone, from the func constraints without `set_driving_cell`. The SDC files
hold each mode's constraints as they apply to the final database.

| Content | `ring_tile` | `ring_top` |
|---|---|---|
| Final database | `ring_tile.odb` | `ring_top.odb` |
| Layout | `ring_tile.gds` | `ring_top.gds`, with the tile's cells |
| Abstract | `ring_tile.lef` | `ring_top.lef` |
| Netlist, without fill | `ring_tile.v` | `ring_top.v` |
| Liberty at SS, TT, FF | `ring_tile_SS.lib`, `ring_tile_TT.lib`, `ring_tile_FF.lib` | `ring_top_SS.lib`, `ring_top_TT.lib`, `ring_top_FF.lib` |
| Parasitics at SS, TT, FF | `ring_tile_SS.spef`, `ring_tile_TT.spef`, `ring_tile_FF.spef` | `ring_top_SS.spef`, `ring_top_TT.spef`, `ring_top_FF.spef` |
| Constraints by mode | `ring_tile_func.sdc`, `ring_tile_capture.sdc`, `ring_tile_shift.sdc` | `ring_top_func.sdc`, `ring_top_capture.sdc`, `ring_top_shift.sdc` |

The west-edge pins of each level are committed as tables in `doc/pins`:
the tile's pins in the spine's bit order, and the top's agent ports stop by
stop in the tile's agent pin order, each with its layer, side and offset.
`make pin-orders` renews them from the final databases, and sign-off
compares the committed tables with the ones built from its layout.

## Tools

The project needs the installed sign-off command `signoff`; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence use the installed tools named in [tools/README.rst](tools/README.rst),
with OpenROAD, Yosys, Verilator and KLayout for the rest.
`scripts/install_deps.sh` installs the Debian packages that the build uses;
`make model` also needs the Debian package rumur.
