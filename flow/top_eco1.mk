# ===========================================================================
# top_eco1.mk : ECO 1, the fired-bit mask, on the released trf_top
# ===========================================================================

# The patch in eco/ is applied to a copy of the sources, which is
# synthesized as the release is. The routed and repaired release top takes
# the changed cones as a functional patch, and the release itself is
# rebuilt unchanged.
ECO1       := $(BUILD)/trf_top_eco1
ECO1_SRC   := $(ECO1)/src
ECO1_PATCH := eco/fire_mask.patch
ECO1_COPY  := rtl model tests tb

.PHONY: eco1-src synth-eco1 patch-eco1 eco1 timing-eco1 gds-eco1 views-eco1
eco1-src:    $(ECO1_SRC)/stamp
synth-eco1:  $(ECO1)/synth/trf_top.v
patch-eco1:  $(ECO1)/patch/patch.tcl
eco1:        $(ECO1)/eco/trf_top.def

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
ECO1_SOURCES = $(shell git ls-files $(ECO1_COPY) 2>/dev/null)

$(ECO1_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO1_PATCH) $(ECO1_SOURCES),$(ECO1_COPY))

# The copy's cases are written by its own generator from its own model
$(ECO1_SRC)/stamp: $(ECO1_SRC)/inputs.sha
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tests $(ECO1_SRC)/tb
	git ls-files -z $(ECO1_COPY) | xargs -0 cp --parents -t $(ECO1_SRC)
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	cd $(ECO1_SRC) && python3 tests/gen_cases.py > gen_cases.log
	touch $@

# ---------------------------------------------------------------------------
# The patch is made on the release's top only. A grade's or a variant's
# make, whose top, constraints and settings are its own, takes ECO 1's
# final layout (the start of its frozen check) from the release's make.
# ---------------------------------------------------------------------------
ifneq ($(G),)
$(ECO1)/eco/trf_top.def: FORCE
	$(MAKE) --no-print-directory GRADE= VARIANT= eco1
else

# ---------------------------------------------------------------------------
# Synthesis, with the release's script and settings
# ---------------------------------------------------------------------------
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(TOP_RTL_FILES))

$(ECO1)/synth/inputs.sha: $(ECO1_SRC)/stamp $(TILE_VIEWS) FORCE
	$(call stamp,$(ECO1_RTL) $(TOP_SDC) $(TILE_LIB) $(SRAM_LIB) tools/synth.tcl tools/tools.mk,$(TOP_SYNTH_SETTINGS))

$(ECO1)/synth/trf_top.v: private SS_LIBS += $(TILE_LIB) $(SRAM_LIB)
$(ECO1)/synth/trf_top.v: $(ECO1)/synth/inputs.sha
	$(call synthesize,trf_top,$(ECO1_RTL),$(TOP_SDC),,$(ECO1)/synth)
	@cat $(ECO1)/synth/counts.txt

# ---------------------------------------------------------------------------
# Patch and layout
# ---------------------------------------------------------------------------
ECO1_LIBS = $(SS_LIBS) $(TILE_LIB) $(SRAM_LIB)

$(ECO1)/patch/inputs.sha: $(ECO1)/synth/trf_top.v $(TOP)/eco/trf_top.def FORCE
	$(call stamp,$(ECO1)/synth/trf_top.v $(TOP)/eco/trf_top.v flow/eco/cone_patch.py $(TILE_LIB),$(ECO1_LIBS))

$(ECO1)/patch/patch.tcl: $(ECO1)/patch/inputs.sha
	python3 flow/eco/cone_patch.py --new $(ECO1)/synth/trf_top.v --routed $(TOP)/eco/trf_top.v \
	  --lib $(ECO1_LIBS) --out $@ > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	@grep "^cone_patch" $(@D)/patch.log

$(ECO1)/eco/inputs.sha: $(ECO1)/patch/patch.tcl FORCE
	$(call stamp,$< $(TOP)/eco/trf_top.def flow/eco1/eco.tcl $(FLOW_HOOKS) flow/common/report.tcl \
	  $(TOP_LAYOUT_COMMON) $(TOP_FF_VIEWS),$(DONT_USE) $(FF_LIBS))

$(ECO1)/eco/trf_top.def: $(ECO1)/eco/inputs.sha
	$(call layout,flow/eco1/eco.tcl,$(@D)/eco.log, \
	  FLOW_IN=$(TOP)/eco/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) ECO_PATCH=$(ECO1)/patch/patch.tcl \
	  $(TOP_CORNERS))
	@cat $(@D)/route.txt $(@D)/metrics.txt

$(ECO1)/eco/trf_top.v: $(ECO1)/eco/trf_top.def

# ---------------------------------------------------------------------------
# Routed timing, one session a corner and mode
# ---------------------------------------------------------------------------
ECO1_TIMING := $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO1)/timing/$(mode)_$(corner)/metrics.txt))
timing-eco1: $(ECO1_TIMING)

$(ECO1)/timing/inputs.sha: $(ECO1)/eco/trf_top.def FORCE
	$(call stamp,$< flow/top/timing.tcl flow/common/report.tcl $(TOP_LAYOUT_COMMON) $(TOP_FF_VIEWS),$(FF_LIBS))

$(ECO1)/timing/%/metrics.txt: $(ECO1)/timing/inputs.sha
	$(call layout,flow/top/timing.tcl,$(@D)/timing.log, \
	  FLOW_IN=$(ECO1)/eco/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) \
	  SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNERS=$(word 2,$(subst _, ,$*)))

# ---------------------------------------------------------------------------
# Global route of the patched placement
# ---------------------------------------------------------------------------
# The same global route as the release's, from scratch on the patched
# placement, gives the reserve tracks that the patch leaves in use.
.PHONY: grt-eco1
grt-eco1: $(ECO1)/grt/grt.log $(ECO1)/grt_release/grt.log

$(ECO1)/grt/inputs.sha: $(ECO1)/eco/trf_top.def FORCE
	$(call stamp,$< flow/eco1/grt_check.tcl $(TOP_LAYOUT_COMMON),)

$(ECO1)/grt/grt.log: $(ECO1)/grt/inputs.sha
	$(call layout,flow/eco1/grt_check.tcl,$@, \
	  FLOW_IN=$(ECO1)/eco/trf_top.odb FLOW_OUT=$(@D))

# The same route of the release's routed placement, for comparison
$(ECO1)/grt_release/inputs.sha: $(TOP)/eco/trf_top.def FORCE
	$(call stamp,$< flow/eco1/grt_check.tcl $(TOP_LAYOUT_COMMON),)

$(ECO1)/grt_release/grt.log: $(ECO1)/grt_release/inputs.sha
	$(call layout,flow/eco1/grt_check.tcl,$@, \
	  FLOW_IN=$(TOP)/eco/trf_top.odb FLOW_OUT=$(@D))

# ---------------------------------------------------------------------------
# GDS and hand-off views
# ---------------------------------------------------------------------------
ECO1_LIBS_OUT  := $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO1)/abstract/trf_top_$(corner).lib)
ECO1_SPEFS     := $(ECO1_LIBS_OUT:.lib=.spef)
ECO1_SDCS      := $(foreach mode,$(TOP_VIEW_MODES),$(ECO1)/abstract/trf_top_$(mode).sdc)
ECO1_HANDOFF   := $(ECO1)/final/trf_top.gds $(ECO1)/final/trf_top.v $(ECO1)/abstract/trf_top.lef \
                  $(ECO1_LIBS_OUT) $(ECO1_SPEFS) $(ECO1_SDCS)

gds-eco1: $(ECO1)/final/trf_top.gds
views-eco1: $(ECO1_HANDOFF) $(ECO1)/final/trf_top_hier.v

$(ECO1)/final/inputs.sha: $(ECO1)/eco/trf_top.def $(TILE_GDS) FORCE
	$(call stamp,$< $(TILE_GDS) $(TILE_LEF) $(SRAM_LEF) flow/common/gds.py,$(CELL_GDS) $(TOP_BLACK_BOXES))

$(ECO1)/final/trf_top.gds: $(ECO1)/final/inputs.sha
	$(PYTHON_EXE) flow/common/gds.py --def $(ECO1)/eco/trf_top.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF) --cells $(CELL_GDS) $(TILE_GDS) \
	  --black-box $(TOP_BLACK_BOXES) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -3 $(@D)/gds.log

$(ECO1)/final/trf_top.v: $(ECO1)/eco/trf_top.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO1)/abstract/inputs.sha: $(ECO1)/eco/trf_top.def FORCE
	$(call stamp,$< flow/top/abstract.tcl flow/top/write_sdc.tcl $(TOP_LAYOUT_COMMON) \
	  $(foreach corner,$(TOP_VIEW_CORNERS),$(TILE_LIB:_ss.lib=_$(corner).lib)),$(TT_LIBS) $(FF_LIBS))

$(ECO1_LIBS_OUT): $(ECO1)/abstract/trf_top_%.lib: $(ECO1)/abstract/inputs.sha
	$(call layout,flow/top/abstract.tcl,$(@D)/abstract_$*.log, \
	  FLOW_IN=$(ECO1)/eco/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) FLOW_CORNERS=$*)

$(ECO1_SPEFS): $(ECO1)/abstract/trf_top_%.spef: $(ECO1)/abstract/trf_top_%.lib
$(ECO1)/abstract/trf_top.lef: $(ECO1)/abstract/trf_top_ss.lib

$(ECO1_SDCS): $(ECO1)/abstract/trf_top_%.sdc: $(ECO1)/abstract/inputs.sha
	$(call layout,flow/top/write_sdc.tcl,$(@D)/sdc_$*.log, \
	  FLOW_IN=$(ECO1)/eco/trf_top.odb FLOW_SDC=$(TOP_SDC) FLOW_OUT=$(@D) SIGNOFF_MODE=$*)

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
.PHONY: scan-eco1
scan-eco1: $(ECO1)/eco/trf_top.v $(SCAN_TOP_TILE)
	@mkdir -p $(ECO1)/scan
	python3 flow/checks/scan_shift.py $< $(ECO1)/scan $(SCAN_TOP_INPUTS) > $(ECO1)/scan/chains.log \
	  || { cat $(ECO1)/scan/chains.log; exit 1; }
	@tail -1 $(ECO1)/scan/chains.log
	$(call simulate_netlist,$(ECO1)/scan/files.f,scan_shift_tb) > $(ECO1)/scan/sim.log 2>&1 \
	  || { grep "scan_shift:" $(ECO1)/scan/sim.log || tail -20 $(ECO1)/scan/sim.log; exit 1; }
	@grep "scan_shift:" $(ECO1)/scan/sim.log
	@grep -q "scan_shift: PASS" $(ECO1)/scan/sim.log

# ---------------------------------------------------------------------------
# Checks of the routed result
# ---------------------------------------------------------------------------
.PHONY: route-check-eco1
route-check-eco1: $(ECO1_TIMING) $(ECO1)/grt/grt.log
	python3 flow/checks/route_check.py trf_top_eco1 --build $(ECO1) --stage eco

# SLVT share of the patched netlist
.PHONY: vt-share-eco1
vt-share-eco1: $(ECO1)/eco/trf_top.v $(LEVELS_TILE_NETLIST)
	$(call keep_report,$(ECO1)/levels/vt_share.txt,python3 flow/checks/vt_share.py \
	  --tile $(LEVELS_TILE_NETLIST) --top $(ECO1)/eco/trf_top.v --max-pct $(VT_SHARE_MAX))

# ---------------------------------------------------------------------------
# Equivalence: the patched layout against the patched RTL
# ---------------------------------------------------------------------------
# The proof runs in two steps: the patched RTL against its synthesis, with
# the synthesis's own stages as hints, and that netlist against the
# patched layout's. Taken in one step from the RTL, the search found no
# pairing of the registers in its 600 s, since the layout keeps the
# release's structure and the hints describe the new synthesis.
.PHONY: equiv-eco1 equiv-eco1-fault
equiv-eco1: $(EQUIV)/eco1_synth/pass.txt $(EQUIV)/eco1/pass.txt

$(EQUIV)/eco1_synth/inputs.sha: $(ECO1)/synth/trf_top.v FORCE
	$(call stamp,$< $(ECO1_RTL) $(TILE_LIB) $(EQUIV_FILES),$(EQUIV_TOP_LIBS))

$(EQUIV)/eco1_synth/pass.txt: $(EQUIV)/eco1_synth/inputs.sha
	@rm -f $@
	$(call equiv_reference,trf_top,$(ECO1_RTL),$(EQUIV_TOP_LIBS),$(EQUIV_REMOVED),$(@D))
	python3 flow/checks/netlist_copy.py $(ECO1)/synth/trf_top.v $(@D)/in/net.v --top trf_top \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --reference $(@D)/in/ref.v --pin-as-reference trf_tile.scan_in
	$(call equiv_check,trf_top,$(EQUIV_TOP_LIBS),clk axil_clk,$(EQUIV_HELD_LOW),$(ECO1)/synth,$(@D))
	cp $(@D)/verdict.txt $@

$(EQUIV)/eco1/inputs.sha: $(ECO1)/eco/trf_top.def $(ECO1)/synth/trf_top.v FORCE
	$(call stamp,$< $(ECO1)/synth/trf_top.v $(TILE_LIB) $(EQUIV_FILES),$(EQUIV_TOP_LIBS))

$(EQUIV)/eco1/pass.txt: $(EQUIV)/eco1/inputs.sha
	@rm -f $@
	$(call layout,flow/common/write_netlist.tcl,$(@D)/netlist.log, \
	  FLOW_IN=$(ECO1)/eco/trf_top.odb FLOW_NETLIST=$(@D)/trf_top.v)
	$(call equiv_reference,trf_top,$(ECO1)/synth/trf_top.v,$(EQUIV_TOP_LIBS),$(EQUIV_REMOVED),$(@D))
	python3 flow/checks/netlist_copy.py $(@D)/trf_top.v $(@D)/in/net.v --top trf_top \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --reference $(@D)/in/ref.v --pin-as-reference trf_tile.scan_in
	$(call equiv_check,trf_top,$(EQUIV_TOP_LIBS),clk axil_clk,$(EQUIV_HELD_LOW),$(ECO1)/synth,$(@D))
	cp $(@D)/verdict.txt $@

# One gate of the patch, the mask of a fired bit, made another must be found
equiv-eco1-fault: $(EQUIV)/eco1/pass.txt
	@mkdir -p $(EQUIV)/eco1_fault/in
	cp $(EQUIV)/eco1/in/ref.v $(EQUIV)/eco1/in/ref.v.boxes $(EQUIV)/eco1_fault/in/
	python3 flow/checks/netlist_copy.py $(EQUIV)/eco1/in/net.v $(EQUIV)/eco1_fault/in/net.v \
	  --top trf_top --swap-gate "u_fire_stage_0.data_out" NOR2x1 NAND2x1
	$(call equiv_check,trf_top,$(EQUIV_TOP_LIBS),clk axil_clk,$(EQUIV_HELD_LOW),$(ECO1)/synth,$(EQUIV)/eco1_fault); \
	  test $$? -eq $(EQUIV_DIFFERENT) || { echo "equiv-eco1-fault: the changed gate was not found"; exit 1; }

# ---------------------------------------------------------------------------
# Function of the patched copy
# ---------------------------------------------------------------------------
.PHONY: model-test-eco1 function-eco1 xcheck-eco1
model-test-eco1: $(ECO1_SRC)/stamp
	cd $(ECO1_SRC) && python3 -m pytest -q model/tests

function-eco1: $(ECO1_SRC)/stamp
	$(SIGNOFF) run signoff/trf_top_eco1.toml --only lock,design,bench -j $(SO_CORES) \
	  --out $(BUILD)/signoff/function-eco1

xcheck-eco1: $(ECO1_SRC)/stamp
	$(MAKE) --no-print-directory xcheck XCHECK_SOURCE=$(ECO1_SRC) XCHECK=$(BUILD)/xcheck_eco1

# ---------------------------------------------------------------------------
# Checks across the levels and of the hand-off views
# ---------------------------------------------------------------------------
.PHONY: levels-eco1 views-check-eco1
levels-eco1: $(ECO1)/eco/trf_top.def vt-share-eco1
	$(MAKE) --no-print-directory flat-timing clock-report LEVELS=$(BUILD)/levels_eco1 \
	  LEVELS_TOP_DB=$(ECO1)/eco/trf_top

views-check-eco1: views-eco1 timing-eco1
	$(MAKE) --no-print-directory views-check VIEWS_TOP=$(ECO1) VIEWS=$(BUILD)/views_eco1

# The project's own checks of the patched top
.PHONY: checks-eco1
checks-eco1: model-test-eco1 xcheck-eco1 scan-eco1 route-check-eco1 levels-eco1 equiv-eco1 views-check-eco1

# ---------------------------------------------------------------------------
# Time of the patch, from the repaired release top
# ---------------------------------------------------------------------------
# From the release's repaired database on, the patch is built through
# detailed routing and its equivalence proof, against an aim of 30 minutes.
ECO1_AIM_S := 1800

.PHONY: eco1-timed
eco1-timed: $(TOP)/eco/trf_top.def
	@start=$$(date +%s); $(MAKE) --no-print-directory eco1 equiv-eco1 || exit 1; \
	  elapsed=$$(( $$(date +%s) - start )); mkdir -p $(ECO1); \
	  printf 'eco1-timed: patch through detailed routing and equivalence in %d s, aim %d s\n' \
	    $$elapsed $(ECO1_AIM_S) | tee $(ECO1)/time.txt

# ---------------------------------------------------------------------------
# Record of the patch
# ---------------------------------------------------------------------------
# Nets whose wires the patch changed, and those of them in the strip
# between the SRAM columns' pin edges (doc/floorplan.rst)
ECO1_STRIP := 74.5 82.1 86.5 419.5

.PHONY: report-eco1
report-eco1: $(ECO1)/eco/nets.txt

$(ECO1)/eco/nets.txt: $(ECO1)/eco/trf_top.def flow/eco1/patch_report.py
	python3 flow/eco1/patch_report.py $(TOP)/eco/trf_top.def $< --box $(ECO1_STRIP) --out $@

# The committed picture of the patch: the spine from the SRAM block up,
# the patch's cells in red, the removed cells' places in blue and the
# global route's overflow in black
.PHONY: picture-eco1
picture-eco1: $(ECO1)/eco/trf_top.def $(ECO1)/grt/grt.log
	@mkdir -p doc/images
	$(PYTHON_EXE) flow/eco1/patch_map.py --start $(TOP)/eco/trf_top.def --final $< \
	  --lef $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF) --report $(ECO1)/grt/congestion.rpt \
	  --window 50 200 110 693 --height 2200 --out doc/images/trf_top_eco1_patch.png

endif
