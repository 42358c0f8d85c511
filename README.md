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
specification, floorplan and supply, clocking, constraints, design review and
checks.

## Targets and results

Not signed off. The tile's figures come from its whole sign-off run on
the routed tile of commit 36bfef7 (run record Routed tile and its first
whole sign-off); the top's come from the flow's own reports of commit
be4bddd, as no sign-off run of the top has finished yet. The testbench and
mutant figures are from CI's function checks at commit 2c25324.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 1.06 GHz (0.943 ns) | tile +55.8 ps setup at SS; top -505.6 ps | tile sign-off; top flow, extracted |
| Hold, SS and FF | met | tile +5.6 ps at FF; top +0.1 ps at FF | tile sign-off; top flow |
| Modes | func, capture, shift | tile all three met; top shift hold -459 ps | tile sign-off; top flow |
| Hop payload | at least 33.9 GB/s | 33.93 GB/s | `+test=workload` |
| Tile size | about 26,000 cells | 15,921 synthesized (BEAT_DEPTH 5), 21,962 placed | trial synthesis; tile sign-off |
| Top size | about 16,000 own cells | 30,683 synthesized, 72,080 placed with taps and port buffers | top flow |
| Cells placed in all | about 224,000 | about 247,800 (8 x 21,962 + 72,080) | as above |
| Tile utilization, aspect | 54%, at most 1.6 | 59.0% routed (56% placed), 1.57 | tile sign-off |
| Channels between tiles | at most 10 um | 5.0 um | top floorplan |
| Static drop per rail | 3% at 1.25 x load (0.6% tile, 1.8% top) | tile 0.445% at the workload | tile sign-off; top not run |
| SLVT share | at most 35% of cells | 0% (RVT 92%, LVT 8%) | cell-mix check |
| Hold buffers | under 8% of cell area | tile 3.4%; top 9.8% | tile flow; top flow |
| Scan chains | at most 400 flops, in groups | tile 19 chains of 380 to 381; top 28 | floorplan check; top flow |
| Mutants | 85% of 30, 70% of 20 control | tile passes; top 63% and 60% | CI function checks |

## Status

Closed: the specification and interface datasheet, the design review
table, the two protocol models with their counterexamples, the full RTL of
both levels, the self-checking testbench (ten runs, all passing), the
constraints of all three modes at both levels, the tile's flow to GDS and
hand-off views, the top's flow through routing, and CI.

Open, each with its figure in `signoff/pending`: the top's timing, clock
trees and hold-buffer share; the top's mutants; gate-level simulation from
random starts, whose fix (RTL checks wait for the reset path to flush) no
sign-off run has confirmed yet; one protocol rule of the
interface datasheet (a read held behind a waiting writeback of its line) not
yet in the tile RTL; the top's shift simulation, IR drop of the shift load
and flat timing across the hierarchy. The RTL is not frozen and coverage is
not yet in CI.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants) at both levels, the tile's flow through global placement with its
floorplan and scan checks, the equivalence proof of the placed tile, the
early constraint checks of both levels, and the project's own checks with a
failing run of each on a damaged input. It ends with a line `N passed, N
failed`.

Other targets:

| Target | Result |
|---|---|
| `make route-tile`, `make gds-tile`, `make views-tile` | the tile routed, its GDS, LEF and Liberty views |
| `make place-top`, `make route-top`, `make gds-top` | the top through placement, routing and GDS |
| `make bench` | every testbench run |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | every level rebuilt and signed off |

## Tools

The project needs the installed sign-off command `signoff`; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence use the installed tools named in [tools/README.rst](tools/README.rst),
with OpenROAD, Yosys, Verilator and KLayout for the rest.
`scripts/install_deps.sh` installs the Debian packages that the build uses;
`make model` also needs the Debian package rumur.
