# ===========================================================================
# top_eco3_src.mk : ECO 3 patched copies and their function checks
# ===========================================================================

# ECO 3 mends the ring's idle time-out in both shipped parts. Its patch
# goes on top of each part's own: ECO 1 and ECO 2 for the 1.41 GHz part
# (trf_top_eco3), ECO 1 for the 1.50 GHz grade (trf_top_1500_eco3). Each
# copy's bench reads the cases of its own copy, so the cases folder named
# in the bench is set to the copy's after the patches.
ECO3_PATCH  := eco/ring_idle.patch
ECO3_COPY   := rtl model tests tb
ECO3_PARTS  := eco3 1500_eco3
ECO3_BUILD   = $(BUILD)/trf_top_$(1)
ECO3_SOURCES = $(shell git ls-files $(ECO3_COPY) 2>/dev/null)

ECO3_PATCHES_eco3      := eco/fire_mask.patch eco/overflow_fire.patch $(ECO3_PATCH)
ECO3_PATCHES_1500_eco3 := eco/fire_mask.patch $(ECO3_PATCH)
ECO3_CASES_eco3        := build/trf_top_eco2/src/tests/cases/
ECO3_CASES_1500_eco3   := build/trf_top_eco1/src/tests/cases/

.PHONY: eco3-src $(addprefix src-,$(ECO3_PARTS))
eco3-src: $(foreach part,$(ECO3_PARTS),$(call ECO3_BUILD,$(part))/src/stamp)

# ---------------------------------------------------------------------------
# Patched copies
# ---------------------------------------------------------------------------
define eco3_copy
$(call ECO3_BUILD,$(1))/src/inputs.sha: FORCE
	$$(call stamp,$(ECO3_PATCHES_$(1)) $$(ECO3_SOURCES),$(ECO3_COPY))

$(call ECO3_BUILD,$(1))/src/stamp: $(call ECO3_BUILD,$(1))/src/inputs.sha
	rm -rf $$(@D)/rtl $$(@D)/model $$(@D)/tests $$(@D)/tb
	git ls-files -z $(ECO3_COPY) | xargs -0 cp --parents -t $$(@D)
	for patch in $(ECO3_PATCHES_$(1)); do patch -p1 -s -d $$(@D) < $$$$patch || exit 1; done
	grep -q '"$(ECO3_CASES_$(1))"' $$(@D)/tb/trf_tb.sv
	sed -i 's|"$(ECO3_CASES_$(1))"|"$$(@D)/tests/cases/"|' $$(@D)/tb/trf_tb.sv
	cd $$(@D) && python3 tests/gen_cases.py > gen_cases.log
	touch $$@
endef
$(foreach part,$(ECO3_PARTS),$(eval $(call eco3_copy,$(part))))

# ---------------------------------------------------------------------------
# Function of the patched copy of the part that make's GRADE names
# ---------------------------------------------------------------------------
ECO3_DESIGN := designs/trf_top$(GT)_eco3.json
ECO3_BENCH  := $(BUILD)/verify/bench$(GT)_eco3
ECO3_PERIOD := $(shell python3 -c "import json; print(json.load(open('$(ECO3_DESIGN)'))['clocks'][0]['period_ns'])")
ECO3_RUNS   := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(ECO3_DESIGN)'))['bench']['plusargs']))") ring_idle

.PHONY: model-test-eco3 function-eco3 xcheck-eco3 bench-eco3
model-test-eco3: $(ECO3_SRC)/stamp
	cd $(ECO3_SRC) && python3 -m pytest -q model/tests

function-eco3: $(ECO3_SRC)/stamp
	$(SIGNOFF) run signoff/trf_top$(GT)_eco3.toml --only lock,design,bench,coverage,mutants -j $(SO_CORES) \
	  --out $(BUILD)/signoff/function$(GT)_eco3

xcheck-eco3: $(ECO3_SRC)/stamp
	$(MAKE) --no-print-directory xcheck XCHECK_SOURCE=$(ECO3_SRC) XCHECK=$(BUILD)/xcheck$(GT)_eco3

# The copy's bench in the four-state simulator at its part's period, with
# the lane monitor bound as in make bench: every run of the sign-off list,
# and ring_idle, which waits out nine idle time-outs (161,769 cycles) and
# so stays out of sign-off's bench, whose twelve runs gate simulation and
# mutants repeat many times
bench-eco3: $(ECO3_SRC)/stamp
	@mkdir -p $(ECO3_BENCH)
	@python3 -c 'import json; print("\n".join(json.load(open("$(ECO3_DESIGN)"))["files"]))' > $(ECO3_BENCH)/files.f
	@ls $(ECO3_SRC)/tb/models/*.v >> $(ECO3_BENCH)/files.f
	@printf '%s\n' $(addprefix $(ECO3_SRC)/tb/,trf_merge_pkg.sv trf_merge_monitor.sv trf_tb.sv) >> $(ECO3_BENCH)/files.f
	@for run in $(ECO3_RUNS); do \
	  $(call simulate_rtl,$(ECO3_BENCH)/files.f,trf_tb) +test=$$run +period_ns=$(ECO3_PERIOD) > $(ECO3_BENCH)/$$run.log 2>&1; \
	  printf '%-12s %s\n' $$run "$$(grep -h 'CHECKED\|BENCH\|FIGURE' $(ECO3_BENCH)/$$run.log | tr '\n' ' ')"; \
	  tail -1 $(ECO3_BENCH)/$$run.log | grep -q '^BENCH PASS' || exit 1; \
	done

# Each planted fault of ECO 3 must fail ring_idle. The copy is planted in a
# folder of its own, laid out as the project's root, since the bench reads
# its cases from there.
ECO3_FAULTS     := eco3_early eco3_late eco3_bit0 eco3_bit2 eco3_gate
ECO3_FAULT_RUNS := $(BUILD)/verify/faults$(GT)_eco3

.PHONY: bench-eco3-faults
bench-eco3-faults: $(ECO3_SRC)/stamp
	@for fault in $(ECO3_FAULTS); do \
	  root=$(ECO3_FAULT_RUNS)/$$fault; rm -rf $$root; mkdir -p $$root/$(dir $(ECO3_SRC)); \
	  cp -r $(ECO3_SRC) $$root/$(ECO3_SRC); \
	  patch -p1 -s -d $$root/$(ECO3_SRC) < tests/cases/faults/$$fault.patch || exit 1; \
	  python3 -c 'import json; print("\n".join(json.load(open("$(ECO3_DESIGN)"))["files"]))' > $$root/files.f; \
	  ls $(ECO3_SRC)/tb/models/*.v >> $$root/files.f; \
	  printf '%s\n' $(addprefix $(ECO3_SRC)/tb/,trf_merge_pkg.sv trf_tb.sv) >> $$root/files.f; \
	  (cd $$root && $(call simulate_rtl,files.f,trf_tb) +test=ring_idle +period_ns=$(ECO3_PERIOD) > sim.log 2>&1); \
	  if tail -1 $$root/sim.log | grep -q '^BENCH FAIL'; then \
	    printf '%-18s caught: %s mismatches\n' $$fault "$$(grep -c MISMATCH $$root/sim.log)"; \
	  else printf '%-18s MISSED: %s\n' $$fault "$$(tail -1 $$root/sim.log)"; exit 1; fi; \
	  rm -rf $$root/$(ECO3_SRC); \
	done
