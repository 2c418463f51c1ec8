# ===========================================================================
# top.mk : trf_top stages, synthesis to GDS and views
# ===========================================================================

TOP      := $(BUILD)/trf_top$(G)
TOP_SDC  := constraints/trf_top$(GT).sdc
TOP_STUB := $(TOP)/stub/trf_top_stub.sv

# The top's own RTL is every module that the tile does not use alone. The
# tile's views replace the body of rtl/trf_tile.sv, whose LANES then has no
# effect: the tile is hardened at its own LANES.
TOP_TILE_ONLY  := $(addprefix rtl/,$(addsuffix .sv,$(filter-out trf_clock_gate trf_tile,$(TILE_MODULES))))
TOP_RTL_FILES  := $(filter-out $(TOP_TILE_ONLY),$(wildcard rtl/*.sv))
TOP_RTL        := $(if $(wildcard rtl/trf_top.sv),$(TOP_RTL_FILES),$(TOP_STUB))

# A speed grade's top is the function of release 1.2: the RTL with ECO 1's
# patch applied to a copy (make eco1-src), synthesized afresh.
ifneq ($(G),)
TOP_SRC_STAMP := $(BUILD)/trf_top_eco1/src/stamp
TOP_RTL       := $(addprefix $(BUILD)/trf_top_eco1/src/,$(TOP_RTL_FILES))
endif

# Macro views
SRAM_LEF ?= $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB ?= $(LIB_DIR)/fakeram_256x128.lib
# The tile's views follow the grade, and are set here rather than taken from
# the environment, where a grade's make leaves its own for the release's
# make that it calls.
TILE_LEF := $(BUILD)/trf_tile$(GT)/abstract/trf_tile.lef
TILE_LIB := $(BUILD)/trf_tile$(GT)/abstract/trf_tile_ss.lib
TOP_VIEWS := $(SRAM_LEF) $(SRAM_LIB) $(TILE_LEF) $(TILE_LIB)
export SRAM_LEF SRAM_LIB TILE_LEF TILE_LIB

.PHONY: synth-top floorplan-top pdn-top place-top cts-top grt-top route-top
synth-top:     $(TOP)/synth/trf_top.v
floorplan-top: $(TOP)/floorplan/trf_top.def
pdn-top:       $(TOP)/pdn/trf_top.def
place-top:     $(TOP)/place/trf_top.def
cts-top:       $(TOP)/cts/trf_top.def
grt-top:       $(TOP)/grt/trf_top.def
route-top:     $(TOP)/route/trf_top.def

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
TOP_SYNTH_SETTINGS = $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(DONT_USE) $(SS_LIBS)

# The tile's views (LEF, Liberty at every corner, netlist, GDS) come from the
# tile flow, so a clean build makes them all before the top's first stage.
$(TOP)/synth/inputs.sha: $(TILE_VIEWS) $(TOP_SRC_STAMP) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TILE_LIB) $(SRAM_LIB) tools/synth.tcl tools/tools.mk,$(TOP_SYNTH_SETTINGS))

# Macro views come last, since the first library sets the units. They are
# private to this target: inherited by its prerequisites, they changed the
# tile's synthesis settings and rebuilt the whole tile at every top build.
$(TOP)/synth/trf_top.v: private SS_LIBS += $(TILE_LIB) $(SRAM_LIB)
$(TOP)/synth/trf_top.v: $(TOP)/synth/inputs.sha
	$(call synthesize,trf_top,$(TOP_RTL),$(TOP_SDC),,$(TOP)/synth)
	@cat $(TOP)/synth/counts.txt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
TOP_LAYOUT_COMMON := flow/common/platform.tcl flow/top/settings.tcl $(if $(GRADE),flow/top/settings_$(GRADE).tcl) $(if $(VARIANT),flow/top/settings_$(VARIANT).tcl) \
                     flow/top/views.tcl $(TOP_SDC) $(TOP_VIEWS) tools/tools.mk

# A grade's top is a drop-in for the released one and takes its pins from
# the released top's placement, which a release build makes: global
# placement moves the pins of the release's floorplan, and ECO 1 moved none
# of the placed ones.
ifneq ($(G),)
TOP_PIN_DEF := $(BUILD)/trf_top/place/trf_top.def
$(TOP_PIN_DEF): FORCE
	$(MAKE) --no-print-directory GRADE= VARIANT= place-top
endif

$(TOP)/floorplan/inputs.sha: $(TOP)/synth/trf_top.v $(TOP_PIN_DEF) FORCE
	$(call stamp,$< $(TOP_PIN_DEF) flow/top/floorplan.tcl $(if $(G),flow/common/pins_from_def.tcl) \
	  $(TOP_LAYOUT_COMMON),$(DONT_USE))

$(TOP)/floorplan/trf_top.def: $(TOP)/floorplan/inputs.sha
	$(call layout,flow/top/floorplan.tcl,$(@D)/floorplan.log, \
	  FLOW_NETLIST=$(TOP)/synth/trf_top.v FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) FLOW_PIN_DEF=$(TOP_PIN_DEF))

$(TOP)/pdn/inputs.sha: $(TOP)/floorplan/trf_top.def FORCE
	$(call stamp,$< flow/top/pdn.tcl $(TOP_LAYOUT_COMMON),)

$(TOP)/pdn/trf_top.def: $(TOP)/pdn/inputs.sha
	$(call layout,flow/top/pdn.tcl,$(@D)/pdn.log, \
	  FLOW_IN=$(TOP)/floorplan/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D))

$(TOP)/place/inputs.sha: $(TOP)/pdn/trf_top.def FORCE
	$(call stamp,$< flow/top/place.tcl flow/top/guide.tcl flow/top/scan_stitch.tcl flow/common/scan_swap.tcl \
	  flow/common/scan_stitch.tcl flow/common/report.tcl $(TOP_LAYOUT_COMMON),$(DONT_USE))

$(TOP)/place/trf_top.def: $(TOP)/place/inputs.sha
	$(call layout,flow/top/place.tcl,$(@D)/place.log, \
	  FLOW_IN=$(TOP)/pdn/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D))
	@cat $(@D)/metrics.txt

# Both corners are timed from the clock tree on, so that hold is repaired at
# SS and FF alike.
TOP_CORNERS := FLOW_CORNERS="ss ff"
TOP_FF_VIEWS := $(TILE_LIB:_ss.lib=_ff.lib)

$(TOP)/cts/inputs.sha: $(TOP)/place/trf_top.def FORCE
	$(call stamp,$< flow/top/cts.tcl flow/top/clock_trunk.tcl flow/common/report.tcl $(TOP_LAYOUT_COMMON) $(TOP_FF_VIEWS),$(DONT_USE) $(FF_LIBS))

$(TOP)/cts/trf_top.def: $(TOP)/cts/inputs.sha
	$(call layout,flow/top/cts.tcl,$(@D)/cts.log, \
	  FLOW_IN=$(TOP)/place/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) $(TOP_CORNERS))
	@cat $(@D)/metrics.txt

$(TOP)/grt/inputs.sha: $(TOP)/cts/trf_top.def FORCE
	$(call stamp,$< flow/top/grt.tcl flow/common/report.tcl $(TOP_LAYOUT_COMMON) $(TOP_FF_VIEWS),$(DONT_USE) $(FF_LIBS))

$(TOP)/grt/trf_top.def: $(TOP)/grt/inputs.sha
	$(call layout,flow/top/grt.tcl,$(@D)/grt.log, \
	  FLOW_IN=$(TOP)/cts/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) $(TOP_CORNERS))
	@cat $(@D)/metrics.txt

$(TOP)/route/inputs.sha: $(TOP)/grt/trf_top.def FORCE
	$(call stamp,$< flow/top/route.tcl $(FLOW_HOOKS) $(TOP_LAYOUT_COMMON),)

$(TOP)/route/trf_top.def: $(TOP)/route/inputs.sha
	$(call layout,flow/top/route.tcl,$(@D)/route.log, \
	  FLOW_IN=$(TOP)/grt/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D))
	@cat $(@D)/route.txt

# Repair of the last misses on the routed layout, with fill after it
.PHONY: eco-top
eco-top: $(TOP)/eco/trf_top.def

$(TOP)/eco/inputs.sha: $(TOP)/route/trf_top.def FORCE
	$(call stamp,$< flow/top/eco.tcl $(FLOW_HOOKS) flow/common/report.tcl $(TOP_LAYOUT_COMMON) $(TOP_FF_VIEWS),$(DONT_USE) $(FF_LIBS))

$(TOP)/eco/trf_top.def: $(TOP)/eco/inputs.sha
	$(call layout,flow/top/eco.tcl,$(@D)/eco.log, \
	  FLOW_IN=$(TOP)/route/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) $(TOP_CORNERS))
	@cat $(@D)/route.txt $(@D)/metrics.txt

# Routed timing, one session a corner and mode, on extracted wires
TOP_TIMING := $(foreach mode,func shift,$(foreach corner,ss ff,$(TOP)/timing/$(mode)_$(corner)/metrics.txt))
.PHONY: timing-top
timing-top: $(TOP_TIMING)

$(TOP)/timing/inputs.sha: $(TOP)/eco/trf_top.def FORCE
	$(call stamp,$< flow/top/timing.tcl flow/common/report.tcl $(TOP_LAYOUT_COMMON) $(TOP_FF_VIEWS),$(FF_LIBS))

$(TOP)/timing/%/metrics.txt: $(TOP)/timing/inputs.sha
	$(call layout,flow/top/timing.tcl,$(@D)/timing.log, \
	  FLOW_IN=$(TOP)/eco/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) \
	  SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNERS=$(word 2,$(subst _, ,$*)))

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
# The routed top is shifted with every tile instance as the tile's own
# routed netlist and the SRAMs as the testbench's model.
SCAN_TOP_NETLIST := $(TOP)/eco/trf_top.v
SCAN_TOP_TILE    := $(BUILD)/trf_tile$(GT)/route/trf_tile.v
SCAN_TOP_INPUTS  := --top trf_top --block trf_tile=$(SCAN_TOP_TILE) --model tb/models/fakeram_256x128.v \
                    $(if $(filter spare,$(VARIANT)),--outside spare_)
SCAN_TOP_CUT     ?= 25

$(SCAN_TOP_NETLIST): $(TOP)/eco/trf_top.def

.PHONY: scan-top scan-top-fault
scan-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE)
	@mkdir -p $(TOP)/scan
	python3 flow/checks/scan_shift.py $< $(TOP)/scan $(SCAN_TOP_INPUTS) > $(TOP)/scan/chains.log \
	  || { cat $(TOP)/scan/chains.log; exit 1; }
	@tail -1 $(TOP)/scan/chains.log
	$(call simulate_netlist,$(TOP)/scan/files.f,scan_shift_tb) > $(TOP)/scan/sim.log 2>&1 \
	  || { grep "scan_shift:" $(TOP)/scan/sim.log || tail -20 $(TOP)/scan/sim.log; exit 1; }
	@grep "scan_shift:" $(TOP)/scan/sim.log
	@grep -q "scan_shift: PASS" $(TOP)/scan/sim.log

scan-top-fault: $(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE)
	@mkdir -p $(TOP)/scan_cut
	python3 flow/checks/scan_shift.py $< $(TOP)/scan_cut $(SCAN_TOP_INPUTS) --cut-chain $(SCAN_TOP_CUT) \
	  > $(TOP)/scan_cut/chains.log || { cat $(TOP)/scan_cut/chains.log; exit 1; }
	@grep "cut at" $(TOP)/scan_cut/chains.log
	@if $(call simulate_netlist,$(TOP)/scan_cut/files.f,scan_shift_tb) > $(TOP)/scan_cut/sim.log 2>&1; then \
	  echo "scan shift passed a netlist with chain $(SCAN_TOP_CUT) cut"; exit 1; fi
	@grep "scan_shift:" $(TOP)/scan_cut/sim.log | grep -v passes
	@grep -q "scan_shift: chain $(SCAN_TOP_CUT) FAILED" $(TOP)/scan_cut/sim.log
	@test $$(grep -c "FAILED" $(TOP)/scan_cut/sim.log) -eq 1

# ---------------------------------------------------------------------------
# GDS: the final DEF merged with the kit's cells and the tile's layout
# ---------------------------------------------------------------------------
# The last layout stage places the fill, so its DEF is the final layout.
# fakeram_256x128 has no layout in the kit: it stays an empty cell, a black
# box that sign-off reads by its LEF pins.
TOP_LAST        := $(TOP)/eco
TILE_GDS        := $(TILE)/final/trf_tile.gds
TOP_BLACK_BOXES := fakeram_256x128

.PHONY: gds-top views-top
gds-top: $(TOP)/final/trf_top.gds

$(TOP_LAST)/trf_top.v: $(TOP_LAST)/trf_top.def

$(TOP)/final/inputs.sha: $(TOP_LAST)/trf_top.def $(TILE_GDS) FORCE
	$(call stamp,$< $(TILE_GDS) $(TILE_LEF) $(SRAM_LEF) flow/common/gds.py,$(CELL_GDS) $(TOP_BLACK_BOXES))

$(TOP)/final/trf_top.gds: $(TOP)/final/inputs.sha
	$(PYTHON_EXE) flow/common/gds.py --def $(TOP_LAST)/trf_top.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF) --cells $(CELL_GDS) $(TILE_GDS) \
	  --black-box $(TOP_BLACK_BOXES) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -3 $(@D)/gds.log

$(TOP)/final/trf_top.v: $(TOP_LAST)/trf_top.v
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Hand-off views, one session a corner or mode
# ---------------------------------------------------------------------------
# LEF, Liberty and SPEF come from the final layout on extracted wires, each
# corner in a session of its own. The SDC of each mode is written with the
# port budgets that the SS clock arrival gives.
TOP_VIEW_CORNERS := ss tt ff
TOP_VIEW_MODES   := func shift
TOP_LIBS  := $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP)/abstract/trf_top_$(corner).lib)
TOP_SPEFS := $(TOP_LIBS:.lib=.spef)
TOP_SDCS  := $(foreach mode,$(TOP_VIEW_MODES),$(TOP)/abstract/trf_top_$(mode).sdc)
TOP_HANDOFF := $(TOP)/final/trf_top.gds $(TOP)/final/trf_top.v $(TOP)/abstract/trf_top.lef \
               $(TOP_LIBS) $(TOP_SPEFS) $(TOP_SDCS)

views-top: $(TOP_HANDOFF)

$(TOP)/abstract/inputs.sha: $(TOP_LAST)/trf_top.def FORCE
	$(call stamp,$< flow/top/abstract.tcl flow/top/write_sdc.tcl $(TOP_LAYOUT_COMMON) \
	  $(foreach corner,$(TOP_VIEW_CORNERS),$(TILE_LIB:_ss.lib=_$(corner).lib)),$(TT_LIBS) $(FF_LIBS))

$(TOP_LIBS): $(TOP)/abstract/trf_top_%.lib: $(TOP)/abstract/inputs.sha
	$(call layout,flow/top/abstract.tcl,$(@D)/abstract_$*.log, \
	  FLOW_IN=$(TOP_LAST)/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) FLOW_CORNERS=$*)

$(TOP_SPEFS): $(TOP)/abstract/trf_top_%.spef: $(TOP)/abstract/trf_top_%.lib
$(TOP)/abstract/trf_top.lef: $(TOP)/abstract/trf_top_ss.lib

$(TOP_SDCS): $(TOP)/abstract/trf_top_%.sdc: $(TOP)/abstract/inputs.sha
	$(call layout,flow/top/write_sdc.tcl,$(@D)/sdc_$*.log, \
	  FLOW_IN=$(TOP_LAST)/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) SIGNOFF_MODE=$*)

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------
.PHONY: ci-top check-top check-top-faults route-check-top early-top picture-top
ci-top: check-top check-top-faults route-check-top early-top scan-top scan-top-fault

route-check-top: $(TOP_TIMING)
	python3 flow/checks/route_check.py trf_top$(G) --build $(TOP) --stage eco

check-top: $(TOP)/place/trf_top.def
	python3 flow/checks/layout_check.py trf_top

check-top-faults: $(TOP)/place/trf_top.def
	python3 flow/checks/layout_check_faults.py trf_top

early-top: $(TOP)/place/trf_top.def
	signoff run signoff/trf_top$(G).toml --early $<

# The small pictures in doc/images are made by this target and committed:
# the layout with the supply nets hidden, the same with the mesh, and a map
# of the units' cells and the global route's overflow.
top_picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< $(1) \
	  openroad -exit -no_init -no_splash flow/top/picture.tcl >> $(TOP)/eco/picture.log 2>&1

picture-top: $(TOP)/eco/trf_top.def $(TOP)/grt/trf_top.def
	@mkdir -p doc/images
	@rm -f $(TOP)/eco/picture.log
	$(call top_picture,PICTURE_PNG=$(abspath $(TOP)/eco/trf_top.png))
	$(call top_picture,PICTURE_PNG=$(abspath doc/images/trf_top$(G).png) PICTURE_RESOLUTION=0.6 \
	  PICTURE_HIDDEN="Nets/Power Nets/Ground Nets/Signal Nets/Clock")
	$(call top_picture,PICTURE_PNG=$(abspath doc/images/trf_top_mesh$(G).png) PICTURE_RESOLUTION=0.6)
	$(PYTHON_EXE) flow/common/congestion_map.py --def $(TOP)/grt/trf_top.def --lef $(TILE_LEF) $(SRAM_LEF) $(CELL_LEFS) \
	  --report $(TOP)/grt/congestion.rpt --out doc/images/trf_top_map$(G).png --height 1200

# ---------------------------------------------------------------------------
# Spare pitch: leg delays and slews of a spare's detour at SS
# ---------------------------------------------------------------------------
.PHONY: spare-pitch
spare-pitch:
	python3 flow/top/spare_pitch.py $(filter %SIMPLE_LVT_SS_nldm_211120.lib.gz %INVBUF_LVT_SS_nldm_220122.lib.gz \
	  %AO_LVT_SS_nldm_211120.lib.gz %SEQ_LVT_SS_nldm_220123.lib,$(SS_LIBS))
