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
ports and registers are in `doc/interface.rst`, the floorplan in
`doc/floorplan.rst`, and what chip integration needs in
`doc/integration.rst`.

![Routed trf_tile, 56 x 84 um](doc/images/trf_tile.png)
![Routed trf_top, 161 x 693 um, nets hidden](doc/images/trf_top.png)
![Cells of the top's units and the global route's overflow](doc/images/trf_top_map.png)

The middle picture is the routed top of release 1.0 with every net
hidden: the tiles in two columns beside the spine, and the SRAM block of
two columns with the strip between their pin edges. The right one is
drawn by `flow/common/congestion_map.py` from the same layout: each unit's
named cells in its colour (input and sorters blue, register file purple,
union orange, broadcast and delay stages teal, return stages red, ring
green, readout and AXI4-Lite light green, buffers and the rest grey) and
the gcell edges over the global route's capacity as red and black marks.
The same layout with its M8 and M9 mesh is `doc/images/trf_top_mesh.png`.

## Release 1.0

Release 1.0 is the layout of commit `2b15f86`, built and signed off by
one `make signoff` in a clean clone with an empty build folder (run
`top_release`, `runs/release.rst`):

    SIGNOFF PASS trf_tile: 26 passed
    SIGNOFF PASS trf_top: 28 passed

Both levels are signed off by the sign-off command. Two of the project's
own items stay open and are listed in `signoff/pending`, so
`signoff run --release` was not run and the release is not free of open
items: the clock report at tiles `w6` and `e6`, and 4 tracks of the
global route's reserve (below). The project's own checks of that run
stopped at the clock report, before the equivalence proofs, which were
then run on the same build and passed. The commits after `2b15f86`
change no layout input: they add tests, the lane monitor, a coverage
exclusion, the read-back of the views (with the top's timing views written
in shift mode), documents and pictures, and their checks were run on the
release build (`runs/release.rst`, section 4). The figures below are of
the release unless a row names another run, and each row gives the
commit of its inputs.

## RTL freeze

The RTL is frozen at commit `6692c3c`. The tile's die is 56.538 x 84.240
um with a core of 54.378 x 82.080 um (71.5% utilization at the
floorplan), and the top's die and core are 161.082 x 693.090 um. These
are the specification's outline goals (4,763 and 111,645 um2 at most).
Section 12 of the specification gives the figures, and later RTL changes
need a reason from a report, a review or a failing test. None was made
after the freeze.

## Targets and results

The targets are the specification's limits in `signoff/*.limits.toml` and
the plan's floorplan figures. Each result names the run that made it
(records in `runs/`) and the commit of its inputs. SS is the slow corner
with 5% OCV, FF the fast one.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Tile, whole sign-off | SIGNOFF PASS | SIGNOFF PASS | tile_signoff_5 | 2b15f86 |
| Tile setup at SS / hold at FF, routed | 709 ps, no negative slack | +26.3 ps / +9.7 ps | tile_signoff_5 | 2b15f86 |
| Tile static IR drop | at most 1% | 0.79% | tile_signoff_5 | 2b15f86 |
| Tile shape and utilization | 1.5:1, 72% | 1.51:1, 71.5% at the floorplan, 79.9% routed | tile_signoff_5 | 2b15f86 |
| Top, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | top_signoff_3 | 2b15f86 |
| Top setup at SS / hold at FF, routed and repaired | no negative slack | +4.7 ps / +10.1 ps at sign-off (flow +9.8 / +9.9) | top_signoff_3 | 2b15f86 |
| Top DRC (deck, beyond the stock rules) | 0 | 0 in the default draw and in draws 7 and 19 | top_signoff_3; top_south | 2b15f86; da7050c |
| Top router DRC, unrouted nets | 0 | 0, 0 | top_release | 2b15f86 |
| Top global-route overflow | 0 | 4 tracks of the reserve over the west SRAM column (open) | top_release | 2b15f86 |
| Top static IR drop | at most 2% | 1.81% (VDD), 1.06% (VSS), estimates | top_signoff_3 | 2b15f86 |
| Top power on the workload | (no limit) | 154.2 mW at TT, estimate | top_signoff_3 | 2b15f86 |
| Flat timing, top with its tiles | no negative slack | setup +10.8 ps (SS), hold +9.9 ps (FF) | top_release, `make levels` | 2b15f86 |
| Accumulator group in each tile instance | no negative slack | +40.9 ps setup (SS), +9.9 ps hold (FF) in all 16, as the tile alone | top_release, `make levels` | 2b15f86 |
| Clock report, spine registers on tile ports | within 35.5 ps of the tile | 14 of 16 tiles; w6 +37.8 ps and e6 +36.8 ps at SS (open) | top_release, `make levels` | 2b15f86 |
| Throughput, mean crossing spacing | at most 35 cycles | 35 | bench `test=workload`, `make bench` | 41cebea |
| Latency, last beat to fired bits and bitmap | at most 96 cycles | 72 | bench `test=workload`, `make bench` | 41cebea |
| Back-to-back merges in every lane | all 32 lanes | 32 of 32 (`test=lanes`), lane monitor on the RTL | `make bench` | 41cebea |
| SLVT share | at most 28% | tile 5.6%, top 6.2%, design 5.7% (routed) | top_release, vt_share | 2b15f86 |
| Placed cells in all | about 340,000 | 16 x 21,326 + 63,897 = 405,113 routed; 16 x 17,999 + 54,252 = 342,236 placed in top_final | top_release; top_final | 2b15f86; 7ccbe7e |
| Line and branch coverage | at least 90% | 99.8%, 99.3% | so-func-final | 41cebea |
| Mutants caught, all / control | 85% / 70% | 100% / 100% (top), 96.7% / 95.0% (tile) | so-func-final; tile_signoff_5 | 41cebea; 2b15f86 |
| Scan shift, every chain of the routed netlists | all chains | tile 3 of 3, top 49 of 49 | top_release | 2b15f86 |
| Equivalence, last netlist to RTL | proved | routed tile and repaired top proved | top_release, `make equiv-tile equiv-top` | f861468 |
| Hand-off views read back | every item | 21 of 21 items pass | `make views-check` on top_release | 871d5f1 |
| CI from a clean clone, empty HOME | passes, aim 30 minutes | passes in 29 minutes | `.ci/run` | 235f74b |

## Closed and open

Closed: the specification, interface and review table (`doc/`); the
reference model and its tests; the full RTL of both levels, frozen; the
top-level testbench (twelve runs, passing on the RTL in both simulators,
with a lane monitor that prints every lane's back-to-back merges), the
tile testbench at one, two and three lanes, and the four-state reset
check; both levels from synthesis to GDS and hand-off views, each signed
off by one `make signoff` from a clean checkout; the top's power grid,
whose via stacks keep to the deck's width rules, joined to every tile and
SRAM with the drop within its limit from the chip's bumps; the routed
repair stage, whose timing now reads outputs and the `axil_clk` to `clk`
crossing as sign-off does (`runs/flow_signoff_gap.rst`); scan shift
through every chain of both routed levels; the layout, route, SLVT, flat
timing, accumulator group, clock and view checks, each seen to fail on a
bad input; the integration notes (`doc/integration.rst`). The top's clock
tree was judged against a trunk with a tap at each tile row, which gave
no lower latency and 86 ps more once routed, so the tree builder's own
tree is kept (`runs/top_clock_trunk.rst`). CI runs its function checks
and the layout side by side, in 29 minutes from a clean clone.

Open, each listed in `signoff/pending` with its figure:

- the clock report at SS: the spine registers on the ports of `u_tile_w6`
  and `u_tile_e6` are clocked 37.8 and 36.8 ps after the tile's mean
  register arrival, against 35.5 ps. The other fourteen tiles are within
  28.9 ps, every tile is within 23.7 ps at FF, and flat timing through the
  tiles' pins passes. Three clock structures were tried;
- the top's global route uses 4 tracks of the tenth of each layer held in
  reserve, over the west SRAM column where two macros meet. The detailed
  route is clean. Three changes were tried (`runs/top_grid.rst`).

Known weaknesses, not failures: the tile's routed utilization is 79.9%,
with 3,027 hold cells, 2,275 of them on scan links between clock leaves,
and the margin that they give was not reduced. An analysis of the release
tile estimates that a margin given only where the reports show a need,
and chains stitched leaf by leaf, would remove about 2,570 of them and
bring the tile to about 76.4% (`runs/tile_hold_cells.rst`, nothing
rebuilt); the flow still reads some SS setup paths up to 10 ps
better than sign-off, which the repair's 5 ps setup margin does not
cover (top sign-off +4.7 ps against +9.8 ps in the flow); the deck runs
on a fifth of the top's windows in each draw; the lane monitor runs on
the RTL only; a new `ORBIT_LENGTH` takes up to 8 cycles to act (the
specification says so, and the bench avoids that window); the tile bench
runs in Verilator only, which sets `LANES` by parameter. The kit has no
layout for `fakeram_256x128`, so the top's GDS holds each SRAM as an
empty cell, sign-off takes it as a black box, and the power and drop
rest on its typical-only Liberty.

## Running

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions and the step each one runs.
The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, holds the committed bench cases to their
generator, runs the top-level testbench in the four-state simulator with
the lane monitor, the tile testbench at every lane count and the reset
check, sign-off's `lock`, `design`, `bench` and `mutants` checks, and,
side by side with these, both levels' flows at full size through the
repair of the routed top with the layout, route and scan checks and
`signoff run --early`, the equivalence proofs of the last netlists, and
the SLVT check. A stage of either level (`route-tile`, `views-tile`,
`place-top`, `route-top`, `eco-top`, `gds-top`, `views-top`) rebuilds
from the committed files into `build/`. `make views` builds the top's
hand-off views and `make views-check` reads them back. `make levels` runs
flat timing, the accumulator group table and the clock report on the
repaired top. `make picture-top` draws the pictures above. `make signoff`
rebuilds both levels to GDS and views, runs both whole sign-offs, the
tile's first, each with `--record`, then the project's own checks.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, review table, pictures |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Python reference model and its tests |
| `tb/`, `tests/` | testbenches, the lane monitor, generated cases and their generators |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, repair and view scripts, checks |
| `tools/` | synthesis script and the commands of the tools |
| `signoff/`, `designs/` | sign-off configuration, limits and open items |
| `runs/` | run table, run records and the sign-off figures (`signoff.csv`) |
