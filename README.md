# Coherent ring interconnect

The coherent ring interconnect of an automotive multicore SoC, in ASAP7 at
1.06 GHz. Eight agents (six CPU clusters, the I/O coherency port and the
home agent of the system cache) share a 96-bit snoop ring and a 288-bit data
ring that run decoupled, with fixed slot ownership in a frame one revolution
long. Each ring stop is one instance of the hardened partition `ring_tile`;
the top `ring_top` holds the eight tiles and the spine with the segment
stages, the ordering point, the latency monitors, the register-ring master
and the staggered shift clock generator.

![ring_top after routing, laid out from a clean checkout of commit c6f0018, north at the left, agents along the bottom edge](doc/ring_top.png)

The specification is in [doc/](doc/index.rst): the interface datasheet,
specification, floorplan and supply, clocking, constraints, design review,
checks and the integration notes.

## Targets and results

Both levels are signed off. `make signoff` ran as one command on a clean
checkout of commit a318261, from an empty build folder, and ended with 12
passed and 0 failed (run record A ring reset with SNPs waiting, and the
sign-off). The whole sign-off of each level gave SIGNOFF PASS (tile 27
passed, top 29 passed), and every project check passed, flat timing of the
top included. Commit a318261 changed the testbench alone, and every
sign-off figure equals that of commit c6f0018. Commit 7557641 changed the
testbench alone again, so that `ring_reset` builds its waiting SNPs from
reads of its own at every seed (run record The ring reset's held SNPs at
every seed). At that commit the top's sign-off checks of design and bench
passed, and so did CI; the layouts are those of commit a318261.

The release bars of both levels passed at commit 7557641 on those layouts,
each in a run of its own (tile 28 passed, top 30 passed), with the figures
compared against the committed record (run record The ring reset's held
SNPs at every seed). Later commits change only documents and records, and
the figures below come from those runs.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 1.06 GHz (0.943 ns) | tile +43.3 ps setup at SS; top +9.5 ps | sign-off of each level |
| Hold, SS and FF | met | tile +6.8 ps at FF; top +13.4 ps at FF in every mode, +41.4 ps at SS | sign-off of each level |
| Modes | func, capture, shift | met in all three at SS and FF, both levels | sign-off of each level |
| Flat timing of the top | met | func and capture: setup +5.4 ps at SS, hold +8.0 ps at FF; shift: +704.7 ps, +8.0 ps | flat timing check |
| Clock trees (sign-off clocks check) | slew at most 60 ps at TT; port registers near their mean arrival | top met: slew 40.8 ps at TT; ring clock port skew 44.8 ps at SS, 45.2 ps at TT, 42.8 ps at FF against 47.15 ps | top sign-off |
| Slew | 320 ps | tile met; top 283.7 ps at SS at worst | sign-off of each level |
| Hop payload | at least 33.9 GB/s | 33.93 GB/s | `+test=workload` |
| Tile size | about 26,000 cells | 16,832 synthesized, 23,908 placed | tile sign-off |
| Top size | about 16,000 own cells | 34,801 synthesized, 73,065 placed without fillers | top sign-off |
| Cells placed in all | about 224,000 | 264,329 (8 x 23,908 + 73,065) | the two runs above |
| Tile outline | 54% utilization, aspect at most 1.6, 7,650 to 8,250 um2 | 55.2%, 1.576, 8,006 um2 | tile sign-off |
| Channels between tiles | at most 10 um | 5.2 um | floorplan check |
| Static drop per rail | 3% at 1.25 x heavier load, tile plus top (top within 1.8% at the workload) | tile 0.451% VDD and 0.461% VSS at the workload; top 1.253% VDD and 1.361% VSS at the workload; tile plus top at 1.25 x the workload 2.13% on VDD, 2.28% on VSS; top 0.73% VDD and 0.61% VSS in shift | sign-off of each level; IR budget check |
| SLVT share | at most 35% of cells | 0% at both levels | cell-mix check |
| Hold buffers | under 8% of cell area | tile 6.93%; top 7.67% | cell-mix check |
| Scan chains | at most 400 flops, in groups | tile 18 of 397 to 398 and one of 67; top 33 of 382 to 383 and one of 117 | floorplan check |
| Shift simulation | every chain, staggered clocks | 186 chains pass, `shift_phase` on every group 0 pulse | scan shift check |
| Mutants | 26 of 30, 14 of 20 control | tile 26/30, 19/20; top 27/30, 20/20 | sign-off of each level |
| Coverage | 90% of lines and branches | tile 100%, 100%; top 100%, 99.8% | sign-off of each level |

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
table, the two protocol models with their counterexamples, the RTL of both
levels, the self-checking testbench (thirteen runs, all passing in both
simulators; the sign-off command makes twelve, and CI makes `slow_read`
with `make bench-own`), the constraints of all three modes at both levels,
the flows of both levels to GDS with an ECO stage and the top's hold, slew,
second hold, setup, second slew and port register stages on the routed
database, the
top's clock balance of its groups and tiles to one port reference, the
top's placement regions that take in the cells placement adds and are
lifted for the clock trees, the top's static drop within its share, the
whole sign-off of both levels, the release bars of both levels at
commit 7557641, the project's own checks
with their negative runs, flat timing of the top included, the hand-off views and pin
tables, the integration notes, and CI with coverage.

Open:

- Review case 4 (R2-4): the busiest snoop-ring hop carries a snoop in 18%
  of its cycles, bound by the ordering point's credits at stop 7.

Known weaknesses:

- The sign-off command's timer takes a port's reference register at its
  late clock arrival in setup and at its early one in hold; the flow's
  timer and flat timing take the early one in setup and the late one in
  hold. The sign-off command therefore passes port paths by up to about a
  tenth of the clock latency more than the project's own timing; the flat
  timing check stands for it and passes.
- The clock balance after the trees runs on estimated wires, so after
  routing the tiles' registers no longer sit exactly at the mean arrival of
  the top's registers; the routed hold and setup stages take up the rest.
  The flow's final report reads timing with both corners loaded and the
  constraints read before the wires, so its figures are not sign-off's.
- Margins are thin: the top's setup at SS is +9.5 ps in sign-off and +5.4 ps
  in flat timing, its hold at FF +13.4 ps and +8.0 ps; the ring clock's
  scan stage registers sit up to 45.2 ps after its mean at TT in sign-off,
  against the 47.15 ps limit. The port register stage mends late port
  registers of the ring clock alone, and only at SS. Global routing of the top ends
  with 63 tracks of overflow, which detailed routing clears.
- Once the placement regions are lifted, timing repair may move a unit's
  cells outside its region; only the group clock multiplexers and the
  shift clock gates are locked. The top's hold buffers fill 7.67% of
  its cell area, within the 8% limit by 0.33 points.
- `ring_reset` bounds its wait for the held SNPs at 258 ring cycles, but a
  STATUS read takes about 315, so the bound applies to the start of the
  last read, not to the cycle in which the count is sampled.
- One surviving mutant of the ordering point stays unseen only while agents
  keep a rule that the interface datasheet does not state (specification,
  section 17). The monitors' saturated latency branch is reached only by
  `slow_read`, which the sign-off command does not make, so its coverage
  there reads 556 of 557 branches.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage) at both levels, the tile's flow through global placement
with its floorplan and scan checks, the equivalence proof of the placed
tile, the early constraint checks of both levels, the project's own checks
with a failing run of each on a damaged input, and the testbench run that
the sign-off command does not make (`make bench-own`). It ends with a line
`N passed, N failed`. On a clean clone of commit e76b076, with an empty
HOME, it gave 11 passed, 0 failed in 15 minutes. The steps run in three
lanes side by side, with one make at a time, and each writes its log to
`build/ci/NAME.log`.

Other targets:

| Target | Result |
|---|---|
| `make route-tile`, `make eco-tile`, `make gds-tile`, `make views-tile` | the tile routed, repaired on extracted wires, its GDS, and LEF, Liberty, netlist, SPEF and SDC views |
| `make place-top`, `make route-top`, `make eco-top`, `make gds-top`, `make views-top` | the same for the top |
| `make check-scan-top`, `make check-flat-timing`, `make check-floorplan-top`, `make check-cell-mix-top`, `make check-constraints-top`, `make ir-shift-top ir-budget` | the project's own checks of the top (doc/checks.rst) |
| `make handoff`, `make pin-orders`, `make drop-maps-doc` | the hand-off folder, the pin tables and the drop maps |
| `make bench`, `make bench-own` | every testbench run; the run that the sign-off command does not make |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | every level rebuilt and signed off, with the project's own checks and their negative runs; on a clean checkout of commit a318261 it gave 12 passed, 0 failed in 4.1 hours (run record A ring reset with SNPs waiting, and the sign-off) |

## Hand-off

`make handoff` gathers the database and views of each level from its
final layout into `build/handoff/ring_tile` and `build/handoff/ring_top`,
as the table below lists. Nothing there is committed. The hand-off
views come from the final layouts that `make` builds from the committed
files. Each
Liberty model is written in a session that loads its corner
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
