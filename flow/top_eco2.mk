# ===========================================================================
# top_eco2.mk : ECO 2, metal-only, on the spare-cell base
# ===========================================================================

# The base is the top built with VARIANT=spare. ECO 2's patch follows ECO
# 1's on a copy of the sources (flow/top_eco2_src.mk), which is
# synthesized as the release is, for the equivalence proof. The layout
# change is made on the base's routed, repaired and filled database in
# the metal layers alone (flow/eco2/eco.tcl).
ECO2       := $(BUILD)/trf_top_eco2
ECO2_SRC   := $(ECO2)/src
SPARE      := $(BUILD)/trf_top_spare

.PHONY: synth-eco2 eco2 timing-eco2 gds-eco2 views-eco2 spare-base
synth-eco2:  $(ECO2)/synth/trf_top.v
eco2:        $(ECO2)/eco/trf_top.def

# The base's final database, from its own make. Within that make the
# base's own rules build it.
ifeq ($(VARIANT),)
spare-base $(SPARE)/eco/trf_top.def $(SPARE)/eco/trf_top.odb: FORCE
	$(MAKE) --no-print-directory GRADE= VARIANT=spare eco-top
endif

# ---------------------------------------------------------------------------
# Synthesis, with the release's script and settings
# ---------------------------------------------------------------------------
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(TOP_RTL_FILES))

$(ECO2)/synth/inputs.sha: $(ECO2_SRC)/stamp $(TILE_VIEWS) FORCE
	$(call stamp,$(ECO2_RTL) $(TOP_SDC) $(TILE_LIB) $(SRAM_LIB) tools/synth.tcl tools/tools.mk,$(TOP_SYNTH_SETTINGS))

$(ECO2)/synth/trf_top.v: private SS_LIBS += $(TILE_LIB) $(SRAM_LIB)
$(ECO2)/synth/trf_top.v: $(ECO2)/synth/inputs.sha
	$(call synthesize,trf_top,$(ECO2_RTL),$(TOP_SDC),,$(ECO2)/synth)
	@cat $(ECO2)/synth/counts.txt

# ---------------------------------------------------------------------------
# Metal-only change on the base
# ---------------------------------------------------------------------------
$(ECO2)/eco/inputs.sha: $(SPARE)/eco/trf_top.def FORCE
	$(call stamp,$< flow/eco2/eco.tcl $(FLOW_HOOKS) flow/common/report.tcl \
	  $(TOP_LAYOUT_COMMON) $(TOP_FF_VIEWS),$(FF_LIBS))

$(ECO2)/eco/trf_top.def: $(ECO2)/eco/inputs.sha
	$(call layout,flow/eco2/eco.tcl,$(@D)/eco.log, \
	  FLOW_IN=$(SPARE)/eco/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) $(TOP_CORNERS))
	@cat $(@D)/route.txt $(@D)/patch.txt

$(ECO2)/eco/trf_top.v $(ECO2)/eco/trf_top.odb: $(ECO2)/eco/trf_top.def

# The global route of the changed layout from scratch, with the release's
# settings, as ECO 1's (the reserve tracks in use)
.PHONY: grt-eco2
grt-eco2: $(ECO2)/grt/grt.log

$(ECO2)/grt/inputs.sha: $(ECO2)/eco/trf_top.def FORCE
	$(call stamp,$< flow/eco1/grt_check.tcl $(TOP_LAYOUT_COMMON),)

$(ECO2)/grt/grt.log: $(ECO2)/grt/inputs.sha
	$(call layout,flow/eco1/grt_check.tcl,$@, \
	  FLOW_IN=$(ECO2)/eco/trf_top.odb FLOW_OUT=$(@D))

# The change keeps every cell of the base: none added, removed, moved,
# resized or turned (a check of the two DEFs, apart from the sign-off's)
.PHONY: metal-only-eco2 metal-only-eco2-fault
metal-only-eco2: $(ECO2)/eco/trf_top.def $(SPARE)/eco/trf_top.def
	python3 flow/checks/metal_only.py --base $(SPARE)/eco/trf_top.def --final $<

metal-only-eco2-fault: $(ECO2)/eco/trf_top.def $(SPARE)/eco/trf_top.def
	@mkdir -p $(ECO2)/metal_fault
	python3 flow/checks/metal_only.py --base $(SPARE)/eco/trf_top.def --final $< \
	  --plant $(ECO2)/metal_fault/moved.def
	@if python3 flow/checks/metal_only.py --base $(SPARE)/eco/trf_top.def \
	  --final $(ECO2)/metal_fault/moved.def > $(ECO2)/metal_fault/check.txt; then \
	  cat $(ECO2)/metal_fault/check.txt; echo "metal_only passed a moved and a resized cell"; exit 1; fi
	@cat $(ECO2)/metal_fault/check.txt
	@grep -q "moved" $(ECO2)/metal_fault/check.txt && grep -q "resized" $(ECO2)/metal_fault/check.txt
	@rm -f $(ECO2)/metal_fault/moved.def

# ---------------------------------------------------------------------------
# Routed timing, one session a corner and mode
# ---------------------------------------------------------------------------
ECO2_TIMING := $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO2)/timing/$(mode)_$(corner)/metrics.txt))
timing-eco2: $(ECO2_TIMING)

$(ECO2)/timing/inputs.sha: $(ECO2)/eco/trf_top.def FORCE
	$(call stamp,$< flow/top/timing.tcl flow/common/report.tcl $(TOP_LAYOUT_COMMON) $(TOP_FF_VIEWS),$(FF_LIBS))

$(ECO2)/timing/%/metrics.txt: $(ECO2)/timing/inputs.sha
	$(call layout,flow/top/timing.tcl,$(@D)/timing.log, \
	  FLOW_IN=$(ECO2)/eco/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) \
	  SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNERS=$(word 2,$(subst _, ,$*)))

# ---------------------------------------------------------------------------
# GDS and hand-off views
# ---------------------------------------------------------------------------
ECO2_LIBS_OUT  := $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO2)/abstract/trf_top_$(corner).lib)
ECO2_SPEFS     := $(ECO2_LIBS_OUT:.lib=.spef)
ECO2_SDCS      := $(foreach mode,$(TOP_VIEW_MODES),$(ECO2)/abstract/trf_top_$(mode).sdc)
ECO2_HANDOFF   := $(ECO2)/final/trf_top.gds $(ECO2)/final/trf_top.v $(ECO2)/abstract/trf_top.lef \
                  $(ECO2_LIBS_OUT) $(ECO2_SPEFS) $(ECO2_SDCS)

gds-eco2: $(ECO2)/final/trf_top.gds
views-eco2: $(ECO2_HANDOFF) $(ECO2)/final/trf_top_hier.v

$(ECO2)/final/inputs.sha: $(ECO2)/eco/trf_top.def $(TILE_GDS) FORCE
	$(call stamp,$< $(TILE_GDS) $(TILE_LEF) $(SRAM_LEF) flow/common/gds.py,$(CELL_GDS) $(TOP_BLACK_BOXES))

$(ECO2)/final/trf_top.gds: $(ECO2)/final/inputs.sha
	$(PYTHON_EXE) flow/common/gds.py --def $(ECO2)/eco/trf_top.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF) --cells $(CELL_GDS) $(TILE_GDS) \
	  --black-box $(TOP_BLACK_BOXES) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -3 $(@D)/gds.log

$(ECO2)/final/trf_top.v: $(ECO2)/eco/trf_top.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO2)/abstract/inputs.sha: $(ECO2)/eco/trf_top.def FORCE
	$(call stamp,$< flow/top/abstract.tcl flow/top/write_sdc.tcl $(TOP_LAYOUT_COMMON) \
	  $(foreach corner,$(TOP_VIEW_CORNERS),$(TILE_LIB:_ss.lib=_$(corner).lib)),$(TT_LIBS) $(FF_LIBS))

$(ECO2_LIBS_OUT): $(ECO2)/abstract/trf_top_%.lib: $(ECO2)/abstract/inputs.sha
	$(call layout,flow/top/abstract.tcl,$(@D)/abstract_$*.log, \
	  FLOW_IN=$(ECO2)/eco/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) FLOW_CORNERS=$*)

$(ECO2_SPEFS): $(ECO2)/abstract/trf_top_%.spef: $(ECO2)/abstract/trf_top_%.lib
$(ECO2)/abstract/trf_top.lef: $(ECO2)/abstract/trf_top_ss.lib

$(ECO2_SDCS): $(ECO2)/abstract/trf_top_%.sdc: $(ECO2)/abstract/inputs.sha
	$(call layout,flow/top/write_sdc.tcl,$(@D)/sdc_$*.log, \
	  FLOW_IN=$(ECO2)/eco/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) SIGNOFF_MODE=$*)

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
.PHONY: scan-eco2
scan-eco2: $(ECO2)/eco/trf_top.v $(SCAN_TOP_TILE)
	@mkdir -p $(ECO2)/scan
	python3 flow/checks/scan_shift.py $< $(ECO2)/scan $(SCAN_TOP_INPUTS) --outside spare_ > $(ECO2)/scan/chains.log \
	  || { cat $(ECO2)/scan/chains.log; exit 1; }
	@tail -1 $(ECO2)/scan/chains.log
	$(call simulate_netlist,$(ECO2)/scan/files.f,scan_shift_tb) > $(ECO2)/scan/sim.log 2>&1 \
	  || { grep "scan_shift:" $(ECO2)/scan/sim.log || tail -20 $(ECO2)/scan/sim.log; exit 1; }
	@grep "scan_shift:" $(ECO2)/scan/sim.log
	@grep -q "scan_shift: PASS" $(ECO2)/scan/sim.log

# ---------------------------------------------------------------------------
# Checks of the routed result
# ---------------------------------------------------------------------------
.PHONY: route-check-eco2
route-check-eco2: $(ECO2_TIMING) $(ECO2)/grt/grt.log
	python3 flow/checks/route_check.py trf_top_eco2 --build $(ECO2) --stage eco

# SLVT share of the patched netlist
.PHONY: vt-share-eco2
vt-share-eco2: $(ECO2)/eco/trf_top.v $(LEVELS_TILE_NETLIST)
	$(call keep_report,$(ECO2)/levels/vt_share.txt,python3 flow/checks/vt_share.py \
	  --tile $(LEVELS_TILE_NETLIST) --top $(ECO2)/eco/trf_top.v --max-pct $(VT_SHARE_MAX))

# ---------------------------------------------------------------------------
# Equivalence: the patched layout against the patched RTL
# ---------------------------------------------------------------------------
# The proof runs in two steps: the patched RTL against its synthesis, with
# the synthesis's own stages as hints, and that netlist against the
# patched layout's. Taken in one step from the RTL, the search found no
# pairing of the registers in its 600 s, since the layout keeps the
# release's structure and the hints describe the new synthesis.
.PHONY: equiv-eco2 equiv-eco2-fault
equiv-eco2: $(EQUIV)/eco2_synth/pass.txt $(EQUIV)/eco2/pass.txt

$(EQUIV)/eco2_synth/inputs.sha: $(ECO2)/synth/trf_top.v FORCE
	$(call stamp,$< $(ECO2_RTL) $(TILE_LIB) $(EQUIV_FILES),$(EQUIV_TOP_LIBS))

$(EQUIV)/eco2_synth/pass.txt: $(EQUIV)/eco2_synth/inputs.sha
	@rm -f $@
	$(call equiv_reference,trf_top,$(ECO2_RTL),$(EQUIV_TOP_LIBS),$(EQUIV_REMOVED),$(@D))
	python3 flow/checks/netlist_copy.py $(ECO2)/synth/trf_top.v $(@D)/in/net.v --top trf_top \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --reference $(@D)/in/ref.v --pin-as-reference trf_tile.scan_in
	$(call equiv_check,trf_top,$(EQUIV_TOP_LIBS),clk axil_clk,$(EQUIV_HELD_LOW),$(ECO2)/synth,$(@D))
	cp $(@D)/verdict.txt $@

$(EQUIV)/eco2/inputs.sha: $(ECO2)/eco/trf_top.def $(ECO2)/synth/trf_top.v FORCE
	$(call stamp,$< $(ECO2)/synth/trf_top.v $(TILE_LIB) $(EQUIV_FILES),$(EQUIV_TOP_LIBS))

$(EQUIV)/eco2/pass.txt: $(EQUIV)/eco2/inputs.sha
	@rm -f $@
	$(call layout,flow/common/write_netlist.tcl,$(@D)/netlist.log, \
	  FLOW_IN=$(ECO2)/eco/trf_top.odb FLOW_NETLIST=$(@D)/trf_top.v)
	$(call equiv_reference,trf_top,$(ECO2)/synth/trf_top.v,$(EQUIV_TOP_LIBS),$(EQUIV_REMOVED),$(@D))
	python3 flow/checks/netlist_copy.py $(@D)/trf_top.v $(@D)/in/net.v --top trf_top \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --reference $(@D)/in/ref.v --pin-as-reference trf_tile.scan_in
	$(call equiv_check,trf_top,$(EQUIV_TOP_LIBS),clk axil_clk,$(EQUIV_HELD_LOW),$(ECO2)/synth,$(@D))
	cp $(@D)/verdict.txt $@

# One spare gate of the change, at a fired bit, made another must be found
equiv-eco2-fault: $(EQUIV)/eco2/pass.txt
	@mkdir -p $(EQUIV)/eco2_fault/in
	cp $(EQUIV)/eco2/in/ref.v $(EQUIV)/eco2/in/ref.v.boxes $(EQUIV)/eco2_fault/in/
	python3 flow/checks/netlist_copy.py $(EQUIV)/eco2/in/net.v $(EQUIV)/eco2_fault/in/net.v \
	  --top trf_top --swap-gate "u_fire_stage_0.data_out" OAI21x1 AOI21x1
	$(call equiv_check,trf_top,$(EQUIV_TOP_LIBS),clk axil_clk,$(EQUIV_HELD_LOW),$(ECO2)/synth,$(EQUIV)/eco2_fault); \
	  test $$? -eq $(EQUIV_DIFFERENT) || { echo "equiv-eco2-fault: the changed gate was not found"; exit 1; }

# ---------------------------------------------------------------------------
# Checks across the levels and of the hand-off views
# ---------------------------------------------------------------------------
.PHONY: levels-eco2 views-check-eco2
levels-eco2: $(ECO2)/eco/trf_top.def vt-share-eco2
	$(MAKE) --no-print-directory flat-timing clock-report LEVELS=$(BUILD)/levels_eco2 \
	  LEVELS_TOP_DB=$(ECO2)/eco/trf_top

views-check-eco2: views-eco2 timing-eco2
	$(MAKE) --no-print-directory views-check VIEWS_TOP=$(ECO2) VIEWS=$(BUILD)/views_eco2

# The project's own checks of the patched top
.PHONY: checks-eco2
checks-eco2: model-test-eco2 xcheck-eco2 scan-eco2 route-check-eco2 levels-eco2 equiv-eco2 \
  equiv-eco2-fault views-check-eco2 metal-only-eco2 metal-only-eco2-fault


# The committed picture of the change: the spine around fire stage 0, the
# spares taken in red, the free ones in green and the changed nets in blue
.PHONY: picture-eco2
picture-eco2: $(ECO2)/eco/trf_top.def
	@mkdir -p doc/images
	$(PYTHON_EXE) flow/eco2/change_map.py --final $< --lef $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF) \
	  --patch $(ECO2)/eco/patch.txt --nets $(ECO2)/eco/nets.txt \
	  --window 55 400 106 480 --height 1600 --out doc/images/trf_top_eco2_change.png

# Layers whose shapes the change touched, from the two GDS: the mask set of
# the revision
.PHONY: layers-eco2
layers-eco2: $(ECO2)/final/layers.txt

ifeq ($(VARIANT),)
$(SPARE)/final/trf_top.gds: FORCE
	$(MAKE) --no-print-directory GRADE= VARIANT=spare gds-top
endif

$(ECO2)/final/layers.txt: $(ECO2)/final/trf_top.gds $(SPARE)/final/trf_top.gds flow/eco2/gds_layers.py
	$(PYTHON_EXE) flow/eco2/gds_layers.py --base $(SPARE)/final/trf_top.gds --final $< --top trf_top > $@ \
	  || { cat $@; exit 1; }
	@cat $@
