# Coherent ring interconnect

The coherent ring interconnect of an automotive multicore SoC, in ASAP7 at
1.06 GHz. Eight agents (six CPU clusters, the I/O coherency port and the
home agent of the system cache) share a 96-bit snoop ring and a 288-bit data
ring that run decoupled, with fixed slot ownership in a frame one revolution
long. Each ring stop is one instance of the hardened partition `ring_tile`;
the top `ring_top` holds the eight tiles and the spine with the segment
stages, the ordering point, the latency monitors, the register-ring master
and the staggered shift clock generator.

![ring_tile after routing](doc/ring_tile.png)

The specification is in [doc/](doc/index.rst): the interface datasheet,
specification, floorplan and supply, clocking, constraints, design review and
checks.

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
