# ===========================================================================
# tile.mk : trf_tile stages, synthesis to placement
# ===========================================================================

TILE       := $(BUILD)/trf_tile
TILE_SDC   := constraints/trf_tile.sdc
TILE_STUB  := $(TILE)/stub/trf_tile_stub.sv
TILE_LANES ?= 2

# The real RTL once it is in; until then the stand-in in the build folder
TILE_MODULES   := trf_clock_gate trf_accumulator trf_lane trf_windows \
                  trf_tile_buffer trf_tile_drain trf_tile
TILE_RTL_FILES := $(wildcard rtl/*_pkg.sv) $(addprefix rtl/,$(addsuffix .sv,$(TILE_MODULES)))
TILE_RTL       := $(if $(wildcard rtl/trf_tile.sv),$(TILE_RTL_FILES),$(TILE_STUB))

.PHONY: synth-tile floorplan-tile stitch-tile place-tile abstract-tile
synth-tile:     $(TILE)/synth/trf_tile.v
floorplan-tile: $(TILE)/floorplan/trf_tile.def
stitch-tile:    $(TILE)/stitch/trf_tile.def
place-tile:     $(TILE)/place/trf_tile.def
abstract-tile:  $(TILE)/abstract/trf_tile_ss.lib $(TILE)/abstract/trf_tile_ff.lib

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
TILE_LAYOUT_COMMON := flow/common/platform.tcl flow/tile/settings.tcl $(TILE_SDC) tools/tools.mk

$(TILE)/floorplan/inputs.sha: $(TILE)/synth/trf_tile.v FORCE
	$(call stamp,$< flow/tile/floorplan.tcl flow/common/scan_swap.tcl $(TILE_LAYOUT_COMMON),$(DONT_USE))

$(TILE)/floorplan/trf_tile.def: $(TILE)/floorplan/inputs.sha
	$(call layout,flow/tile/floorplan.tcl,$(@D)/floorplan.log, \
	  FLOW_NETLIST=$(TILE)/synth/trf_tile.v FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(@D))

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

# ---------------------------------------------------------------------------
# Views for the top, one session a corner
# ---------------------------------------------------------------------------
# These come from the placed tile with an ideal clock, so the top can start
# before the tile is routed.
$(TILE)/abstract/inputs.sha: $(TILE)/place/trf_tile.def FORCE
	$(call stamp,$< flow/tile/abstract.tcl $(TILE_LAYOUT_COMMON),$(FF_LIBS))

$(TILE)/abstract/trf_tile_ss.lib: $(TILE)/abstract/inputs.sha
	$(call layout,flow/tile/abstract.tcl,$(@D)/abstract_ss.log, \
	  FLOW_IN=$(TILE)/place/trf_tile.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(@D) FLOW_CORNER=ss)

$(TILE)/abstract/trf_tile.lef: $(TILE)/abstract/trf_tile_ss.lib

$(TILE)/abstract/trf_tile_ff.lib: $(TILE)/abstract/inputs.sha
	$(call layout,flow/tile/abstract.tcl,$(@D)/abstract_ff.log, \
	  FLOW_IN=$(TILE)/place/trf_tile.odb FLOW_SDC=$(TILE_SDC) FLOW_OUT=$(@D) FLOW_CORNER=ff \
	  FLOW_CORNER_LIBS="$(FF_LIBS)")

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------
.PHONY: ci-tile check-tile check-tile-faults early-tile picture-tile
ci-tile: check-tile check-tile-faults early-tile

check-tile: $(TILE)/place/trf_tile.def
	python3 flow/checks/layout_check.py trf_tile

check-tile-faults: $(TILE)/place/trf_tile.def
	python3 flow/checks/layout_check_faults.py trf_tile

early-tile: $(TILE)/place/trf_tile.def
	signoff run signoff/trf_tile.toml --early $<

picture-tile: $(TILE)/place/trf_tile.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(TILE)/place/trf_tile.png \
	  openroad -exit -no_init -no_splash flow/common/picture.tcl > $(TILE)/place/picture.log 2>&1
