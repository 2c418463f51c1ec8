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

Release 1.5 ships both parts with ECO 3, which mends the ring's idle
time-out (`eco/ring_idle.patch`, specification sections 7.1 and 15): an
opening in the last five cycles before the clear no longer loses the
crossing before it. The 1.41 GHz part is ECO 3 made in the metal layers
alone on ECO 2 (`make eco3`), with four spare cells; the 1.50 GHz grade is
ECO 3 made as a functional patch of two gates on its routed top (`make
GRADE=1500 eco3`). Both are signed off against a bound of 20 ps on the
skew between the `clk` and `axil_clk` pins, which their constraints carry
(`doc/integration.rst` sections 5 and 16, run record
`runs/top_eco3.rst`).

Release 1.4 shipped the 1.41 GHz part as ECO 2 made in the metal layers
alone on a new base with spare cells, beside the 1.50 GHz grade of
release 1.3. The spare-cell base (`trf_top_spare`, `make VARIANT=spare
TARGET`) is the top of release 1.2's function with 72 groups of 15 spare
cells fixed in the spine before global placement (section 5 of
`doc/floorplan.rst`, runs in `runs/spare_base.rst`). ECO 2
(`eco/overflow_fire.patch`, specification section 14) makes an
overflowed crossing fire every bit that `FIRE_MASK` enables and sets
`ID` to 0x54524603; it is made on the base's routed and filled database
with 12 of its spares and new wires only (`make eco2`, run record
`runs/top_eco2.rst`).

Release 1.3 adds a faster grade of the same block: the function of
release 1.2 closed at 666 ps (1.50 GHz) on the released outline, ports,
pins and supply straps, as a drop-in for the 1.41 GHz part, which stays
buildable and signed off beside it. The grade's plan is section 4 of
`doc/floorplan.rst`, its runs are recorded in `runs/grade_1500.rst`, and
`make GRADE=1500 TARGET` builds any target of it in folders of its own
(`build/trf_tile_1500`, `build/trf_top_1500`).

Release 1.2 adds ECO 1, a fired-bit mask (`FIRE_MASK` at 0x030), to the
top as a functional patch on the routed and repaired top of release 1.1.
The RTL under `rtl/` stays that of release 1.1, and `make` still
rebuilds release 1.1 exactly. The patch is `eco/fire_mask.patch`, applied
to a copy in `build/trf_top_eco1/src`, and the specification gives it in
its section 13.

![Routed trf_tile, 56 x 84 um](doc/images/trf_tile.png)
![Routed trf_top, 161 x 693 um, nets hidden](doc/images/trf_top.png)
![Cells of the top's units and the global route's overflow](doc/images/trf_top_map.png)

![ECO 1 on the spine: patch cells red, removed cells blue, reserve tracks black](doc/images/trf_top_eco1_patch.png)

![Routed spare-cell base, nets hidden](doc/images/trf_top_spare.png)
![Cells of the base's units and its global route's overflow](doc/images/trf_top_map_spare.png)
![ECO 2 on the spine: spares taken red, free spares green, changed nets blue](doc/images/trf_top_eco2_change.png)
![ECO 3 on the 1.41 GHz part, south band: spares taken red, other spares green, changed nets blue](doc/images/trf_top_eco3_change.png)
![ECO 3 on the grade, south band: the two new gates red](doc/images/trf_top_1500_eco3_patch.png)

![Routed trf_top of the 1.50 GHz grade, nets hidden](doc/images/trf_top_1500.png)
![Cells of the grade top's units and its global route's overflow](doc/images/trf_top_map_1500.png)

The middle picture is the routed top of release 1.1 with every net
hidden: the tiles in two columns beside the spine, and the SRAM block of
two columns with the strip between their pin edges. The right one is
drawn by `flow/common/congestion_map.py` from the same layout: each unit's
named cells in its colour (input and sorters blue, register file purple,
union orange, broadcast and delay stages teal, return stages red, ring
green, readout and AXI4-Lite light green, buffers and the rest grey) and
the 8 gcell edges over the global route's capacity as red marks, seven of
them at the SRAM columns' pin edges. The same layout with its M8 and M9 mesh is
`doc/images/trf_top_mesh.png`. The last picture, drawn by
`flow/eco1/patch_map.py` (`make picture-eco1`), is the spine of the ECO 1
top from the SRAM block up: the patch's 91 cells in red, the places of
the 31 cells that it removed as blue frames, and the 16 gcell edges of
its global route over capacity in black, all in the strip below the
patch. The next two pictures are the spare-cell base and its map, drawn
the same way (`make VARIANT=spare picture-top`), with its 12 listed
gcell edges over the global route's capacity at the SRAM columns' pin
edges; its mesh is `doc/images/trf_top_mesh_spare.png`. The picture
after them, drawn by `flow/eco2/change_map.py` (`make picture-eco2`), is
the spine around fire stage 0 in ECO 2: the spares that the change took
in red, the free spares in green and the 35 changed nets of the fired
bits as blue lines from each driver to its loads (the mask copies run
north to the register file). The two after it are ECO 3 (`make
picture-eco3`, `make GRADE=1500 picture-eco3`): on the 1.41 GHz part the
south band around the ring's idle count, with the four spares that ECO 3
took in red, the other spare cells (those that ECO 2 took among them) in
green and the 9 changed nets in blue; on the grade a 20 um window there,
with its two new gates in red. The last two pictures are the grade's
routed top and its map (`make GRADE=1500 picture-top`), with the 12
gcell edges over the global route's capacity at the SRAM columns' pin
edges. The grade's tile is `doc/images/trf_tile_1500.png` and its mesh
`doc/images/trf_top_mesh_1500.png`.

## Release 1.5

Release 1.5 ships both parts with ECO 3 (`runs/top_eco3.rst`). The
ring's idle time-out lost the crossing before it when another crossing
opened in the clear's last five cycles, because the opening reaches the
ring four cycles late. `eco/ring_idle.patch` restarts the idle count at
0 when the opening arrives, so the clear lands in cycle `O + 17,925` and
every opening up to `O + 17,919` cancels it (specification sections 7.1
and 15). The patch carries the model, 24 model tests, and a bench run
`ring_idle` built from the failing input, with the second opening at each
of `O + 17,914` to `O + 17,920` and reads on both sides of the clear; it
fails on the RTL without the change (12 mismatches) and passes with it,
and five planted faults of the change each fail it. `ring_idle` runs in
the project's bench and in CI, and not in sign-off's bench, which holds
twelve runs and repeats them for gate simulation and mutants.

The 1.41 GHz part is ECO 3 made in the metal layers alone on ECO 2 (`make
eco3`): two spare INV and two spare NOR2 make bits 0 and 2 of the idle
count's D take `AND NOT crossing_open`, with every cell, filler and tap of
ECO 2 in place and 9 nets rerouted on M1 to M6. The grade is ECO 3 made
as a functional patch of two AND2 gates on its routed top (`make
GRADE=1500 eco3`), with no cell moved. Both parts' constraints
(`constraints/trf_top_eco3.sdc`, `constraints/trf_top_1500_eco3.sdc`)
bound the skew between the `clk` and `axil_clk` pins at 20 ps either way,
as clock uncertainty on every path between the two clocks, and section 5
of `doc/integration.rst` gives that bound and the skew that each final
layout tolerates: 24.0 ps with `axil_clk` early and 47.0 ps late on the
1.41 GHz part, 32.8 ps and 61.8 ps on the grade.

The whole sign-off runs in the development build (inputs of `93f1916`,
runs `eco3_signoff_1` and `eco3_1500_signoff_1`, with the tiles' runs
beside them) gave:

    SIGNOFF PASS trf_tile: 27 passed
    SIGNOFF PASS trf_tile_1500: 28 passed
    SIGNOFF PASS trf_top_eco3: 31 passed
    SIGNOFF PASS trf_top_1500_eco3: 31 passed

Release 1.5 is declared at commit `24f1378`. Its `make signoff` ran in a
clean clone of `9d58e1c` with an empty build folder (run `release_1_5`,
`runs/release_1_5.rst`), which was moved on to `24f1378` while it built,
through three commits that change only checks that had not run yet. It
built every level to GDS and views and gave, each run with `--record`:

    SIGNOFF PASS trf_tile: 27 passed
    SIGNOFF PASS trf_top_eco3: 31 passed
    SIGNOFF PASS trf_tile_1500: 28 passed
    SIGNOFF PASS trf_top_1500_eco3: 31 passed

The project's own checks then passed on all four levels (scan, route
check, levels, equivalence and its fault run, views, the metal-only check
and its fault run on the 1.41 GHz part, the bench with `ring_idle`, the
clock-pin skew check and its fault run, supply pins), and `make signoff`
ended with exit 0 after 154.7 minutes (02:38 to 05:13 UTC). Its build
folder peaked at 16.96 GB, with 2.66 GB of planted copies beside it, and
every recorded figure equals the development build's. `rtl/`, `tb/`,
`eco/fire_mask.patch` and the limits files equal their locked copies
(`signoff lock` passes).

## Release 1.4

Release 1.4 is declared at commit `58e4c62`. Its `make signoff` ran in a
clean clone of that commit with an empty build folder (run `release_1_4`,
`runs/release_1_4.rst`). It checked the free disk against its need,
built every level to GDS and views (the release's tile and top and ECO 1
to their repaired layouts, the spare base, ECO 2, and the grade's tile
and top), and ran the five sign-offs, each with `--record`. ECO 2's
sign-off was stopped 502 s in by the machine's out-of-memory killer,
while two whole sign-offs of the development build and CI ran beside the
release run on the same machine; it was run again in the same clone with
the same command, and ECO 2's own checks after it. The five sign-offs
gave:

    SIGNOFF PASS trf_tile: 27 passed
    SIGNOFF PASS trf_top_spare: 30 passed
    SIGNOFF PASS trf_top_eco2: 31 passed (run again)
    SIGNOFF PASS trf_tile_1500: 28 passed
    SIGNOFF PASS trf_top_1500: 30 passed

The project's own checks passed on the tile, the base and the grade in that run, and on ECO 2 after its run again (scan, route check, levels, equivalence, views, lane monitor, supply pins, metal-only check). `make signoff` ran from 15:37 to 18:09 UTC (151 minutes, with
the ECO 2 run again inside it), and its build folder peaked at
22.9 GB with 2.1 GB of planted copies beside it (the file system rose
by 33.4 GB, with every other process on it counted). `signoff run
--release` ran on the tile, the grade's tile and the base of that build:

    SIGNOFF PASS trf_tile: 28 passed
    SIGNOFF PASS trf_tile_1500: 29 passed
    SIGNOFF PASS trf_top_spare: 31 passed

It was not run on ECO 2 and the grade's top: run side by side, a third
top run was killed for memory, and run one after the other they did not
fit the session; they stay open. `rtl/`, `tb/`, `eco/fire_mask.patch`
and the limits files equal their locked copies (`lock` passed in every
run).

The base is the top of release 1.2's function, synthesized afresh from
ECO 1's patched RTL at 709 ps, on the released tile, with the released
ports, pins, pin order, outline, supply pins and M8 and M9 straps (its
`frozen` table holds the first four to the ECO 1 top, and `make
VARIANT=spare supply-pins` the rest). Its 72 spare groups (1,080 cells,
117.6 um2, 1.3% of the top's cell area) stand on a grid whose pitch comes
from the legs of a series gate (`make spare-pitch`), denser by the
register file, the union and fire stage 0, and the south band; every
input is tied through the group's own ties, every output is open, the
flop's clock is on a tree leaf, and no chain holds a spare flop. Before
the whole base, sign-off's structure, equivalence, RTL and frozen checks
were tried on a placed base and its timing checks on a routed one; no
`[[allow]]` entry was needed. The base's routed repair aims at 30 ps
rather than 12, since sign-off read a transport stage that crosses the
die 24 ps worse than the flow (`runs/crossing_gap.rst` traced such gaps
to sign-off's extraction, which hangs a straight wire's coupling at its
far end).

ECO 2 took eight spare OAI21 beside fire stage 0 (one a bit), a spare
buffer on the overflow term, and a spare INV, NAND2 and buffer for `ID`
bit 0 at the response stage. The base has no net for the overflow term
alone: synthesis merged it with the union's reset into `last_overflow`'s
next state, so the patch is written to that term (`rst_n &&
overflow_any`), which the base carries, and no fire leaves in reset. The
change kept every cell, filler and tap of the base (`base_layers` in its
`frozen` table, and `make metal-only-eco2`), and rerouted the 43 nets it
changed. Its worst path is the overflow term's into fire stage 0, whose
slack fell from +117 ps in the base to +1.2 ps in the flow; sign-off
reads it at +21.4 ps (bit 4), and the design's worst setup, +17.7 ps, is
the base's own path between the request stages. The mask set of the revision is the layers
whose shapes changed between the base's and ECO 2's GDS (`make
layers-eco2`): M1 to M7 and V1 to V6 (M1 only for the pads of the first
vias), against the M2 to M5 that the plan expected, since the router took
M6 and M7 for parts of the rerouted nets; M8, M9 and their vias do not
change, and no cell, filler or tap differs.

## Release 1.3

Release 1.3 is release 1.2 with the 1.50 GHz grade beside it. `make
signoff` ran in a clean clone of `3c68b25` with an empty build folder
(moved on to `6dbd292`, which corrects two of the project's checks and no
layout input, before any check that those commits change had run). It
rebuilt every level to GDS and views, the release's tile and top, ECO 1,
and the grade's tile and top. The ECO 1 sign-off stopped when the
machine's disk filled; after old scratch builds were deleted, the run was
taken up in the same clone with the ECO 1 sign-off's own command and
`make signoff -o signoff-tile -o signoff-top -o signoff-eco1`, which ran
the rest in `make signoff`'s order (run `top_release_5`,
`runs/release_1_3.rst`). The five sign-offs, each with `--record`, gave:

    SIGNOFF PASS trf_tile: 27 passed
    SIGNOFF PASS trf_top: 29 passed
    SIGNOFF PASS trf_top_eco1: 31 passed
    SIGNOFF PASS trf_tile_1500: 28 passed
    SIGNOFF PASS trf_top_1500: 30 passed

The project's own checks then passed on the release, ECO 1 and the grade
(on the grade: scan shift, routed results, flat timing, accumulator
group, clock report, SLVT share, equivalence, views read back, the lane
monitor at 666 ps, supply pins), and the command ended with exit 0. The
release's tile and top
rebuilt to the same routed DEF as in release 1.2, and every recorded
sign-off figure of the tile, the release top and the ECO 1 top came out
as release 1.2's (`runs/signoff.csv` unchanged for them). `rtl/`, `tb/`, `eco/fire_mask.patch` and
the four limits files equal their locked copies, and `signoff run --only
lock` passes for all five configurations.

The grade is the tile of `rtl/` and the top of ECO 1's patched RTL,
synthesized afresh, both at 666 ps with the release's scripts; its own
settings (`flow/tile/settings_1500.tcl`, `flow/top/settings_1500.tcl`)
fix the tile's core to the released one and give the top's routed repair
35 ps more setup uncertainty on the crossing from `clk` into `axil_clk`,
which sign-off read 33.5 ps worse than the flow. Both levels take every
signal pin from the released layouts, and their LEFs equal the released
ones byte for byte. Sign-off's `frozen` check holds the grade's ports,
pins, pin order and outline to the released tile and the ECO 1 top; it
compares signal pins only, so the project's `make GRADE=1500 supply-pins`
holds the supply pins and the top's M8 and M9 straps, and that item stays
listed in `signoff/pending` with a reason that starts with `tool:`.

Open for the grade, in `signoff/pending`: its global route uses 15 tracks
of the reserve at the SRAM pin edges, against 8 for the release. The
routing gate of the plan (overflow no worse than the release's, and each
class on the global routes no worse than the release's reading less
43 ps) was not met in three changes tried; the top was routed on the run
closest to it, and its detailed route is clean and meets timing. By the
project's own bar the grade's top is therefore not signed off, as for
the release's and ECO 1's tops.

## Release 1.2

Release 1.2 is release 1.1 with ECO 1, the fired-bit mask, patched into
the routed top. One `make signoff` in a clean clone of `fc5f345` with an
empty build folder rebuilt the tile, the release top and the ECO 1 top to
GDS and views and signed off all three (run `top_release_4`, 90 minutes,
`runs/release_1_2.rst`):

    SIGNOFF PASS trf_tile: 27 passed
    SIGNOFF PASS trf_top: 29 passed
    SIGNOFF PASS trf_top_eco1: 31 passed

The project's own checks then passed on both tops and the tile, and the
command ended with exit 0. The release top and its tile rebuilt exactly
as in release 1.1 (the same routed DEF), and the ECO 1 top keeps the
release's ports, pins, outline, LEF and the place of every cell that it
does not remove. `rtl/` equals its locked copy, and `signoff run
--only lock` passes for all three configurations.

ECO 1's top is signed off by the command. As for release 1.1, one item of
the project's own stays open in `signoff/pending`: its global route uses
18 tracks of the reserve in the strip between the SRAM columns, none on a
net of the patch (against 11 for the same route of the release's
placement). By the project's own bar the ECO 1 top is therefore not
signed off either. ECO 1 is recorded in `runs/top_eco1.rst`.

## Release 1.1

Release 1.1 is the layout of commit `47224af`, built and taken through both
sign-offs by one `make signoff` in a clean clone of `21cbe3f` with an empty
build folder (run `top_release_2`, `runs/release_1_1.rst`):

    SIGNOFF PASS trf_tile: 26 passed
    SIGNOFF PASS trf_top: 28 passed

The tile is signed off. The top passes the sign-off command, but one of
the project's own items stays open and is listed in `signoff/pending`: 8
tracks of the global route's reserve at the SRAM pin edges (below). By
the project's own bar the top is therefore not signed off. The release
bars were then run on the build of the repeat run `top_release_3`
(`signoff run --release`, one level at a time):

    SIGNOFF PASS trf_tile: 28 passed
    SIGNOFF PASS trf_top: 30 passed

The command does not read the project's own pending row, so the top's
release verdict does not sign it off by the project's bar either.

The project's own checks of that run passed up to the read-back of the
views, whose Liberty items failed, because the check compared a view
written with `scan_en` free against the block timed with it held. The
check was corrected in `ccf0fe3`, and it still fails on its planted
faults. A second `make signoff` in a clean clone of `ccf0fe3` (run
`top_release_3`) ended with exit 0, with the same verdict lines and
figures and every own check passing. The commits after `21cbe3f` change
no layout input, apart from a comment in the view script. The figures
below are of the release unless a row names another run, and each row
gives the commit of its inputs. Release 1.0, the layout of commit
`2b15f86`, is recorded in `runs/release.rst`.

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
the plan's floorplan figures. The first table gives the two parts that
release 1.5 ships, from the whole sign-off runs `eco3_signoff_1` and
`eco3_1500_signoff_1` and the project's checks in the development build
(layouts of runs `top_eco3_1` and `top_eco3_1500_1`, inputs of `93f1916`,
`runs/top_eco3.rst`); their tiles are release 1.4's, signed off again
with the same recorded figures. The second table gives the earlier
releases.

| Target | Limit | 1.41 GHz part (ECO 3 on ECO 2) | 1.50 GHz part (ECO 3 on the grade) |
| --- | --- | --- | --- |
| Top, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| Tile, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (the released tile) | SIGNOFF PASS, 28 checks (the grade's tile) |
| Top setup at SS / hold at FF | no negative slack | +17.7 ps / +4.0 ps (hold: the `axil_clk` to `clk` crossing with the 20 ps skew bound) | +18.9 ps / +8.8 ps |
| Skew between the clock pins tolerated, least of SS and FF | at least the 20 ps bound | 24.0 ps `axil_clk` early, 47.0 ps late | 32.8 ps early, 61.8 ps late |
| Top static IR drop | at most 2% | 1.80%, estimate | 1.87%, estimate |
| Top power on the workload | (no limit) | 153.7 mW at TT, estimate | 156.9 mW at TT, estimate |
| Top DRC (deck), router DRC, unrouted nets | 0 | 0, 0, 0 | 0, 0, 0 |
| Top global-route overflow | 0 | 11 tracks of the reserve at the SRAM pin edges (open) | 15 tracks, as the grade top's (open) |
| Change: cells added / removed / resized / moved, nets rerouted | 0 / 0 / 0 / 0 / 30 and 6 / 0 / 0 / 0 / 20 at most | 0 / 0 / 0 / 0 / 9, 4 spares taken | 2 / 0 / 0 / 0 / 5 |
| Frozen start | no change | ECO 2 with `base_layers`; supply pins and straps equal to the ECO 1 top | the grade top with `placement`; supply pins and straps equal to the ECO 1 top |
| Faults planted in the change | each caught | 8 of 8 in sign-off, 5 of 5 on `ring_idle` | 8 of 8 in sign-off, 5 of 5 on `ring_idle` |
| Line and branch coverage | at least 90% | 99.8%, 99.3% | 99.8%, 99.3% |
| Mutants caught, all / control | 85% / 70% | 100% / 100% | 100% / 100% |
| Throughput and latency | 35 and 96 cycles at most | 35, 72 | 35, 72 |
| CI from a clean clone, empty HOME, alone | passes, aim 30 minutes | passes in 63 minutes (3,790 s, `8083778`), over the aim (open) | the same run |
| Project's checks (scan, route, levels, equivalence, views, bench with `ring_idle`, supply pins) | pass | pass (run `release_1_5`; `make bench-eco3-faults` 5 of 5) | pass (run `release_1_5`; `make GRADE=1500 bench-eco3-faults` 5 of 5) |

 Each result names the run that made it
(records in `runs/`) and the commit of its inputs. SS is the slow corner
with 5% OCV, FF the fast one. The grade's limits are those of release
1.2 at 666 ps (`signoff/*_1500.limits.toml`); its sign-off and check
figures come from run `top_release_5` (`runs/release_1_3.rst`) unless a
row names another. The figures of the spare base and ECO 2 come from the
whole sign-off runs `spare_signoff_1` and `eco2_signoff_1` and the
project's checks in the development build (`runs/release_1_4.rst`), on the
layouts of runs `spare_base_3` (inputs of `0326e7d`) and `top_eco2_5`
(`95ae359`); the release run `release_1_4` rebuilt both and recorded the
same figures (`runs/signoff.csv` unchanged by it).

| Target | Limit | Release 1.1 | ECO 1 (release 1.2) | 1.50 GHz grade (release 1.3) | Spare base (release 1.4) | ECO 2 (release 1.4) | Runs | Commits |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Tile, whole sign-off | SIGNOFF PASS | SIGNOFF PASS | the same tile | SIGNOFF PASS, 28 checks (666 ps) | the released tile, SIGNOFF PASS again (28 checks, figures as recorded) | the released tile | tile_signoff_6; tile_1500_signoff_3; tile_signoff_9 | 47224af; 3c68b25; 0326e7d; 95ae359 |
| Tile setup at SS / hold at FF, routed | 709 ps (666 ps for the grade), no negative slack | +29.1 ps / +2.0 ps | the same tile | +23.6 ps / +3.8 ps at 666 ps | the released tile | the released tile | tile_signoff_6; tile_1500_signoff_3; tile_signoff_9 | 47224af; 3c68b25; 0326e7d; 95ae359 |
| Tile static IR drop | at most 1% | 0.81% (VSS), 0.62% (VDD) | the same tile | 0.99% (VSS), 0.63% (VDD) | the released tile | the released tile | tile_signoff_6; tile_1500_signoff_3; tile_signoff_9 | 47224af; 3c68b25; 0326e7d; 95ae359 |
| Tile shape and utilization | 1.5:1, 72% | 1.51:1, 71.5% at the floorplan, 76.3% routed with 449 hold cells | the same tile | the release's core and die, 76.2% routed with 301 hold cells (445 in the release's routed netlist, counted alike) | the released tile | the released tile | tile_signoff_6; tile_1500_2 | 47224af; 3c68b25 |
| Top, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks (666 ps) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | top_signoff_4; top_eco1_signoff_3; top_1500_signoff_3; spare_signoff_1; eco2_signoff_1 | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Top setup at SS / hold at FF, routed and repaired | no negative slack | +28.6 ps / +11.3 ps at sign-off (flow +33.2 / +9.7) | +26.7 ps / +11.3 ps at sign-off (flow +33.2 / +9.7) | +18.9 ps / +8.8 ps at sign-off (flow +17.5 / +11.0) | +17.7 ps / +10.9 ps at sign-off (flow +31.6 / +12.0) | +17.7 ps / +10.9 ps at sign-off, fire paths +21.4 ps (flow +1.2 / +12.0) | top_signoff_4; top_eco1_signoff_3; top_1500_signoff_3; spare_signoff_1; eco2_signoff_1; spare_base_3; top_eco2_5 | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Top DRC (deck, beyond the stock rules) | 0 | 0 in the default draw and in draws 7 and 19 | 0 in the default draw | 0 in the default draw | 0 in the default draw | 0 in the default draw | top_signoff_4; top_eco1_signoff_3; top_1500_signoff_3; spare_signoff_1; eco2_signoff_1 | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Top router DRC, unrouted nets | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | top_release_2; top_release_4; top_release_5; spare_base_3; top_eco2_5 | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Top global-route overflow | 0 | 8 tracks of the reserve at the SRAM pin edges (open) | 18 tracks in the same strip, no net of the patch among them (open) | 15 tracks of the reserve at the SRAM pin edges (open) | 17 tracks of the reserve at the SRAM pin edges, no spare net among them (open) | 16 tracks (`make grt-eco2`), no changed net among them (open) | top_release_2; top_release_4 (`make grt-eco1`); top_release_5; spare_base_3; top_eco2_5 (`make grt-eco2`) | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Top static IR drop | at most 2% | 1.81% (VDD), 1.09% (VSS), estimates | 1.81% (VDD), 1.09% (VSS), estimates | 1.87% (VDD), 1.23% (VSS), estimates | 1.80% (VDD), 1.11% (VSS), estimates | 1.80% (VDD), 1.11% (VSS), estimates | top_signoff_4; top_eco1_signoff_3; top_1500_signoff_3; spare_signoff_1; eco2_signoff_1 | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Top power on the workload | (no limit) | 154.6 mW at TT, estimate | 154.7 mW at TT, estimate | 156.9 mW at TT, estimate | 153.7 mW at TT, estimate | 153.7 mW at TT, estimate | top_signoff_4; top_eco1_signoff_3; top_1500_signoff_3; spare_signoff_1; eco2_signoff_1 | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| ECO frozen release: ports, pins, pin order, outline, placement | no change | -- | 0 changes, 31 listed removals | ports, pins, pin order, outline: 0 changes against the ECO 1 top and the release tile; supply pins and M8/M9 straps equal (`make GRADE=1500 supply-pins`) | ports, pins, pin order, outline: 0 changes against the ECO 1 top; supply pins and M8/M9 straps equal (`make VARIANT=spare supply-pins`) | ports, pins, pin order, outline and `base_layers`: 0 changes against the base | top_eco1_signoff_3; top_1500_signoff_3; spare_signoff_1; eco2_signoff_1; `make VARIANT=spare supply-pins` | fc5f345; 3c68b25; 0326e7d; 95ae359 |
| ECO cells added / removed / resized, nets rerouted | 116 / 31 / 0 / 485 at most | -- | 91 / 31 / 0 / 450 | -- | -- | 0 / 0 / 0 / 93 against 0 / 0 / 0 / 110 (bound refined once, from 90) | top_eco1_signoff_3; eco2_signoff_1 | fc5f345; 0326e7d; 95ae359 |
| ECO faults planted in the patch | each caught | -- | 4 of 4 caught by the bench | -- | -- | 4 of 4 caught by the bench | top_eco1_signoff_3; eco2_signoff_1 | fc5f345; 0326e7d; 95ae359 |
| Flat timing, top with its tiles | no negative slack | setup +25.4 ps (SS), hold +2.3 ps (FF) | setup +25.4 ps (SS), hold +2.3 ps (FF) | setup +20.1 ps (SS), hold +4.2 ps (FF) | setup +25.4 ps (SS), hold +2.3 ps (FF) | setup +1.2 ps (SS, fire stage 0), hold +2.3 ps (FF) | top_release_2; top_release_4, `make levels-eco1`; top_release_5; `make VARIANT=spare levels`; `make levels-eco2` | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Accumulator group in each tile instance | no negative slack | +46.6 ps setup (SS), +10.7 ps hold (FF) in all 16, within 0.1 ps of the tile alone | +46.6 ps setup (SS), +10.7 ps hold (FF) in all 16 | +23.1 ps setup (SS), +7.9 ps hold (FF) in all 16, as in the tile alone | +46.6 ps setup (SS), +10.8 ps hold (FF) in all 16, as in the tile alone | +46.6 ps setup (SS), +10.8 ps hold (FF) in all 16 | top_release_2; top_release_4, `make levels-eco1`; top_release_5; `make VARIANT=spare levels`; `make levels-eco2` | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Clock report, spine registers on tile ports | within 35.5 ps of the tile (33.3 ps at 666 ps) | 16 of 16 tiles, worst +26.0 ps (`u_tile_e3`, SS) | 16 of 16 tiles, worst +26.0 ps (`u_tile_e3`, SS) | 16 of 16 tiles, worst +32.3 ps (`u_tile_e7`, SS) against 33.3 ps | 16 of 16 tiles, worst +29.7 ps (`u_tile_e5`, SS) | 16 of 16 tiles, worst +29.7 ps (`u_tile_e5`, SS) | top_release_2; top_release_4, `make levels-eco1`; top_release_5; `make VARIANT=spare levels`; `make levels-eco2` | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Throughput, mean crossing spacing | at most 35 cycles | 35 | 35 | 35 | 35 | 35 | top_signoff_4; top_eco1_signoff_3 (bench check); top_1500_signoff_3; spare_signoff_1; eco2_signoff_1 | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Latency, last beat to fired bits and bitmap | at most 96 cycles | 72 | 72 | 72 | 72 | 72 | top_signoff_4; top_eco1_signoff_3 (bench check); top_1500_signoff_3; spare_signoff_1; eco2_signoff_1 | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Back-to-back merges in every lane | all 32 lanes | 32 of 32 (`test=lanes`), lane monitor on the RTL | not run on the patched copy | 32 of 32, lane monitor on the patched copy at 666 ps (`make GRADE=1500 bench`) | 32 of 32 (`make VARIANT=spare bench`, the RTL of release 1.2) | 32 of 32 (`make bench-eco2`, the copy with both patches) | `make bench`; top_release_5; `make VARIANT=spare bench`; `make bench-eco2` | 41cebea; 3c68b25; 0326e7d; 95ae359 |
| SLVT share | at most 28% | tile 7.64%, top 4.51%, design 7.07% (routed) | top 4.50%, design 7.07% (`make vt-share-eco1`) | tile 7.85%, top 4.86%, design 7.34% | top 3.35%, design 6.90% | top 3.35%, design 6.90% | top_release_2, vt_share; top_release_4; top_release_5; `make VARIANT=spare levels`; `make levels-eco2` | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Placed cells in all | about 340,000 | 16 x 17,999 + 54,446 = 342,430 placed; 16 x 18,657 + 65,740 = 364,252 routed | 16 x 18,657 + 65,800 = 364,312 routed | 16 x 18,601 + 60,834 = 358,450 routed | 16 x 18,657 + 62,264 = 360,776 routed, 1,080 of them spares | the base's cells, 12 spares taken | top_release_2; top_eco1_signoff_3; top_1500_signoff_3; spare_base_3 | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Line and branch coverage | at least 90% | 99.8%, 99.3% | 99.8%, 99.3% | 99.8%, 99.3% | 99.8%, 99.3% | 99.8%, 99.3% | top_signoff_4; top_eco1_signoff_3; top_1500_signoff_3; spare_signoff_1; eco2_signoff_1 | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Mutants caught, all / control | 85% / 70% | 100% / 100% (top), 96.7% / 95.0% (tile) | 100% / 100% | 100% / 100% (top), 96.7% / 95.0% (tile) | 100% / 100% | 100% / 100% | top_signoff_4; tile_signoff_6; top_eco1_signoff_3; top_1500_signoff_3; tile_1500_signoff_3; spare_signoff_1; eco2_signoff_1 | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Scan shift, every chain of the routed netlists | all chains | tile 3 of 3, top 49 of 49 | 49 of 49, 94,669 flops | tile 3 of 3, top 49 of 49, 94,669 flops | 49 of 49, 94,669 flops; 72 spare flops outside the chains | 49 of 49, 94,669 flops | top_release_2; top_release_4; top_release_5; `make VARIANT=spare scan-top`; `make scan-eco2` | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Equivalence, last netlist to RTL | proved | routed tile and repaired top proved | patched RTL to its synthesis to the patched layout, proved | routed tile and repaired top proved against their RTL (the top's the patched copy) | repaired top proved against ECO 1's patched RTL | the copy with both patches to its synthesis to the changed layout, proved | top_release_2; top_release_4; top_release_5; `make VARIANT=spare equiv-top`; `make equiv-eco2` | 47224af; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| Hand-off views read back | every item | 21 of 21 items pass | 21 of 21 items pass, LEF equal to the release's | 21 of 21 items pass, LEF equal to the release's | pass (`make VARIANT=spare views-check`) | pass (`make views-check-eco2`) | top_release_3 (`make views-check`); top_release_4 (`make views-check-eco1`); top_release_5; `make VARIANT=spare views-check`; `make views-check-eco2` | ccf0fe3; fc5f345; 3c68b25; 0326e7d; 95ae359 |
| CI from a clean clone, empty HOME | passes, aim 30 minutes | passes in 18 minutes, alone on the machine | passes in 15 minutes (885 s) alone on the machine, the patch's part (`eco1-timed`) in 217 s | passes in 48 minutes (2,859 s), niced beside the release run on a loaded machine; not yet timed alone | passes in 74 minutes (4,415 s) from a clean clone of `b6134a9`, niced beside the release 1.4 run and two whole sign-offs; not timed alone | the same run | `.ci/run`; `.ci/run` | 64f8037; bb7e057; 6dbd292; b6134a9 |

## Closed and open

Release 1.5 closed: the ring's idle time-out mended in both parts as ECO
3, with its specification (sections 7.1 and 15), model, tests, bench run
`ring_idle` and five planted faults; the 1.41 GHz part's change made in
the metal layers alone on ECO 2, and the grade's as a functional patch of
two gates, both found by query and proved equal to their patched RTL in
two steps; the bound on the skew between the clock pins in both parts'
constraints, held by sign-off, with the skew that each final layout
tolerates in section 5 of the integration notes; the route check, flat
timing, the accumulator group, the clock report and the SLVT share each
holding a listed miss to the figure in its row, with fault runs; CI
running coverage and mutants on the RTL of both parts that ship; the
review rows T1 to T4 and the run record `runs/top_eco3.rst`.

Open for release 1.5, listed in `signoff/pending` with their figures:
ECO 3's global routes use 11 tracks of the reserve on the 1.41 GHz part
and 15 on the grade, all at the SRAM columns' pin edges with no net of
the change among them, and their detailed routes are clean. Sign-off's
`frozen` check still leaves supply pins out (the `tool:` row, tried
again with this release's runs), and `make supply-pins-eco3` stands in.
`signoff run --release` was not run on the four configurations that ship
in this session. CI, with coverage and mutants on the RTL of both parts,
passed from a clean clone of `8083778` with an empty HOME, alone on the
machine, in 3,790 s (63 minutes, 05:13 to 06:16 UTC). That misses the
aim of 30 minutes and the hour by 3 minutes: the function list now holds
two coverage and mutant draws (about 14 minutes each under load) and the
layout list builds and checks seven tops. Nothing was left out of CI to
meet the aim; this stands as a miss.

Known weaknesses of release 1.5: the 20 ps bound sits 4.0 ps inside the
1.41 GHz part's early limit at FF (the hold of `u_axil.request_data` into
`u_req_stage_0`); `ring_idle` stays out of sign-off's bench (twelve runs
at most, each repeated for gate simulation and mutants), so sign-off's
`faults` check holds four of ECO 3's five faults and the fifth, a clear
one cycle late, is caught only by the project's `make bench-eco3-faults`;
every crossing of `ring_idle` is one jet beat with a step of 1, and
second openings at `O + 17,921` to `O + 17,924`, an accept waiting across
the clear and a read delayed by a ring write in the clear's cycle are
covered by the model tests alone; `ID` does not change with ECO 3, so
software cannot tell a part with it from one without; ECO 3's
equivalence fault ends undecided rather than different, on the register
that the planted gate drives, and is taken as caught on that name; the
change picture of the 1.41 GHz part shows the spares that ECO 2 took in
green with the free ones.

Closed: the specification, interface and review table (`doc/`); the
reference model and its tests; the full RTL of both levels, frozen; the
top-level testbench (twelve runs, passing on the RTL in both simulators,
with a lane monitor that prints every lane's back-to-back merges), the
tile testbench at one, two and three lanes, and the four-state reset
check; both levels from synthesis to GDS and hand-off views, each signed
off by one `make signoff` from a clean checkout; the top's power grid,
whose via stacks keep to the deck's width rules, joined to every tile and
SRAM with the drop within its limit from the chip's bumps; the routed
repair stage, whose timing reads outputs and the `axil_clk` to `clk`
crossing as sign-off does, with a setup margin of 12 ps that covers the
flow's lead over sign-off (`runs/flow_signoff_gap.rst`); the clock
report at every tile, after the leaf buffers on the tiles' clock pins
are sized on the routed top (`runs/top_tile_clock.rst`); the tile's hold
repair, given only where the reports show a need, with its scan chains
ordered by clock leaf (449 hold cells in place of 3,027,
`runs/tile_hold_margin.rst`); scan shift through every chain of both
routed levels; the layout, route, SLVT, flat timing, accumulator group,
clock and view checks, each seen to fail on a bad input; the integration
notes (`doc/integration.rst`). The top's clock tree was judged against a
trunk with a tap at each tile row, which gave no lower latency and 86 ps
more once routed, so the tree builder's own tree is kept
(`runs/top_clock_trunk.rst`).

ECO 1 closed: the change in the patched copy's RTL, model (47 unit
tests pass against the release's 35), case generator and bench, whose twelve runs cover the mask at the
boundary of its cycle of action, every single-bit mask, byte strobes, and
both resets; four faults of the patch planted and caught; the patch
computed from the new synthesis and proved by an SMT solver
(`flow/eco/cone_patch.py`); the layout patch on the repaired release top
with no start cell moved or resized (`flow/eco1/eco.tcl`); its hand-off
views, read back; scan shift, flat timing, clock report and route checks
on the patched top; its equivalence to the patched RTL in two proved
steps; its own sign-off configuration with the frozen release, the
patch's goals and faults (`signoff/trf_top_eco1.toml`); the revision in
the specification, interface, review table and integration notes; and
the run record `runs/top_eco1.rst`.

Open, listed in `signoff/pending` with its figure: the top's global
route uses 8 tracks of the tenth of each layer held in reserve, on gcell
edges beside the SRAM columns' pin edges. The detailed route is clean
(0 router violations, 0 unrouted nets). Six changes were tried, and
the last three, the pin edges moved onto gcell boundaries, a region
adjustment over the gaps between macros and routing obstructions over
those gaps, gave no gain. The cause, read from the global route's guides:
the strip's vertical layers run at 85 to 95% of the tracks left after the
reserve, the router moves the rest onto M5 and M7 over the macros beside
the pin edges, and those wires cross back at the pin edges, where the
macros block M1 to M4. The frozen RTL's buses and the frozen outline fix
that demand and the strip's 12 um (`runs/top_grid.rst`). The ECO 1 top
has a row of its own: the same global route of its placement uses 18
tracks of the reserve, on 16 gcell edges in the same strip, against 11
for that route of the release's placement. No net of the patch is among
theirs, since the patch's nets stay north of the SRAM block, and the
detailed route is clean (`runs/top_eco1.rst`).

The 1.50 GHz grade closed: its plan before the first run (floorplan
section 4); its constraints, settings and sign-off configurations, each
held by a frozen table to the released level; both levels at 666 ps with
the release's scripts, the tile on the released core and both with the
released pins, so that their LEFs equal the released ones; the routed
repair's allowance on the crossing from `clk` into `axil_clk`, where
sign-off read 33.5 ps worse than the flow; its hand-off views, read back;
scan shift, flat timing, accumulator group, clock report, SLVT share,
equivalence, the lane monitor at 666 ps and the supply pins, on its
levels; its review rows (G1 to G6), integration notes (section 14) and
run record (`runs/grade_1500.rst`); CI through its detailed routes.

Open for the grade, listed in `signoff/pending`: its global route uses 15
tracks of the reserve, all at or beside the SRAM columns' pin edges
(`route_overflow_trf_top_1500`), against the release's 8; the plan's
routing gate was not met in three changes, and the top was routed on the
run closest to it. Sign-off's `frozen` check cannot hold supply pins
(`frozen_supply_pins`, a `tool:` row), and `make GRADE=1500
supply-pins` stands in. By the project's own bar the grade's top is not
signed off, as neither release top is.

The spare-cell base and ECO 2 closed: the base's plan before its first
run (floorplan section 5: mix and count from ECO 1's cells, the pitch
from the legs of a series gate, ties, clocks and scan, how the spares are
kept, their cost), its trial of sign-off's checks on spare cells, its
build and sign-off configuration held to the ECO 1 top, its hand-off
views read back, and the project's checks on it (scan shift with the
spare flops counted apart, route check, equivalence, flat timing,
accumulator group, clock report, SLVT share, lane monitor, supply pins);
ECO 2's patch with its model, bench cases and four planted faults, its
cone and bounds derived before its first layout run, the metal-only
change as a scripted stage that finds every object by query, its
equivalence in two proved steps, the check that it kept every cell of
the base, with its fault run, its run record and picture, and its
sign-off configuration with `base_layers`; CI builds both through their
detailed routes.

Open for the base and ECO 2, listed in `signoff/pending`: the base's
global route uses 17 tracks of the reserve (12 before its strip groups
were moved clear of the SRAM joints), and ECO 2's 16, all at the SRAM
columns' pin edges with no spare's or changed net among them, against the
release's 8. The tile carries no spare cells, so a change inside the tile
needs a new tile base; a metal-only change of the top can take only the
spares as placed, and cannot resize an existing driver or add a register
beyond the 72 spare flops, which are not scanned unless the change
stitches them in. `signoff run --release` was not run on ECO 2 and the grade's top (memory
and time, `runs/release_1_4.rst`), and CI with the base and ECO 2 was not
timed alone: it passed in 4,415 s beside the release run and two whole
sign-offs, against the aim of 30 minutes and the bound of an hour. Left
out of CI to stay near the aim: nothing was cut; the base and ECO 2 add
their builds, route checks, early sign-off, equivalence and metal-only
checks to the layout list.

Known weaknesses of the base and ECO 2: the group mix holds one gate of
each complex kind, so ECO 2's eight like bits took eight groups up to
32 um from fire stage 0, and the change's worst path lost 116 ps of the
base's slack (sign-off still reads +21.4 ps); the base's routed repair
aims at 30 ps for sign-off's reading of long wires, an allowance taken
from one path's gap of 24 ps; the spares' share of the base's reserve
overflow is not separable from the global router's noise; ECO 2's net
bound was refined once, when its derivation was found to have left out
`ID` bit 0, which the first equivalence proof of the layout caught; the
flow reads the change's fire paths 16 to 20 ps worse than sign-off.

Known weaknesses of the grade: the clock report's worst tile (`u_tile_e7`
at SS) comes within 1.0 ps of its 33.3 ps bound; the tile's VSS drop is
0.99% against 1% (an input buffer at the pin edge, farthest from the M6
sources), where the plan estimated 0.86%; the allowance on the
`clk`-to-`axil_clk` crossing was derived from one path's gap; the
global-route readings move by 30 to 50 ps a class between runs that
differ only in the tile's views, so the gate compares noisy figures;
the scan shift check's buffer limit and flat timing's reading of outputs
were corrected while run `top_release_5` was building (its clone was
moved to the correcting commit before any check that they change ran).

Known weaknesses, not failures: the tile's hold at FF is +2.0 ps at
sign-off and +2.3 ps in flat timing, a thin margin that the repair by
need leaves; the top's timing view holds both modes, so a chip that times
it in shift mode sees the setup of `scan_in[48]` 6.8 ps worse than the
block's own (`doc/integration.rst`); the deck runs on a fifth of the
top's windows in each draw; the lane monitor runs on the RTL only; a new
`ORBIT_LENGTH` takes up to 8 cycles to act (the specification says so,
and the bench avoids that window); the tile bench runs in Verilator only,
which sets `LANES` by parameter. The kit has no layout for
`fakeram_256x128`, so the top's GDS holds each SRAM as an empty cell,
sign-off takes it as a black box, and the power and drop rest on its
typical-only Liberty.

Known weaknesses of ECO 1: its layout netlist is proved equal to the
patched RTL through the patched synthesis, since the proof in one step
found no pairing of the registers in its time budget; the patch's
bounds were refined once after a trial of the whole patch, not of its
global route alone; sign-off's `frozen` check does not take the new
cells' names under `except`, so only the removed cells are listed there;
the lane monitor was not run on the patched copy at 709 ps (the 1.50 GHz
grade runs it on that copy at 666 ps, all 32 lanes). The release's run
`reset_core` queues its register reads meant for the first cycle after a
reset behind window writes, so that the first access after each reset is
a write. The ECO's bench adds a `FIRE_MASK` read and a write in that
cycle, but the release's run is left as it is.

## Running

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions and the step each one runs.
The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, holds the committed bench cases to their
generator, runs the top-level testbench in the four-state simulator with
the lane monitor, the tile testbench at every lane count and the reset
check, sign-off's `lock`, `design` and `bench` checks on the release RTL
and the tile, and on the RTL of both parts that ship (the ECO 3 copies)
sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks,
the simulator's bench with `ring_idle` and the runs of ECO 3's planted
faults (`ci-function-eco3`). Side by side with these it builds every
level's flow at full size through detailed routing (the tile, the release
top and ECO 1, the spare base, ECO 2, the grade's tile and top, and ECO 3
on both parts) with the layout, route and scan checks, `signoff run
--early`, the equivalence proofs of the last netlists, the SLVT and
supply-pin checks, and ECO 3's metal-only check (`ci-eco3`). A stage of
either level (`route-tile`, `views-tile`, `place-top`, `route-top`,
`eco-top`, `gds-top`, `views-top`) rebuilds from the committed files into
`build/`. `make views` builds the top's hand-off views and `make
views-check` reads them back. `make levels` runs flat timing, the
accumulator group table and the clock report on the repaired top. `make
picture-top` draws the pictures above. `make signoff` first checks the
free disk of the build folder against its measured need and stops with a
plain message if it is short; it then builds every level to GDS and
views, one make at a time (the release's top, ECO 1, the spare base, ECO
2 and the grade's top only to their final layouts, which ECO 3 and the
frozen checks start from), runs the four whole sign-offs of release 1.5
(tile, ECO 3 on ECO 2, grade tile, ECO 3 on the grade top), each with
`--record`, with the two tops side by side, reads the skew between the
clock pins that each top tolerates on its run's parasitics, deletes each
finished run's large scratch, runs the project's own checks on each
level, and writes the run's length and peak disk to
`build/signoff_disk.txt`. `make signoff-bases` signs off the spare base,
ECO 2 and the grade's top of release 1.4 with their checks, `make
signoff-release-tops` the release 1.1 top and ECO 1, and `make
signoff-release` runs `signoff run --release` on the four configurations
that ship.

ECO 3 builds with `make eco3` (the 1.41 GHz part, in
`build/trf_top_eco3`) and `make GRADE=1500 eco3` (the grade, in
`build/trf_top_1500_eco3`), each after its base, which its make builds
first. Its targets, with or without `GRADE=1500`: `eco3-src` (both
patched copies and their cases), `synth-eco3`, `eco3`, `timing-eco3`,
`gds-eco3`, `views-eco3`, `grt-eco3`, `picture-eco3`, `clock-skew-eco3`
(after a sign-off run) and its fault run, `checks-eco3`, `bench-eco3`,
`bench-eco3-faults`, `function-eco3`, `early-eco3`, and on the 1.41 GHz
part `metal-only-eco3` with its fault run and `layers-eco3`.

The 1.50 GHz grade builds with `make GRADE=1500 TARGET`, where TARGET is
any target above (`views-tile`, `eco-top`, `views-top`, `levels`,
`views-check`, `bench`, `picture-top`, ...), into `build/trf_tile_1500`,
`build/trf_top_1500` and grade folders of the checks. It reads
`constraints/NAME_1500.sdc` and `flow/LEVEL/settings_1500.tcl`, and takes
its pins from the release's floorplan and placement, which it builds
first. `make GRADE=1500 supply-pins` holds its supply pins and the top's
M8 and M9 straps to the released levels, and `supply-pins-fault` shows
that check failing on a moved strap. CI builds the grade's tile and top through their routed repair and
detailed route (`ci-1500`).

The spare-cell base builds with `make VARIANT=spare TARGET` into
`build/trf_top_spare` (and check folders of its own), with the release's
constraints and tile and `flow/top/settings_spare.tcl`; `make spare-pitch`
prints the legs of a series gate that the pitch comes from. ECO 2 has
targets of its own, which build in `build/trf_top_eco2`: `eco2-src`,
`synth-eco2`, `eco2` (the metal-only change on the base's final
database, which its make builds first), `timing-eco2`, `gds-eco2`,
`views-eco2`, `grt-eco2`, `layers-eco2` (the mask layers that the change
touched), `picture-eco2`, `metal-only-eco2` and its fault run, and the
checks `checks-eco2` and `bench-eco2`. CI builds the base and ECO 2
through their detailed routes (`ci-spare`, `ci-eco2`) and runs ECO 2's
model tests.

ECO 1 has targets of its own, which build in `build/trf_top_eco1`:
`eco1-src` (the patched copy and its cases), `synth-eco1`, `patch-eco1`
(the proved patch), `eco1` (the layout patch), `timing-eco1`, `gds-eco1`,
`views-eco1`, `grt-eco1`, `report-eco1`, `picture-eco1`, and the checks
`checks-eco1` (model tests, reset check, scan shift, route check, flat
timing and clock report, equivalence, views read back) and
`function-eco1`. CI builds the patch from the repaired release top
through detailed routing and its equivalence proof (`eco1-timed`), and
runs the patched copy's model tests.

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
