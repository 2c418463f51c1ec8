# ===========================================================================
# verify.mk : model tests, generated cases and sign-off's function checks
# ===========================================================================

SIGNOFF   ?= signoff
SO_CORES  ?= 8
VERIFY    := $(BUILD)/verify$(G)

# ---------------------------------------------------------------------------
# Reference model and bench cases
# ---------------------------------------------------------------------------
.PHONY: model-test cases cases-check
model-test:
	python3 -m pytest -q model/tests

cases:
	python3 tests/gen_cases.py

# The committed cases must be what the generator makes from the model.
cases-check:
	@mkdir -p $(VERIFY)
	python3 tests/gen_cases.py > $(VERIFY)/cases.log
	@git diff --quiet -- tests/cases || { git diff --stat -- tests/cases | tail -5; \
	  echo "tests/cases differ from the generator's output"; exit 1; }

# ---------------------------------------------------------------------------
# Sign-off function checks on the RTL
# ---------------------------------------------------------------------------
# The tile is tested where it stands, by the top's bench. Its modules are
# part of each shipped part's RTL, so the coverage and mutant draws of the
# two ECO 3 copies (ci-function-eco3) cover them too; the tile's own draw
# is left to the full sign-off run, since one draw takes most of an hour.
# The release's RTL no longer ships, and keeps the bench alone here.
.PHONY: function-top function-tile
function-top:
	$(SIGNOFF) run signoff/trf_top.toml --only lock,design,bench -j $(SO_CORES) \
	  --out $(BUILD)/signoff/function-top

function-tile:
	$(SIGNOFF) run signoff/trf_tile.toml --only lock,design,bench -j $(SO_CORES) \
	  --out $(BUILD)/signoff/function-tile

# ---------------------------------------------------------------------------
# Control outputs known after reset, on the RTL from X
# ---------------------------------------------------------------------------
# XCHECK_SOURCE names a folder that holds a copy of rtl/ to be run instead.
XCHECK        := $(BUILD)/xcheck
XCHECK_SOURCE ?= .

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK)
	python3 -c 'import json; print("\n".join(json.load(open("designs/trf_top.json"))["files"]))' \
	  | sed 's|^|$(XCHECK_SOURCE)/|' > $(XCHECK)/files.f
	ls tb/models/*.v >> $(XCHECK)/files.f
	echo tb/trf_xcheck_tb.sv >> $(XCHECK)/files.f
	@$(call simulate_rtl,$(XCHECK)/files.f,trf_xcheck_tb) > $(XCHECK)/sim.log 2>&1; status=$$?; \
	  grep "^XCHECK" $(XCHECK)/sim.log || tail -20 $(XCHECK)/sim.log; \
	  [ $$status -eq 0 ] && tail -1 $(XCHECK)/sim.log | grep -q "^XCHECK PASS"

# ---------------------------------------------------------------------------
# Tile testbench at every lane count
# ---------------------------------------------------------------------------
# TILE_BENCH_SOURCE names a folder that holds a copy of rtl/ to be run instead.
TILE_BENCH        ?= $(BUILD)/tile-tb
TILE_BENCH_SOURCE ?= .
TILE_BENCH_LANES  ?= 1 2 3
TILE_BENCH_FILES   = $(addprefix $(TILE_BENCH_SOURCE)/,$(shell python3 -c \
                       'import json; print(" ".join(json.load(open("designs/trf_tile.json"))["files"]))'))

.PHONY: tile-test tile-cases-check
tile-test: $(addprefix tile-test-,$(TILE_BENCH_LANES))

# The committed cases must be what the generator makes from the model.
tile-cases-check:
	@mkdir -p $(TILE_BENCH)
	@rm -rf $(TILE_BENCH)/cases
	python3 tests/gen_tile_cases.py --out $(TILE_BENCH)/cases > $(TILE_BENCH)/cases.log
	diff -r -q tests/cases/tile $(TILE_BENCH)/cases

tile-test-%: tile-cases-check
	@mkdir -p $(TILE_BENCH)/lanes$*
	@$(call build_bench,trf_tile_tb,$(TILE_BENCH_FILES) tb/models/*.v tb/trf_tile_tb.sv,LANES=$*,$(TILE_BENCH)/lanes$*) \
	  > $(TILE_BENCH)/lanes$*/build.log 2>&1 || { tail -20 $(TILE_BENCH)/lanes$*/build.log; exit 1; }
	@timeout 60 $(TILE_BENCH)/lanes$*/trf_tile_tb $(BENCH_QUIET) > $(TILE_BENCH)/lanes$*/sim.log 2>&1; status=$$?; \
	  grep -E "^(RUN|MISMATCH|BENCH)" $(TILE_BENCH)/lanes$*/sim.log || tail -20 $(TILE_BENCH)/lanes$*/sim.log; \
	  [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(TILE_BENCH)/lanes$*/sim.log

# ---------------------------------------------------------------------------
# Top-level testbench in the four-state simulator, every run
# ---------------------------------------------------------------------------
# A grade runs its own design's bench (the function of release 1.2, from
# ECO 1's patched copy) at its own period.
BENCH_DESIGN := designs/trf_top$(G).json
BENCH_PERIOD := $(shell python3 -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['clocks'][0]['period_ns'])")
BENCH_SOURCE := $(if $(G),$(BUILD)/trf_top_eco1/src/stamp)
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")

# The RTL runs also bind the lane monitor, which prints each lane's
# back-to-back merges; the sign-off bench, which runs on netlists too,
# leaves it out.
.PHONY: bench
bench: $(BENCH_SOURCE)
	@mkdir -p $(VERIFY)/bench
	@python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); b = d['bench']['files']; print('\n'.join(d['files'] + ['tb/models/ICGx1_ASAP7_75t_L.v', 'tb/models/fakeram_256x128.v'] + b[:-1] + ['tb/trf_merge_monitor.sv'] + b[-1:]))" > $(VERIFY)/bench/files.f
	@for run in $(BENCH_RUNS); do \
	  $(call simulate_rtl,$(VERIFY)/bench/files.f,trf_tb) +test=$$run +period_ns=$(BENCH_PERIOD) > $(VERIFY)/bench/$$run.log 2>&1; \
	  printf '%-12s %s\n' $$run "$$(grep -h 'BENCH\|FIGURE' $(VERIFY)/bench/$$run.log | tr '\n' ' ')"; \
	  tail -1 $(VERIFY)/bench/$$run.log | grep -q '^BENCH PASS' || exit 1; \
	done

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
.PHONY: ci ci-function ci-layout ci-1500 ci-spare ci-eco2 ci-eco3 ci-function-eco3
CI_FUNCTION := model-test cases-check bench tile-test function-top function-tile xcheck \
               model-test-eco1 model-test-eco2 ci-function-eco3
CI_LAYOUT   := ci-tile ci-top ci-spare ci-eco2 eco1-timed equiv-tile equiv-top vt-share ci-1500 ci-eco3

# The spare-cell base through the routed repair and detailed route, with
# the route check, the early sign-off of its placement, its equivalence
# proof against ECO 1's patched RTL, and its supply pins and straps
# against the ECO 1 top
ci-spare:
	$(MAKE) --no-print-directory VARIANT=spare route-check-top early-top equiv-top supply-pins

# ECO 2 on the base's final layout: the route check, the two-step
# equivalence proof, and the check that the change kept every cell of the
# base, with its fault run
ci-eco2:
	$(MAKE) --no-print-directory route-check-eco2 equiv-eco2 metal-only-eco2 metal-only-eco2-fault

# ECO 3 on both parts: the route check, the early sign-off of the changed
# layout, the two-step equivalence proof and its fault, and on the 1.41 GHz
# part the metal-only check and its fault run
ci-eco3:
	$(MAKE) --no-print-directory GRADE= route-check-eco3 early-eco3 equiv-eco3 equiv-eco3-fault \
	  metal-only-eco3 metal-only-eco3-fault
	$(MAKE) --no-print-directory GRADE=1500 route-check-eco3 early-eco3 equiv-eco3 equiv-eco3-fault

# The RTL of both parts that ship: model tests, the sign-off bench with
# coverage and mutants, the simulator's bench with ring_idle, and the runs
# of ECO 3's planted faults
ci-function-eco3:
	$(MAKE) --no-print-directory GRADE= model-test-eco3 function-eco3 bench-eco3 bench-eco3-faults
	$(MAKE) --no-print-directory GRADE=1500 model-test-eco3 function-eco3 bench-eco3 bench-eco3-faults

# The 1.50 GHz grade's tile and top, built as the release's are, through
# the routed repair and detailed route, with the route check (which fails
# on negative slack that signoff/pending does not list), the early sign-off
# of each placement, both equivalence proofs, the SLVT share and the
# supply pins against the released levels
ci-1500:
	$(MAKE) --no-print-directory GRADE=1500 route-check-tile early-tile route-check-top early-top \
	  equiv-tile equiv-top vt-share supply-pins

# The function checks and the layout run side by side, each in its listed
# order. The layout takes THREADS cores and the mutant draw the rest of
# the machine's 15. Both lists read the patched copies of ECO 1 and ECO 2,
# which are made first, so that neither list remakes a copy that the other
# is reading.
CI_SO_CORES ?= 7

ci:
	$(MAKE) --no-print-directory -j 1 eco1-src eco2-src eco3-src
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout

ci-function:
	$(MAKE) --no-print-directory -j 1 SO_CORES=$(CI_SO_CORES) $(CI_FUNCTION)

ci-layout:
	$(MAKE) --no-print-directory -j 1 $(CI_LAYOUT)
