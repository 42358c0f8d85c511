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

Not signed off as a whole. `ring_tile` is signed off: its whole sign-off
run gave SIGNOFF PASS on the layout of commit e6985f5 (run record Tile
signed off after the last RTL fixes). `ring_top` has had two whole sign-off
runs: the first ended SIGNOFF FAIL, and the second was stopped at landing
before its routing, clocks and constraint-audit items had finished, so it
has no verdict line. The figures below come from the second, on the
layout of the run record Second top layout and sign-off (sign-off on commit
8eeff6f, with its netlist, power and IR checks run again on a copy whose
clashing net names were renamed as commit 6bfcc10 now names them). The RTL
is frozen at commit 481ee36, with one later change for a sign-off finding
(the reset bypass, commit 12b424f). Function figures come from CI on commit
9fa39e6.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 1.06 GHz (0.943 ns) | tile +39.1 ps setup at SS; top +25.6 ps | tile and top sign-off |
| Hold, SS and FF | met | tile +3.8 ps at FF; top -5.6 ps at FF on five scan-input paths | tile and top sign-off |
| Modes | func, capture, shift | tile all met; top setup met in all, hold missed as above in all three | tile and top sign-off |
| Flat timing of the top | met | -5.8 ps setup at an agent output, -0.8 ps hold at FF; shift met | flat timing check |
| Hop payload | at least 33.9 GB/s | 33.93 GB/s | `+test=workload` |
| Tile size | about 26,000 cells | 16,880 synthesized, 22,406 placed | run Tile signed off after the last RTL fixes |
| Top size | about 16,000 own cells | 33,265 synthesized, 86,966 placed with taps, port buffers, tree and repairs | run Second top layout and sign-off |
| Unique cells | about 42,000 | 50,145 synthesized (16,880 + 33,265) | the two runs above |
| Cells placed in all | about 224,000 | 266,214 (8 x 22,406 + 86,966) | the two runs above |
| Tile utilization, aspect | 54%, at most 1.6 | 58.8%, 1.57 | tile sign-off |
| Channels between tiles | at most 10 um | 5.2 um | floorplan check |
| Static drop per rail | 3% at 1.25 x heavier load, tile plus top (tile 0.6%, top 1.8% at the workload) | tile 0.445% workload, 0.268% shift; top 3.95% workload, 2.03% shift; sum 5.5% | tile and top sign-off; IR budget check |
| SLVT share | at most 35% of cells | 0% at both levels | cell-mix check |
| Hold buffers | under 8% of cell area | tile 4.85%; top 9.49% | cell-mix check |
| Scan chains | at most 400 flops, in groups | tile 18 of 397 to 398 and one of 67; top 33 of 374 to 375 and one of 117 | floorplan check |
| Shift simulation | every chain, staggered clocks | 186 chains pass | scan shift check |
| Mutants | 26 of 30, 14 of 20 control | tile 26/30, 19/20; top 26/30, 18/20 | CI |
| Coverage | 90% of lines and branches | tile 100%, 99.6%; top 99.85%, 99.82% | CI |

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
table (rows L-1 to L-3 for the changes that the layout called for), the two
protocol models with their counterexamples, the frozen RTL of both levels,
the self-checking testbench (ten runs, all passing in both simulators, with
a test for every model counterexample), the constraints of all three modes
at both levels, the flows of both levels to GDS with hand-off views and an
ECO stage, the tile's sign-off, the project's own checks with their
negative runs, and CI with coverage.

Open, each with its figure and cause in `signoff/pending`: the top's static
drop at the workload (3.95% against 1.8%, at the spine's east edge, which
needs denser straps there) and with it the IR budget; hold at the top's
scan inputs (-5.6 ps at FF), where sign-off and the flow's timer take
different registers as the ports' mean arrival; the top's hold-buffer share
(9.49% against 8%); flat timing of the top (a few ps on agent paths); and
the sign-off's audit of the top's constraints (sdc, exceptions, constrained
and clocks), which did not finish within its 60 minutes.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage) at both levels, the tile's flow through global placement
with its floorplan and scan checks, the equivalence proof of the placed
tile, the early constraint checks of both levels, and the project's own
checks with a failing run of each on a damaged input. It ends with a line
`N passed, N failed`; on a clean clone of commit 9fa39e6 it gave 10
passed, 0 failed in about 25 minutes. The steps run in three lanes side by
side, with one make at a time, and each writes its log to
`build/ci/NAME.log`.

Other targets:

| Target | Result |
|---|---|
| `make route-tile`, `make eco-tile`, `make gds-tile`, `make views-tile` | the tile routed, repaired on extracted wires, its GDS, and LEF, Liberty, netlist, SPEF and SDC views |
| `make place-top`, `make route-top`, `make eco-top`, `make gds-top`, `make views-top` | the same for the top |
| `make check-scan-top`, `make check-flat-timing`, `make check-floorplan-top`, `make check-cell-mix-top`, `make ir-shift-top ir-budget` | the project's own checks of the top (doc/checks.rst) |
| `make bench` | every testbench run |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | every level rebuilt and signed off, with the project's own checks and their negative runs |

## Hand-off

`make handoff` gathers the signed-off database and views of each level
from its final layout into `build/handoff/ring_tile` and
`build/handoff/ring_top`, as the table below lists. Nothing there is
committed. Each Liberty model is written in a session that loads its corner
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
