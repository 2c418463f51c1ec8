# ===========================================================================
# tile.mk : trf_tile stages, synthesis to GDS and views
# ===========================================================================

TILE       := $(BUILD)/trf_tile$(GT)
TILE_SDC   := constraints/trf_tile$(GT).sdc
TILE_STUB  := $(TILE)/stub/trf_tile_stub.sv
TILE_LANES ?= 2

# The real RTL once it is in; until then the stand-in in the build folder
TILE_MODULES   := trf_clock_gate trf_accumulator trf_lane trf_windows \
                  trf_tile_buffer trf_tile_drain trf_tile
TILE_RTL_FILES := $(wildcard rtl/*_pkg.sv) $(addprefix rtl/,$(addsuffix .sv,$(TILE_MODULES)))
TILE_RTL       := $(if $(wildcard rtl/trf_tile.sv),$(TILE_RTL_FILES),$(TILE_STUB))

# Routed timing by mode and corner, and the views that the top reads
TILE_TIMING := $(foreach mode,func shift,$(foreach corner,ss ff,$(TILE)/timing/$(mode)_$(corner)/metrics.txt))
TILE_VIEWS := $(TILE)/abstract/trf_tile.lef \
              $(foreach corner,ss tt ff,$(TILE)/abstract/trf_tile_$(corner).lib) \
              $(TILE)/final/trf_tile.v $(TILE)/final/trf_tile.gds

.PHONY: synth-tile floorplan-tile stitch-tile place-tile cts-tile grt-tile route-tile \
        timing-tile gds-tile views-tile abstract-tile
synth-tile:     $(TILE)/synth/trf_tile.v
floorplan-tile: $(TILE)/floorplan/trf_tile.def
stitch-tile:    $(TILE)/stitch/trf_tile.def
place-tile:     $(TILE)/place/trf_tile.def
cts-tile:       $(TILE)/cts/trf_tile.def
grt-tile:       $(TILE)/grt/trf_tile.def
route-tile:     $(TILE)/route/trf_tile.def
timing-tile:    $(TILE_TIMING)
gds-tile:       $(TILE)/final/trf_tile.gds
views-tile:     $(TILE_VIEWS)
abstract-tile:  views-tile

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
TILE_SYNTH_SETTINGS = LANES=$(TILE_LANES) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(DONT_USE) $(SS_LIBS)

$(TILE)/synth/inputs.sha: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk,$(TILE_SYNTH_SETTINGS))

$(TILE)/synth/trf_tile.v: $(TILE)/synth/inputs.sha
	$(call synthesize,trf_tile,$(TILE_RTL),$(TILE_SDC),LANES=$(TILE_LANES),$(TILE)/synth)
	@cat $(TILE)/synth/counts.txt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
TILE_LAYOUT_COMMON := flow/common/platform.tcl flow/tile/settings.tcl $(if $(GT),flow/tile/settings$(GT).tcl) \
                      $(TILE_SDC) tools/tools.mk

# A grade's tile is a drop-in for the released one and takes its pins from
# the released tile's floorplan, which a release build makes.
ifneq ($(GT),)
TILE_PIN_DEF := $(BUILD)/trf_tile/floorplan/trf_tile.def
$(TILE_PIN_DEF): FORCE
	$(MAKE) --no-print-directory GRADE= VARIANT= floorplan-tile
endif

$(TILE)/floorplan/inputs.sha: $(TILE)/synth/trf_tile.v $(TILE_PIN_DEF) FORCE
	$(call stamp,$< $(TILE_PIN_DEF) flow/tile/floorplan.tcl flow/common/scan_swap.tcl \
	  $(if $(GT),flow/common/pins_from_def.tcl) $(TILE_LAYOUT_COMMON),$(DONT_USE))

$(TILE)/floorplan/trf_tile.def: $(TILE)/floorplan/inputs.sha
	$(call layout,flow/tile/floorplan.tcl,$(@D)/floorplan.log, \
	  FLOW_NETLIST=$(TILE)/synth/trf_tile.v FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(@D) FLOW_PIN_DEF=$(TILE_PIN_DEF))

$(TILE)/stitch/inputs.sha: $(TILE)/floorplan/trf_tile.def FORCE
	$(call stamp,$< flow/tile/stitch.tcl flow/common/scan_stitch.tcl $(TILE_LAYOUT_COMMON),$(DONT_USE))

$(TILE)/stitch/trf_tile.def: $(TILE)/stitch/inputs.sha
	$(call layout,flow/tile/stitch.tcl,$(@D)/stitch.log, \
	  FLOW_IN=$(TILE)/floorplan/trf_tile.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(@D))

$(TILE)/place/inputs.sha: $(TILE)/stitch/trf_tile.def FORCE
	$(call stamp,$< flow/tile/place.tcl flow/common/report.tcl $(TILE_LAYOUT_COMMON),$(DONT_USE))

$(TILE)/place/trf_tile.def: $(TILE)/place/inputs.sha
	$(call layout,flow/tile/place.tcl,$(@D)/place.log, \
	  FLOW_IN=$(TILE)/stitch/trf_tile.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(@D))
	@cat $(@D)/metrics.txt

# Both corners are timed from the clock tree on, so that hold is repaired at
# SS and FF alike.
TILE_CORNERS := FLOW_CORNERS="ss ff"

$(TILE)/cts/inputs.sha: $(TILE)/place/trf_tile.def FORCE
	$(call stamp,$< flow/tile/cts.tcl flow/common/report.tcl flow/common/scan_order.tcl flow/common/hold_margin.tcl $(FLOW_HOOKS) $(TILE_LAYOUT_COMMON),$(DONT_USE) $(FF_LIBS))

$(TILE)/cts/trf_tile.def: $(TILE)/cts/inputs.sha
	$(call layout,flow/tile/cts.tcl,$(@D)/cts.log, \
	  FLOW_IN=$(TILE)/place/trf_tile.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(@D) $(TILE_CORNERS))
	@cat $(@D)/metrics.txt

$(TILE)/grt/inputs.sha: $(TILE)/cts/trf_tile.def FORCE
	$(call stamp,$< flow/tile/grt.tcl flow/common/report.tcl flow/common/hold_margin.tcl $(FLOW_HOOKS) $(TILE_LAYOUT_COMMON),$(DONT_USE) $(FF_LIBS))

$(TILE)/grt/trf_tile.def: $(TILE)/grt/inputs.sha
	$(call layout,flow/tile/grt.tcl,$(@D)/grt.log, \
	  FLOW_IN=$(TILE)/cts/trf_tile.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(@D) $(TILE_CORNERS))
	@cat $(@D)/metrics.txt

$(TILE)/route/inputs.sha: $(TILE)/grt/trf_tile.def FORCE
	$(call stamp,$< flow/tile/route.tcl $(FLOW_HOOKS) $(TILE_LAYOUT_COMMON),)

$(TILE)/route/trf_tile.def: $(TILE)/route/inputs.sha
	$(call layout,flow/tile/route.tcl,$(@D)/route.log, \
	  FLOW_IN=$(TILE)/grt/trf_tile.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(@D))
	@cat $(@D)/route.txt

$(TILE)/route/trf_tile.v: $(TILE)/route/trf_tile.def

# ---------------------------------------------------------------------------
# Routed timing, one session a corner and mode, on extracted wires
# ---------------------------------------------------------------------------

$(TILE)/timing/inputs.sha: $(TILE)/route/trf_tile.def FORCE
	$(call stamp,$< flow/tile/timing.tcl flow/common/report.tcl $(TILE_LAYOUT_COMMON),$(FF_LIBS))

$(TILE)/timing/%/metrics.txt: $(TILE)/timing/inputs.sha
	$(call layout,flow/tile/timing.tcl,$(@D)/timing.log, \
	  FLOW_IN=$(TILE)/route/trf_tile.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(@D) \
	  SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNERS=$(word 2,$(subst _, ,$*)))

# ---------------------------------------------------------------------------
# GDS: the routed DEF merged with the kit's cell layouts
# ---------------------------------------------------------------------------
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE)/final/inputs.sha: $(TILE)/route/trf_tile.def FORCE
	$(call stamp,$< flow/common/gds.py,$(CELL_GDS))

$(TILE)/final/trf_tile.gds: $(TILE)/final/inputs.sha
	$(PYTHON_EXE) flow/common/gds.py --def $(TILE)/route/trf_tile.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) --cells $(CELL_GDS) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -3 $(@D)/gds.log

$(TILE)/final/trf_tile.v: $(TILE)/route/trf_tile.v
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Views for the top, one session a corner
# ---------------------------------------------------------------------------
# The views come from the routed tile with its clock tree, on extracted
# wires, each corner in a session of its own.

$(TILE)/abstract/inputs.sha: $(TILE)/route/trf_tile.def FORCE
	$(call stamp,$< flow/tile/abstract.tcl $(TILE_LAYOUT_COMMON),$(TT_LIBS) $(FF_LIBS))

$(TILE)/abstract/trf_tile_%.lib: $(TILE)/abstract/inputs.sha
	$(call layout,flow/tile/abstract.tcl,$(@D)/abstract_$*.log, \
	  FLOW_IN=$(TILE)/route/trf_tile.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(@D) FLOW_CORNERS=$*)

$(TILE)/abstract/trf_tile.lef: $(TILE)/abstract/trf_tile_ss.lib

# ---------------------------------------------------------------------------
# Scan shift of the routed netlist, and its run on a cut chain
# ---------------------------------------------------------------------------
.PHONY: scan-tile scan-tile-fault
scan-tile: $(TILE)/route/trf_tile.v
	python3 flow/checks/scan_shift.py $< $(TILE)/scan
	$(call simulate_netlist,$(TILE)/scan/files.f,scan_shift_tb) > $(TILE)/scan/sim.log 2>&1 \
	  || { tail -20 $(TILE)/scan/sim.log; exit 1; }
	@grep "scan_shift:" $(TILE)/scan/sim.log
	@grep -q "scan_shift: PASS" $(TILE)/scan/sim.log

scan-tile-fault: $(TILE)/route/trf_tile.v
	python3 flow/checks/scan_shift.py $< $(TILE)/scan_cut --cut-chain 1
	@if $(call simulate_netlist,$(TILE)/scan_cut/files.f,scan_shift_tb) > $(TILE)/scan_cut/sim.log 2>&1; then \
	  echo "scan shift passed a netlist with a cut chain"; exit 1; fi
	@grep "scan_shift:" $(TILE)/scan_cut/sim.log
	@grep -q "scan_shift: chain 1 FAILED" $(TILE)/scan_cut/sim.log

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------
.PHONY: ci-tile check-tile check-tile-faults route-check-tile route-check-tile-faults \
        early-tile picture-tile
ci-tile: check-tile check-tile-faults route-check-tile route-check-tile-faults \
         scan-tile scan-tile-fault early-tile

route-check-tile: $(TILE_TIMING)
	python3 flow/checks/route_check.py trf_tile$(GT) --build $(TILE)

route-check-tile-faults: $(TILE_TIMING)
	python3 flow/checks/route_check_faults.py

check-tile: $(TILE)/place/trf_tile.def
	python3 flow/checks/layout_check.py trf_tile

check-tile-faults: $(TILE)/place/trf_tile.def
	python3 flow/checks/layout_check_faults.py trf_tile

early-tile: $(TILE)/place/trf_tile.def
	signoff run signoff/trf_tile$(GT).toml --early $<

# The small picture in doc/images is made by this target and committed.
picture-tile: $(TILE)/route/trf_tile.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(TILE)/route/trf_tile.png \
	  openroad -exit -no_init -no_splash flow/common/picture.tcl > $(TILE)/route/picture.log 2>&1
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/trf_tile$(GT).png PICTURE_RESOLUTION=0.2 \
	  openroad -exit -no_init -no_splash flow/common/picture.tcl >> $(TILE)/route/picture.log 2>&1
