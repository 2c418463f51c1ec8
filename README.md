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

The design is one top level, `trf_top` (sorting, broadcast spine, union,
ring of eight `fakeram_256x128` SRAMs, readout, registers), and sixteen
instances of one hardened partition, `trf_tile` (double buffer, windows and
two pair-test lanes, each with a four-entry region accumulator).

![Routed trf_tile](doc/images/trf_tile.png)

## Targets and results

Figures are from the runs named, at the commit given in the last column.
The specification's limits are in `signoff/*.limits.toml`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, 5% OCV (tile) | 709 ps | routed WNS 0 (worst +19.3 ps) | tile_rtl_route | cc2edca |
| Core clock at SS, 5% OCV (top) | 709 ps | placed WNS -1,188 ps (open) | top_rtl_place | 62dc64e |
| Throughput, mean crossing spacing | at most 35 cycles | 35 | bench `test=workload` | 5ac46fc |
| Latency, last beat to fired bits and bitmap | at most 96 cycles | 70 | bench `test=workload` | 5ac46fc |
| Tile shape and utilization | 1.5:1, 72% | 1.507:1, 71.6% at floorplan | tile_rtl_place | b31e0b8 |
| SLVT share | at most 28% of cells | tile 8.1%, top 25.9% (placed) | tile_rtl_place, top_rtl_place | 62dc64e |
| Placed cells in all | about 340,000 | 16 x 17,702 + 48,025 = 331,000 | tile_rtl_place, top_rtl_place | 62dc64e |
| RTL line and branch coverage | at least 90% | 99.8% lines, 98.5% branches | sign-off coverage, top | 5ac46fc |

## Closed and open

Closed: the specification and interface (doc/), the reference model and its
tests, the full RTL of both levels, the self-checking testbench (nine runs,
all passing on the RTL), the tile from synthesis to a routed GDS with no
router DRC and no negative slack at SS, the layout and route checks and the
tile's scan shift simulation, each seen to fail on a bad input.

Open: the top misses 709 ps at placement; the top has no clock tree,
routing or GDS yet; no whole sign-off run has passed at either level. Every
miss stands in `signoff/pending`.

## Running

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names (their versions and the step each one runs). The test command, which
CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, checks that the bench cases are what the
generator makes, runs sign-off's function checks (`lock`, `design`, `bench`,
`mutants`) at both levels, then the flow at full size as far as it goes,
with the layout, route and scan checks and `signoff run --early` at both
levels. `make` with a level's stage (`place-tile`, `route-tile`,
`place-top`) rebuilds it from the committed files; results go to `build/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Python reference model and its tests |
| `tb/`, `tests/` | testbench, generated cases and their generator |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | floorplan, scan, placement, clock tree, routing scripts and checks |
| `tools/` | synthesis script and the commands of the tools |
| `signoff/`, `designs/` | sign-off configuration and open items |
| `runs/` | run table and run records |
