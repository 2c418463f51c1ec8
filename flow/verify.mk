# ===========================================================================
# verify.mk : model tests, generated cases and sign-off's function checks
# ===========================================================================

SIGNOFF   ?= signoff
SO_CORES  ?= 8
VERIFY    := $(BUILD)/verify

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
# part of the top's RTL, so the top's mutant draw covers them too; the
# tile's own draw is left to the full sign-off run, since one draw takes
# most of an hour.
.PHONY: function-top function-tile
function-top:
	$(SIGNOFF) run signoff/trf_top.toml --only lock,design,bench,mutants -j $(SO_CORES) \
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
# Continuous integration
# ---------------------------------------------------------------------------
.PHONY: ci
ci: model-test cases-check function-top function-tile xcheck ci-tile ci-top equiv-tile equiv-top
