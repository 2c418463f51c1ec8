# Baalbek-TRF

Baalbek-TRF is the topological region former of a Level-1 trigger ASIC, in
ASAP7 at 1.41 GHz (709 ps). In every bunch crossing it sorts up to 32
candidates from each of four streams (jets, e/gamma, taus, muons), keeps the
leading 32 objects, tests all 496 pairs of them against eight programmable
algorithm windows (mass squared, Delta-R squared, pT, type, quality), merges
the boxes of passing pairs into regions on a 16 x 32 eta-phi grid, and keeps
the 512-bit region bitmap of each crossing in a 512-crossing SRAM ring until
a Level-1 accept reads it out on a 128-bit valid/ready link. Eight fired bits
per crossing go to the global decision. Registers are behind AXI4-Lite.

The design is one top level, `trf_top` (input window and sorting, the
broadcast spine, union, the ring of eight `fakeram_256x128` SRAMs, readout,
registers), and sixteen instances of one hardened partition, `trf_tile`
(double buffer, windows and two pair-test lanes, each with a four-entry
region accumulator). The specification is `doc/specification.rst`, the
ports and registers are in `doc/interface.rst`, and the floorplan in
`doc/floorplan.rst`.

![Routed trf_tile, 56 x 84 um](doc/images/trf_tile.png)

The top's placed floorplan, with the tiles in two columns beside the spine
and the SRAM block in its middle, is `doc/images/trf_top.png`.

## Targets and results

The targets are the specification's limits in `signoff/*.limits.toml` and
the plan's floorplan figures. Each result names the run that made it
(records in `runs/`) and the commit of its inputs. SS is the slow corner
with 5% OCV, FF the fast one.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Tile, whole sign-off | SIGNOFF PASS | SIGNOFF PASS | tile_signoff_3 | a3d8c06 |
| Tile setup at SS / hold at FF, routed | 709 ps, no negative slack | +26.3 ps / +9.7 ps | tile_signoff_3 | a3d8c06 |
| Tile static IR drop | at most 1% | 0.79% | tile_signoff_3 | a3d8c06 |
| Tile shape and utilization | 1.5:1, 72% | 1.51:1, 71.5% at the floorplan, 79.9% routed | tile_rtl_route | a3d8c06 |
| Top setup at SS, placed | at least -35 ps | +62.2 ps | top_guide_route | 5a278e8 |
| Top setup at SS, routed | no negative slack | -126.0 ps (open) | top_sram_clock | 37775a6 |
| Top hold at FF, routed | no negative slack | +4.2 ps | top_sram_clock | 37775a6 |
| Top router DRC, unrouted nets | 0 | 0, 0 | top_sram_clock | 37775a6 |
| Throughput, mean crossing spacing | at most 35 cycles | 35 | bench `test=workload` | 0d29827 |
| Latency, last beat to fired bits and bitmap | at most 96 cycles | 72 | bench `test=workload` | 0d29827 |
| SLVT share | at most 28% | tile 5.6%, top 7.8%, design 6.0% (routed) | vt_share | 37775a6 |
| Placed cells in all | about 340,000 | 16 x 17,702 + 54,323 = 337,555 | tile_rtl_place, top_guide_place | 17885fc |
| Line and branch coverage | at least 90% | 99.8%, 98.6% | sign-off coverage, top | a9bc311 |
| Mutants caught, all / control | 85% / 70% | passed (both bars) | sign-off mutants, top | 93d9451 |
| Equivalence, last netlist to RTL | proved | routed tile and routed top proved | equiv_check, top_sram_clock | 37775a6 |

## Closed and open

Closed: the specification, interface and review table (`doc/`); the
reference model and its tests; the full RTL of both levels; the top-level
testbench (ten runs, passing on the RTL in both simulators), the tile
testbench at one, two and three lanes, and the four-state reset check; the
tile from synthesis to GDS and views, signed off (SIGNOFF PASS); the top
placed within its target and routed with no router violation; the
equivalence proofs of the tile's routed netlist and the top's netlist; the
layout, route, scan shift, SLVT, flat timing and clock checks, each seen
to fail on a bad input.

Open, each listed in `signoff/pending` with its figure:

- the routed top misses setup at SS by 126 ps, on paths from
  `u_req_stage_1` (placed beside the far end of the SRAM strip) to the
  register file's window clock gates; no timing repair runs on the top's
  routed wires yet;
- the top's global route uses 548 tracks of the tenth of each layer held
  in reserve (the detailed route is clean);
- flat timing across the levels and the clock arrivals at five tiles;
- the top has no GDS and no whole sign-off run yet: the kit has no layout
  for `fakeram_256x128`, and the full-die M8/M9 mesh and the bump sources
  for the drop analysis are not built. The design is not signed off.

## Running

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions and the step each one runs.
The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, holds the committed bench cases to their
generator, runs the top-level testbench in the four-state simulator, the
tile testbench at every lane count and the reset check, sign-off's
`lock`, `design`, `bench` and `mutants` checks, then both levels' flows at
full size through detailed routing with the layout, route and scan checks
and `signoff run --early`, the equivalence proofs of the last netlists,
and the SLVT check. A stage of either level (`route-tile`, `views-tile`,
`place-top`, `route-top`) rebuilds from the committed files into
`build/`; `make levels` runs flat timing and the clock report on the
routed top.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, review table, pictures |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Python reference model and its tests |
| `tb/`, `tests/` | testbenches, generated cases and their generators |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | floorplan, scan, placement, clock tree and routing scripts, checks |
| `tools/` | synthesis script and the commands of the tools |
| `signoff/`, `designs/` | sign-off configuration, limits and open items |
| `runs/` | run table and run records |
