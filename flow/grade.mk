# ===========================================================================
# grade.mk : a speed grade's levels held to the released ones
# ===========================================================================

# Sign-off's frozen check compares the signal pins only. A grade replaces
# the released tile and top in the same floorplan, so its supply pins, and
# at the top the M8 and M9 straps that the chip's bumps feed, must be the
# release's too: the tile against the released tile, the top against the
# ECO 1 top, whose function it has. Paths in rule lines name the level
# folders, since this file is read before the level makefiles.
SUPPLY             := $(BUILD)/supply$(G)
SUPPLY_TILE_START  := $(BUILD)/trf_tile/route/trf_tile.def
SUPPLY_TILE_FINAL  := $(BUILD)/trf_tile$(GT)/route/trf_tile.def
SUPPLY_TOP_START   := $(BUILD)/trf_top_eco1/eco/trf_top.def
SUPPLY_TOP_FINAL   := $(BUILD)/trf_top$(G)/eco/trf_top.def
SUPPLY_TOP_LAYERS  := M8 M9

.PHONY: supply-pins supply-pins-fault
supply-pins: $(SUPPLY_TILE_START) $(SUPPLY_TILE_FINAL) $(SUPPLY_TOP_START) $(SUPPLY_TOP_FINAL)
	@mkdir -p $(SUPPLY)
	python3 flow/checks/supply_pins.py --start $(SUPPLY_TILE_START) --final $(SUPPLY_TILE_FINAL) \
	  | tee $(SUPPLY)/tile.txt; test $${PIPESTATUS[0]} -eq 0
	python3 flow/checks/supply_pins.py --start $(SUPPLY_TOP_START) --final $(SUPPLY_TOP_FINAL) \
	  --layers $(SUPPLY_TOP_LAYERS) | tee $(SUPPLY)/top.txt; test $${PIPESTATUS[0]} -eq 0

# The top with its first M9 strap and one shape of a VDD pin moved by 1 um
# must fail on both
supply-pins-fault: $(SUPPLY_TOP_START) $(SUPPLY_TOP_FINAL)
	@mkdir -p $(SUPPLY)
	python3 flow/checks/levels_faults.py move-supply $(SUPPLY_TOP_FINAL) $(SUPPLY)/moved.def --layer M9
	@if python3 flow/checks/supply_pins.py --start $(SUPPLY_TOP_START) --final $(SUPPLY)/moved.def \
	  --layers $(SUPPLY_TOP_LAYERS) > $(SUPPLY)/fault.txt; then cat $(SUPPLY)/fault.txt; \
	  echo "supply_pins passed a moved strap and pin"; exit 1; fi
	@cat $(SUPPLY)/fault.txt
	@grep -q "^    pins: VDD differs" $(SUPPLY)/fault.txt && grep -q "^    wires: VDD differs" $(SUPPLY)/fault.txt
	@rm -f $(SUPPLY)/moved.def
