# ===========================================================================
# top_eco2_src.mk : ECO 2 patched copy and its function checks
# ===========================================================================

# ECO 2 is made on top of ECO 1, so the copy takes both patches in turn.
ECO2         := $(BUILD)/trf_top_eco2
ECO2_SRC     := $(ECO2)/src
ECO2_PATCHES := eco/fire_mask.patch eco/overflow_fire.patch
ECO2_COPY    := rtl model tests tb

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/stamp

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
ECO2_SOURCES = $(shell git ls-files $(ECO2_COPY) 2>/dev/null)

$(ECO2_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO2_PATCHES) $(ECO2_SOURCES),$(ECO2_COPY))

# The copy's cases are written by its own generator from its own model
$(ECO2_SRC)/stamp: $(ECO2_SRC)/inputs.sha
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tests $(ECO2_SRC)/tb
	git ls-files -z $(ECO2_COPY) | xargs -0 cp --parents -t $(ECO2_SRC)
	patch -p1 -s -d $(ECO2_SRC) < eco/fire_mask.patch
	patch -p1 -s -d $(ECO2_SRC) < eco/overflow_fire.patch
	cd $(ECO2_SRC) && python3 tests/gen_cases.py > gen_cases.log
	touch $@

# ---------------------------------------------------------------------------
# Function of the patched copy
# ---------------------------------------------------------------------------
.PHONY: model-test-eco2 function-eco2 xcheck-eco2 bench-eco2
model-test-eco2: $(ECO2_SRC)/stamp
	cd $(ECO2_SRC) && python3 -m pytest -q model/tests

function-eco2: $(ECO2_SRC)/stamp
	$(SIGNOFF) run signoff/trf_top_eco2.toml --only lock,design,bench -j $(SO_CORES) \
	  --out $(BUILD)/signoff/function-eco2

xcheck-eco2: $(ECO2_SRC)/stamp
	$(MAKE) --no-print-directory xcheck XCHECK_SOURCE=$(ECO2_SRC) XCHECK=$(BUILD)/xcheck_eco2

# The copy's bench in the four-state simulator, every run of the release's
# list at the release's period, with the lane monitor bound as in make bench
ECO2_BENCH  := $(BUILD)/verify/bench_eco2
ECO2_PERIOD := $(shell python3 -c "import json; print(json.load(open('designs/trf_top.json'))['clocks'][0]['period_ns'])")
ECO2_RUNS   := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/trf_top.json'))['bench']['plusargs']))")

bench-eco2: $(ECO2_SRC)/stamp
	@mkdir -p $(ECO2_BENCH)
	@python3 -c 'import json; print("\n".join(json.load(open("designs/trf_top.json"))["files"]))' \
	  | sed 's|^|$(ECO2_SRC)/|' > $(ECO2_BENCH)/files.f
	@ls $(ECO2_SRC)/tb/models/*.v >> $(ECO2_BENCH)/files.f
	@printf '%s\n' $(addprefix $(ECO2_SRC)/tb/,trf_merge_pkg.sv trf_merge_monitor.sv trf_tb.sv) >> $(ECO2_BENCH)/files.f
	@for run in $(ECO2_RUNS); do \
	  $(call simulate_rtl,$(ECO2_BENCH)/files.f,trf_tb) +test=$$run +period_ns=$(ECO2_PERIOD) > $(ECO2_BENCH)/$$run.log 2>&1; \
	  printf '%-12s %s\n' $$run "$$(grep -h 'CHECKED\|BENCH\|FIGURE' $(ECO2_BENCH)/$$run.log | tr '\n' ' ')"; \
	  tail -1 $(ECO2_BENCH)/$$run.log | grep -q '^BENCH PASS' || exit 1; \
	done
