# ===========================================================================
# top_eco3.mk : ECO 3, the ring's idle time-out, on both shipped parts
# ===========================================================================

# make eco3 changes the 1.41 GHz part (ECO 2 on the spare-cell base) in
# the metal layers alone, with spare cells (flow/eco3/eco.tcl). make
# GRADE=1500 eco3 changes the 1.50 GHz grade's routed, repaired top by a
# functional patch of the changed cones, as ECO 1 was made
# (flow/eco/cone_patch.py, flow/eco1/eco.tcl). Each part's patched copy
# (flow/top_eco3_src.mk) is synthesized as its own top was, for the patch
# and the equivalence proofs.
ECO3       := $(BUILD)/trf_top$(GT)_eco3
ECO3_SRC   := $(ECO3)/src
ECO3_RTL    = $(addprefix $(ECO3_SRC)/,$(TOP_RTL_FILES))
ECO3_START := $(if $(GRADE),$(TOP),$(BUILD)/trf_top_eco2)
ECO3_SDC   := constraints/trf_top$(GT)_eco3.sdc

.PHONY: synth-eco3 eco3 timing-eco3 gds-eco3 views-eco3
synth-eco3: $(ECO3)/synth/trf_top.v
eco3:       $(ECO3)/eco/trf_top.def

ifeq ($(VARIANT),)

# ---------------------------------------------------------------------------
# Synthesis, with the part's own script settings and constraints
# ---------------------------------------------------------------------------
$(ECO3)/synth/inputs.sha: $(ECO3_SRC)/stamp $(TILE_VIEWS) FORCE
	$(call stamp,$(ECO3_RTL) $(TOP_SDC) $(TILE_LIB) $(SRAM_LIB) tools/synth.tcl tools/tools.mk,$(TOP_SYNTH_SETTINGS))

$(ECO3)/synth/trf_top.v: private SS_LIBS += $(TILE_LIB) $(SRAM_LIB)
$(ECO3)/synth/trf_top.v: $(ECO3)/synth/inputs.sha
	$(call synthesize,trf_top,$(ECO3_RTL),$(TOP_SDC),,$(ECO3)/synth)
	@cat $(ECO3)/synth/counts.txt

endif

# ---------------------------------------------------------------------------
# The change: metal-only on the 1.41 GHz part, a functional patch on the
# grade
# ---------------------------------------------------------------------------
ifeq ($(GRADE),)
$(ECO3)/eco/inputs.sha: $(ECO3_START)/eco/trf_top.def FORCE
	$(call stamp,$< flow/eco3/eco.tcl $(FLOW_HOOKS) flow/common/report.tcl \
	  $(TOP_LAYOUT_COMMON) $(ECO3_SDC) $(TOP_FF_VIEWS),$(FF_LIBS))

$(ECO3)/eco/trf_top.def: $(ECO3)/eco/inputs.sha
	$(call layout,flow/eco3/eco.tcl,$(@D)/eco.log, \
	  FLOW_IN=$(ECO3_START)/eco/trf_top.odb FLOW_SDC=$(ECO3_SDC) FLOW_OUT=$(@D) $(TOP_CORNERS))
	@cat $(@D)/route.txt $(@D)/patch.txt
else
$(ECO3)/eco/inputs.sha: $(ECO3_START)/eco/trf_top.def FORCE
	$(call stamp,$< flow/eco3/patch_grade.tcl flow/eco1/eco.tcl $(FLOW_HOOKS) flow/common/report.tcl \
	  $(TOP_LAYOUT_COMMON) $(ECO3_SDC) $(TOP_FF_VIEWS),$(DONT_USE) $(FF_LIBS))

$(ECO3)/eco/trf_top.def: $(ECO3)/eco/inputs.sha
	$(call layout,flow/eco1/eco.tcl,$(@D)/eco.log, \
	  FLOW_IN=$(ECO3_START)/eco/trf_top.odb FLOW_SDC=$(ECO3_SDC) FLOW_OUT=$(@D) \
	  ECO_PATCH=flow/eco3/patch_grade.tcl ECO_PREFIX=eco3 $(TOP_CORNERS))
	@cat $(@D)/route.txt $(@D)/metrics.txt
endif

$(ECO3)/eco/trf_top.v $(ECO3)/eco/trf_top.odb: $(ECO3)/eco/trf_top.def

# The global route of the changed layout from scratch, with the release's
# settings, as ECO 1's and ECO 2's (the reserve tracks in use)
.PHONY: grt-eco3
grt-eco3: $(ECO3)/grt/grt.log

$(ECO3)/grt/inputs.sha: $(ECO3)/eco/trf_top.def FORCE
	$(call stamp,$< flow/eco1/grt_check.tcl $(TOP_LAYOUT_COMMON),)

$(ECO3)/grt/grt.log: $(ECO3)/grt/inputs.sha
	$(call layout,flow/eco1/grt_check.tcl,$@, \
	  FLOW_IN=$(ECO3)/eco/trf_top.odb FLOW_OUT=$(@D))

# The metal-only change keeps every cell of ECO 2: none added, removed,
# moved, resized or turned
.PHONY: metal-only-eco3 metal-only-eco3-fault
metal-only-eco3: $(ECO3)/eco/trf_top.def $(ECO3_START)/eco/trf_top.def
	python3 flow/checks/metal_only.py --base $(ECO3_START)/eco/trf_top.def --final $<

metal-only-eco3-fault: $(ECO3)/eco/trf_top.def $(ECO3_START)/eco/trf_top.def
	@mkdir -p $(ECO3)/metal_fault
	python3 flow/checks/metal_only.py --base $(ECO3_START)/eco/trf_top.def --final $< \
	  --plant $(ECO3)/metal_fault/moved.def
	@if python3 flow/checks/metal_only.py --base $(ECO3_START)/eco/trf_top.def \
	  --final $(ECO3)/metal_fault/moved.def > $(ECO3)/metal_fault/check.txt; then \
	  cat $(ECO3)/metal_fault/check.txt; echo "metal_only passed a moved and a resized cell"; exit 1; fi
	@cat $(ECO3)/metal_fault/check.txt
	@grep -q "moved" $(ECO3)/metal_fault/check.txt && grep -q "resized" $(ECO3)/metal_fault/check.txt
	@rm -f $(ECO3)/metal_fault/moved.def

# ---------------------------------------------------------------------------
# Routed timing, one session a corner and mode
# ---------------------------------------------------------------------------
ECO3_TIMING := $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO3)/timing/$(mode)_$(corner)/metrics.txt))
timing-eco3: $(ECO3_TIMING)

$(ECO3)/timing/inputs.sha: $(ECO3)/eco/trf_top.def FORCE
	$(call stamp,$< flow/top/timing.tcl flow/common/report.tcl $(TOP_LAYOUT_COMMON) $(ECO3_SDC) \
	  $(TOP_FF_VIEWS),$(FF_LIBS))

$(ECO3)/timing/%/metrics.txt: $(ECO3)/timing/inputs.sha
	$(call layout,flow/top/timing.tcl,$(@D)/timing.log, \
	  FLOW_IN=$(ECO3)/eco/trf_top.odb FLOW_SDC=$(ECO3_SDC) FLOW_OUT=$(@D) \
	  SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNERS=$(word 2,$(subst _, ,$*)))

# ---------------------------------------------------------------------------
# GDS and hand-off views
# ---------------------------------------------------------------------------
ECO3_LIBS_OUT  := $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO3)/abstract/trf_top_$(corner).lib)
ECO3_SPEFS     := $(ECO3_LIBS_OUT:.lib=.spef)
ECO3_SDCS      := $(foreach mode,$(TOP_VIEW_MODES),$(ECO3)/abstract/trf_top_$(mode).sdc)
ECO3_HANDOFF   := $(ECO3)/final/trf_top.gds $(ECO3)/final/trf_top.v $(ECO3)/abstract/trf_top.lef \
                  $(ECO3_LIBS_OUT) $(ECO3_SPEFS) $(ECO3_SDCS)

gds-eco3: $(ECO3)/final/trf_top.gds
views-eco3: $(ECO3_HANDOFF) $(ECO3)/final/trf_top_hier.v

$(ECO3)/final/inputs.sha: $(ECO3)/eco/trf_top.def $(TILE_GDS) FORCE
	$(call stamp,$< $(TILE_GDS) $(TILE_LEF) $(SRAM_LEF) flow/common/gds.py,$(CELL_GDS) $(TOP_BLACK_BOXES))

$(ECO3)/final/trf_top.gds: $(ECO3)/final/inputs.sha
	$(PYTHON_EXE) flow/common/gds.py --def $(ECO3)/eco/trf_top.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF) --cells $(CELL_GDS) $(TILE_GDS) \
	  --black-box $(TOP_BLACK_BOXES) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -3 $(@D)/gds.log

$(ECO3)/final/trf_top.v: $(ECO3)/eco/trf_top.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO3)/abstract/inputs.sha: $(ECO3)/eco/trf_top.def FORCE
	$(call stamp,$< flow/top/abstract.tcl flow/top/write_sdc.tcl $(TOP_LAYOUT_COMMON) $(ECO3_SDC) \
	  $(foreach corner,$(TOP_VIEW_CORNERS),$(TILE_LIB:_ss.lib=_$(corner).lib)),$(TT_LIBS) $(FF_LIBS))

$(ECO3_LIBS_OUT): $(ECO3)/abstract/trf_top_%.lib: $(ECO3)/abstract/inputs.sha
	$(call layout,flow/top/abstract.tcl,$(@D)/abstract_$*.log, \
	  FLOW_IN=$(ECO3)/eco/trf_top.odb FLOW_SDC=$(ECO3_SDC) FLOW_OUT=$(@D) FLOW_CORNERS=$*)

$(ECO3_SPEFS): $(ECO3)/abstract/trf_top_%.spef: $(ECO3)/abstract/trf_top_%.lib
$(ECO3)/abstract/trf_top.lef: $(ECO3)/abstract/trf_top_ss.lib

$(ECO3_SDCS): $(ECO3)/abstract/trf_top_%.sdc: $(ECO3)/abstract/inputs.sha
	$(call layout,flow/top/write_sdc.tcl,$(@D)/sdc_$*.log, \
	  FLOW_IN=$(ECO3)/eco/trf_top.odb FLOW_SDC=$(ECO3_SDC) FLOW_OUT=$(@D) SIGNOFF_MODE=$*)

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
.PHONY: scan-eco3
scan-eco3: $(ECO3)/eco/trf_top.v $(SCAN_TOP_TILE)
	@mkdir -p $(ECO3)/scan
	python3 flow/checks/scan_shift.py $< $(ECO3)/scan $(SCAN_TOP_INPUTS) $(if $(GRADE),,--outside spare_) \
	  > $(ECO3)/scan/chains.log || { cat $(ECO3)/scan/chains.log; exit 1; }
	@tail -1 $(ECO3)/scan/chains.log
	$(call simulate_netlist,$(ECO3)/scan/files.f,scan_shift_tb) > $(ECO3)/scan/sim.log 2>&1 \
	  || { grep "scan_shift:" $(ECO3)/scan/sim.log || tail -20 $(ECO3)/scan/sim.log; exit 1; }
	@grep "scan_shift:" $(ECO3)/scan/sim.log
	@grep -q "scan_shift: PASS" $(ECO3)/scan/sim.log

# ---------------------------------------------------------------------------
# Checks of the routed result
# ---------------------------------------------------------------------------
.PHONY: route-check-eco3 vt-share-eco3 early-eco3
early-eco3: $(ECO3)/eco/trf_top.def
	$(SIGNOFF) run signoff/trf_top$(GT)_eco3.toml --early $< --out $(BUILD)/signoff/early$(GT)_eco3

route-check-eco3: $(ECO3_TIMING) $(ECO3)/grt/grt.log
	python3 flow/checks/route_check.py trf_top$(GT)_eco3 --build $(ECO3) --stage eco

vt-share-eco3: $(ECO3)/eco/trf_top.v $(LEVELS_TILE_NETLIST)
	$(call keep_report,$(ECO3)/levels/vt_share.txt,python3 flow/checks/vt_share.py \
	  --tile $(LEVELS_TILE_NETLIST) --top $(ECO3)/eco/trf_top.v --max-pct $(VT_SHARE_MAX))

# ---------------------------------------------------------------------------
# Equivalence: the changed layout against the patched RTL
# ---------------------------------------------------------------------------
# In two steps, as ECO 1 and ECO 2: the patched RTL against its synthesis,
# with the synthesis's own stages as hints, and that netlist against the
# changed layout's.
.PHONY: equiv-eco3 equiv-eco3-fault
equiv-eco3: $(EQUIV)/eco3_synth/pass.txt $(EQUIV)/eco3/pass.txt

$(EQUIV)/eco3_synth/inputs.sha: $(ECO3)/synth/trf_top.v FORCE
	$(call stamp,$< $(ECO3_RTL) $(TILE_LIB) $(EQUIV_FILES),$(EQUIV_TOP_LIBS))

$(EQUIV)/eco3_synth/pass.txt: $(EQUIV)/eco3_synth/inputs.sha
	@rm -f $@
	$(call equiv_reference,trf_top,$(ECO3_RTL),$(EQUIV_TOP_LIBS),$(EQUIV_REMOVED),$(@D))
	python3 flow/checks/netlist_copy.py $(ECO3)/synth/trf_top.v $(@D)/in/net.v --top trf_top \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --reference $(@D)/in/ref.v --pin-as-reference trf_tile.scan_in
	$(call equiv_check,trf_top,$(EQUIV_TOP_LIBS),clk axil_clk,$(EQUIV_HELD_LOW),$(ECO3)/synth,$(@D))
	cp $(@D)/verdict.txt $@

$(EQUIV)/eco3/inputs.sha: $(ECO3)/eco/trf_top.def $(ECO3)/synth/trf_top.v FORCE
	$(call stamp,$< $(ECO3)/synth/trf_top.v $(TILE_LIB) $(EQUIV_FILES),$(EQUIV_TOP_LIBS))

$(EQUIV)/eco3/pass.txt: $(EQUIV)/eco3/inputs.sha
	@rm -f $@
	$(call layout,flow/common/write_netlist.tcl,$(@D)/netlist.log, \
	  FLOW_IN=$(ECO3)/eco/trf_top.odb FLOW_NETLIST=$(@D)/trf_top.v)
	$(call equiv_reference,trf_top,$(ECO3)/synth/trf_top.v,$(EQUIV_TOP_LIBS),$(EQUIV_REMOVED),$(@D))
	python3 flow/checks/netlist_copy.py $(@D)/trf_top.v $(@D)/in/net.v --top trf_top \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --reference $(@D)/in/ref.v --pin-as-reference trf_tile.scan_in
	$(call equiv_check,trf_top,$(EQUIV_TOP_LIBS),clk axil_clk,$(EQUIV_HELD_LOW),$(ECO3)/synth,$(@D))
	cp $(@D)/verdict.txt $@

# The new gate on count bit 2 made another must not be proved, and the
# proof must name that register. With the registers free, the proof can
# end undecided on the difference it found under a guessed pairing, which
# then names the register.
ECO3_FAULT_GATE := u_ring.idle_count[2] $(if $(GRADE),AND2x2 OR2x2,NOR2x1 NAND2x1)
equiv-eco3-fault: $(EQUIV)/eco3/pass.txt
	@mkdir -p $(EQUIV)/eco3_fault/in
	cp $(EQUIV)/eco3/in/ref.v $(EQUIV)/eco3/in/ref.v.boxes $(EQUIV)/eco3_fault/in/
	python3 flow/checks/netlist_copy.py $(EQUIV)/eco3/in/net.v $(EQUIV)/eco3_fault/in/net.v \
	  --top trf_top --swap-gate $(ECO3_FAULT_GATE)
	$(call equiv_check,trf_top,$(EQUIV_TOP_LIBS),clk axil_clk,$(EQUIV_HELD_LOW),$(ECO3)/synth,$(EQUIV)/eco3_fault); \
	  status=$$?; test $$status -ne 0 || { echo "equiv-eco3-fault: the changed gate was proved equal"; exit 1; }; \
	  test $$status -eq $(EQUIV_DIFFERENT) || grep -q 'u_ring.idle_count\[2\]' $(EQUIV)/eco3_fault/verdict.txt \
	  || { echo "equiv-eco3-fault: the changed gate was not found"; exit 1; }
	@grep '^verdict' $(EQUIV)/eco3_fault/verdict.txt

# ---------------------------------------------------------------------------
# Checks across the levels and of the hand-off views
# ---------------------------------------------------------------------------
.PHONY: levels-eco3 views-check-eco3
levels-eco3: $(ECO3)/eco/trf_top.def vt-share-eco3
	$(MAKE) --no-print-directory flat-timing clock-report LEVELS=$(BUILD)/levels$(GT)_eco3 \
	  LEVELS_TOP_DB=$(ECO3)/eco/trf_top LEVELS_TOP_SDC=$(ECO3_SDC)

views-check-eco3: views-eco3 timing-eco3
	$(MAKE) --no-print-directory views-check VIEWS_TOP=$(ECO3) VIEWS=$(BUILD)/views$(GT)_eco3 \
	  VIEWS_OWN_SDC=$(ECO3_SDC)

# The project's own checks of the changed top
.PHONY: checks-eco3
checks-eco3: model-test-eco3 xcheck-eco3 scan-eco3 route-check-eco3 levels-eco3 equiv-eco3 \
  equiv-eco3-fault views-check-eco3 $(if $(GRADE),,metal-only-eco3 metal-only-eco3-fault)

# ---------------------------------------------------------------------------
# Skew between the clock pins that the crossing tolerates
# ---------------------------------------------------------------------------
# Read on the parasitics of the part's last sign-off run, at SS and FF,
# before make signoff deletes them
ECO3_SIGNOFF := $(BUILD)/signoff/trf_top$(GT)_eco3
ECO3_SKEW    := $(ECO3)/skew

.PHONY: clock-skew-eco3 clock-skew-eco3-fault
clock-skew-eco3: $(ECO3)/eco/trf_top.def
	@mkdir -p $(ECO3_SKEW)
	@for corner in ss ff; do \
	  spef=$(ECO3_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	  test -f $$spef || { echo "clock-skew-eco3: no sign-off parasitics $$spef"; exit 1; }; \
	  FLOW_IN=$(ECO3)/eco/trf_top.odb FLOW_SPEF=$$spef FLOW_SDC=$(ECO3_SDC) FLOW_CORNERS=$$corner \
	    SIGNOFF_MODE=func FLOW_OUT=$(ECO3_SKEW)/$$corner.txt $(LAYPNR) -exit -no_init -no_splash \
	    -threads $(THREADS) flow/checks/clock_skew.tcl > $(ECO3_SKEW)/$$corner.log 2>&1 \
	    || { tail -20 $(ECO3_SKEW)/$$corner.log; exit 1; }; \
	done
	python3 flow/checks/clock_skew.py $(ECO3_SKEW)/ss.txt $(ECO3_SKEW)/ff.txt | tee $(ECO3_SKEW)/skew.txt
	@grep -q "^clock_skew: PASS" $(ECO3_SKEW)/skew.txt

# A hold slack below the bound and a missing figure must each fail it
clock-skew-eco3-fault: $(ECO3_SKEW)/ff.txt
	@sed -E 's/^(\S+\s+axil_clk->clk\s+hold\s+)\S+/\1-3.0/' $< > $(ECO3_SKEW)/fault_short.txt
	@grep -v 'clk->axil_clk *setup' $< > $(ECO3_SKEW)/fault_missing.txt
	@for fault in short missing; do \
	  if python3 flow/checks/clock_skew.py $(ECO3_SKEW)/fault_$$fault.txt > $(ECO3_SKEW)/fault_$$fault.log; then \
	    cat $(ECO3_SKEW)/fault_$$fault.log; echo "clock_skew passed the $$fault fault"; exit 1; fi; \
	  tail -1 $(ECO3_SKEW)/fault_$$fault.log; \
	done

# ---------------------------------------------------------------------------
# Pictures of the change
# ---------------------------------------------------------------------------
# The 1.41 GHz part: the south band around the ring's idle count, the
# spares taken in red, the free ones in green and the changed nets in
# blue. The grade: the same place, the patch's cells in red and the global
# route's edges over capacity in black.
.PHONY: picture-eco3
picture-eco3: $(ECO3)/eco/trf_top.def $(ECO3)/grt/grt.log
	@mkdir -p doc/images
ifeq ($(GRADE),)
	$(PYTHON_EXE) flow/eco2/change_map.py --final $< --lef $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF) \
	  --patch $(ECO3)/eco/patch.txt --nets $(ECO3)/eco/nets.txt \
	  --window 40 0 110 90 --height 1400 --out doc/images/trf_top_eco3_change.png
else
	$(PYTHON_EXE) flow/eco1/patch_map.py --start $(ECO3_START)/eco/trf_top.def --final $< \
	  --lef $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF) --report $(ECO3)/grt/congestion.rpt \
	  --window 84 48 104 68 --height 1000 --out doc/images/trf_top$(GT)_eco3_patch.png
endif

# Layers whose shapes the metal-only change touched, from the two GDS: the
# mask set of the 1.41 GHz part's revision
.PHONY: layers-eco3
layers-eco3: $(ECO3)/final/layers.txt

$(ECO3)/final/layers.txt: $(ECO3)/final/trf_top.gds $(ECO3_START)/final/trf_top.gds flow/eco2/gds_layers.py
	$(PYTHON_EXE) flow/eco2/gds_layers.py --base $(ECO3_START)/final/trf_top.gds --final $< --top trf_top > $@ \
	  || { cat $@; exit 1; }
	@cat $@
