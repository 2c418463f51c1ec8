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

The routed top, with the tiles in two columns beside the spine and its
supply mesh over them, is `doc/images/trf_top.png`.

## RTL freeze

The RTL is frozen at commit `6692c3c`. The tile's die is 56.538 x 84.240
um with a core of 54.378 x 82.080 um (71.5% utilization at the
floorplan), and the top's die and core are 161.082 x 693.090 um. The
design holds 16 x 17,999 + 54,252 = 342,236 placed cells, against the
plan's 340,000 (run `top_final`). Section 12 of the specification gives
the figures, and later RTL changes need a reason from a report, a review
or a failing test.

## Targets and results

The targets are the specification's limits in `signoff/*.limits.toml` and
the plan's floorplan figures. Each result names the run that made it
(records in `runs/`) and the commit of its inputs. SS is the slow corner
with 5% OCV, FF the fast one.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Tile, whole sign-off | SIGNOFF PASS | SIGNOFF PASS | tile_signoff_4 | 5d8a44e |
| Tile setup at SS / hold at FF, routed | 709 ps, no negative slack | +26.3 ps / +9.7 ps | tile_signoff_4 | 5d8a44e |
| Tile static IR drop | at most 1% | 0.79% | tile_signoff_4 | 5d8a44e |
| Tile shape and utilization | 1.5:1, 72% | 1.51:1, 71.5% at the floorplan, 79.9% routed | tile_rtl_route | a3d8c06 |
| Top, whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass; DRC fails with 803 markers of M6.W.2 and M7.W.2 at the grid's via stacks (open); the missing figure record has since been written (01d4374) | top_signoff_2 | 7ccbe7e |
| Top setup at SS / hold at FF, routed and repaired | no negative slack | +6.9 ps / +1.2 ps at sign-off (flow +8.4 / +10.6) | top_signoff_2 | 7ccbe7e |
| Top router DRC, unrouted nets | 0 | 0, 0 | top_final | 7ccbe7e |
| Top global-route overflow | 0 | 116 tracks of the reserve (open) | top_final | 7ccbe7e |
| Top static IR drop | at most 2% | 1.22% | top_signoff_2 | 7ccbe7e |
| Flat timing, top with its tiles | no negative slack | setup +9.1 ps (SS), hold +9.0 ps (FF) | top_final, `make levels` | 7ccbe7e |
| Throughput, mean crossing spacing | at most 35 cycles | 35 | bench `test=workload` | 0d29827 |
| Latency, last beat to fired bits and bitmap | at most 96 cycles | 72 | bench `test=workload` | 0d29827 |
| SLVT share | at most 28% | tile 5.6%, top 5.6%, design 5.6% (routed) | vt_share, top_final | 7ccbe7e |
| Placed cells in all | about 340,000 | 16 x 17,999 + 54,252 = 342,236 | top_final | 7ccbe7e |
| Line and branch coverage | at least 90% | 99.8%, 98.6% | sign-off coverage, top | a9bc311 |
| Mutants caught, all / control | 85% / 70% | 100% / 85.0% | top_signoff_2 | 7ccbe7e |
| Scan shift, every chain of the routed netlists | all chains | tile 3 of 3, top 49 of 49 | top_final, `make scan-top` | 7ccbe7e |
| Equivalence, last netlist to RTL | proved | routed tile and repaired top proved | equiv_check, top_final | 7ccbe7e |

## Closed and open

Closed: the specification, interface and review table (`doc/`); the
reference model and its tests; the full RTL of both levels, frozen; the
top-level testbench (ten runs, passing on the RTL in both simulators), the
tile testbench at one, two and three lanes, and the four-state reset check;
the tile from synthesis to GDS and views, signed off (SIGNOFF PASS); the
top from synthesis through routing, a repair stage on the routed layout,
GDS and hand-off views (LEF, Liberty at SS, TT and FF, SPEF, SDC, netlist),
with setup and hold met in both modes at both corners, the power grid
joined to every tile and SRAM, and the drop within its limit from the
chip's bumps; the equivalence proofs of both levels' last netlists; scan
shift through every chain of both routed levels; the layout, route, SLVT,
flat timing and clock checks, each seen to fail on a bad input; the
clock report at every tile, on the routed top of run `top_clock_sram_feed`
(worst spine register 23.4 ps from its tile at SS), since the SRAMs' clock
buffers are fed apart from the register leaves beside them; `make
signoff`, which rebuilds every level to GDS and runs both whole sign-offs
and the project's own checks (its parts were run one by one, not as one
command from a clean checkout). CI takes about 53 minutes from a clean
clone, against an aim of 30.

Open, each listed in `signoff/pending` with its figure:

- the top's whole sign-off fails the DRC deck in two rules: the pads that
  the grid's via stacks leave on M6 in the spine (0.8 um, under the M8
  straps) and on M7 over the tiles (1.6 um, under the M9 straps) exceed the
  0.64 um maximum width (731 and 72 markers in the deck's 238 windows).
  Straps of at most 0.64 um would clear them; the grid, routing and a third
  whole run were not redone. Every other check of that run passes (28 in
  all), so the top is not signed off;
- the top's global route uses 116 tracks of the tenth of each layer held
  in reserve (the detailed route is clean).

Known weaknesses, not failures: three control mutants survive at the top
within the bar (two of the north reset domain in the window-word gate
enable, one of the phi-end compare in the accumulator's merge), and need
tests; the top's core clock tree is the tree
builder's own from the south-edge port, balanced against the tiles'
insertion delay, since a trunk with a tap at each tile row gave no lower
latency after the tree and 86 ps more once routed
(`runs/top_clock_trunk.rst`); the
tile's routed utilization is 79.9%, with about 3,000 hold cells on scan
links; coverage points `trf_axil.sv:114/120` need a master that withdraws
a request; a new `ORBIT_LENGTH` takes up to 8 cycles to act (the
specification says so, and the bench avoids that window); the tile bench
runs in Verilator only, which sets `LANES` by parameter. The kit has no
layout for `fakeram_256x128`, so the top's GDS holds each SRAM as an empty
cell and sign-off takes it as a black box.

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
`place-top`, `route-top`, `eco-top`, `gds-top`, `views-top`) rebuilds
from the committed files into `build/`; `make levels` runs flat timing
and the clock report on the repaired top, and `make signoff` rebuilds
both levels to GDS and runs both whole sign-offs, the tile's first, then
the project's own checks. `make views` builds the top's hand-off views,
and `make views-check` reads them back against each other and the flow's
timing (`doc/integration.rst`, section 9).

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
