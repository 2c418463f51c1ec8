# ===========================================================================
# levels.mk : checks across the tile and the top
# ===========================================================================

LEVELS := $(BUILD)/levels$(G)

# Paths in rule lines name the level folders, since this file is read
# before the level makefiles.
LEVELS_TILE_NETLIST := $(BUILD)/trf_tile$(GT)/final/trf_tile.v
LEVELS_TILE_VIEWS   := $(BUILD)/trf_tile$(GT)/abstract
LEVELS_MODES        := func shift
LEVELS_CORNERS      := ss ff
LEVELS_TOP_SDC      ?= constraints/trf_top$(GT).sdc

# Flat timing and the clock report read the routed and repaired top. An earlier stage
# (cts, grt) may be named while the top is not routed: its wires are then
# estimated from the global routes or the placement, and every report
# says so.
LEVELS_TOP_STAGE      ?= eco
LEVELS_TOP_DB         := $(BUILD)/trf_top$(G)/$(LEVELS_TOP_STAGE)/trf_top
LEVELS_TOP_PARASITICS := $(or $(if $(filter route eco,$(LEVELS_TOP_STAGE)),extracted), \
                              $(if $(filter grt,$(LEVELS_TOP_STAGE)),global_routes),placement)

# Extraction refuses a routed top with opens or shorts. LEVELS_OVER_FAULTS=1
# extracts it anyway, into folders of their own, and every report says so.
ifneq ($(LEVELS_OVER_FAULTS),)
LEVELS_TOP_PARASITICS := $(LEVELS_TOP_PARASITICS:extracted=extracted_over_faults)
endif
LEVELS_RUN := $(LEVELS_TOP_STAGE)$(if $(filter extracted_over_faults,$(LEVELS_TOP_PARASITICS)),_over_faults)
LEVELS_TOP := $(LEVELS)/top_$(LEVELS_RUN)

.PHONY: levels vt-share flat-timing clock-report
levels: vt-share flat-timing clock-report

# $(call keep_report,FILE,COMMAND): the check's report kept in FILE and
# shown, with the check's own exit status
define keep_report
	@mkdir -p $(dir $(1))
	@$(2) > $(1); status=$$?; cat $(1); exit $$status
endef

# ---------------------------------------------------------------------------
# SLVT share of the final netlists
# ---------------------------------------------------------------------------
# The top's final netlist is that of its last stage, the one that CI
# reaches (TOP_LAST_STAGE).
VT_SHARE_MAX     := 28
LEVELS_NETLISTS  := $(LEVELS)/netlists
LEVELS_TOP_FINAL := $(LEVELS_NETLISTS)/trf_top_$(TOP_LAST_STAGE).v

$(LEVELS_NETLISTS)/top_$(TOP_LAST_STAGE).sha: $(BUILD)/trf_top$(G)/$(TOP_LAST_STAGE)/trf_top.def FORCE
	$(call stamp,$< flow/common/write_netlist.tcl,)

$(LEVELS_TOP_FINAL): $(LEVELS_NETLISTS)/top_$(TOP_LAST_STAGE).sha
	$(call layout,flow/common/write_netlist.tcl,$(@D)/trf_top_$(TOP_LAST_STAGE).log, \
	  FLOW_IN=$(BUILD)/trf_top$(G)/$(TOP_LAST_STAGE)/trf_top.odb FLOW_NETLIST=$@)

vt-share: $(LEVELS_TILE_NETLIST) $(LEVELS_TOP_FINAL)
	$(call keep_report,$(LEVELS_NETLISTS)/vt_share.txt,python3 flow/checks/vt_share.py \
	  --tile $(LEVELS_TILE_NETLIST) --top $(LEVELS_TOP_FINAL) --max-pct $(VT_SHARE_MAX))

# ---------------------------------------------------------------------------
# Top netlist and parasitics
# ---------------------------------------------------------------------------
$(LEVELS_TOP)/inputs.sha: $(LEVELS_TOP_DB).def FORCE
	$(call stamp,$< flow/levels/top_parasitics.tcl flow/common/platform.tcl flow/top/settings.tcl \
	  flow/top/views.tcl tools/tools.mk,$(LEVELS_TOP_PARASITICS) $(SRAM_LEF) $(TILE_LEF))

# The database is copied first, so that a stage rerun in the top's folder
# cannot change it under the session.
$(LEVELS_TOP)/trf_top.spef: $(LEVELS_TOP)/inputs.sha
	cp $(LEVELS_TOP_DB).odb $(@D)/trf_top.odb
	$(call layout,flow/levels/top_parasitics.tcl,$(@D)/parasitics.log, \
	  FLOW_IN=$(@D)/trf_top.odb FLOW_OUT=$(@D) LEVELS_TOP_PARASITICS=$(LEVELS_TOP_PARASITICS) \
	  LEVELS_EXTRACT_OPTIONS="$(if $(filter extracted_over_faults,$(LEVELS_TOP_PARASITICS)),$(EXTRACT_OVER_FAULTS))")
	@{ echo "database  $(LEVELS_TOP_DB).odb"; \
	   echo "sha256    $$(sha256sum $(@D)/trf_top.odb | cut -c1-12)"; \
	   echo "wires     $(LEVELS_TOP_PARASITICS)"; } > $(@D)/parasitics.txt

$(LEVELS_TOP)/trf_top.v: $(LEVELS_TOP)/trf_top.spef

# ---------------------------------------------------------------------------
# Flat timing, one session a mode and corner
# ---------------------------------------------------------------------------
LEVELS_FLAT          := $(LEVELS)/flat_$(LEVELS_RUN)
LEVELS_FLAT_SESSIONS := $(foreach mode,$(LEVELS_MODES),$(foreach corner,$(LEVELS_CORNERS), \
                          $(LEVELS_FLAT)/$(mode)_$(corner)/metrics.txt))

# The accumulator's path group, made from the registers that the tile's SDC
# groups, and the tile's own routed timing that it is compared with
LEVELS_GROUP           := accumulator
LEVELS_GROUP_REGISTERS := *u_acc*
LEVELS_GROUP_SETTINGS   = LEVELS_GROUP=$(LEVELS_GROUP) LEVELS_GROUP_REGISTERS='$(LEVELS_GROUP_REGISTERS)'
LEVELS_TILE_TIMING     := $(BUILD)/trf_tile$(GT)/timing
LEVELS_TILE_REPORTS    := $(foreach mode,$(LEVELS_MODES),$(foreach corner,$(LEVELS_CORNERS), \
                            $(LEVELS_TILE_TIMING)/$(mode)_$(corner)/metrics.txt))

$(LEVELS_FLAT)/inputs.sha: $(LEVELS_TOP)/trf_top.spef $(LEVELS_TILE_NETLIST) \
                           $(foreach corner,$(LEVELS_CORNERS),$(LEVELS_TILE_VIEWS)/trf_tile_$(corner).lib) FORCE
	$(call stamp,$(LEVELS_TOP)/trf_top.spef $(LEVELS_TOP)/trf_top.v $(LEVELS_TILE_NETLIST) \
	  $(LEVELS_TILE_VIEWS)/trf_tile_*.spef $(LEVELS_TOP_SDC) flow/levels/flat_timing.tcl \
	  flow/common/report.tcl tools/tools.mk, \
	  $(SS_LIBS) $(FF_LIBS) $(SRAM_LIB) $(LEVELS_GROUP) $(LEVELS_GROUP_REGISTERS))

$(LEVELS_FLAT)/%/metrics.txt: $(LEVELS_FLAT)/inputs.sha
	$(call layout,flow/levels/flat_timing.tcl,$(@D)/timing.log, \
	  FLOW_OUT=$(@D) FLOW_SDC=$(LEVELS_TOP_SDC) \
	  SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) LEVELS_CORNER=$(word 2,$(subst _, ,$*)) \
	  LEVELS_TOP_NETLIST=$(LEVELS_TOP)/trf_top.v LEVELS_TOP_SPEF=$(LEVELS_TOP)/trf_top.spef \
	  LEVELS_TOP_PARASITICS=$(LEVELS_TOP_PARASITICS) LEVELS_TILE_NETLIST=$(LEVELS_TILE_NETLIST) \
	  LEVELS_TILE_SPEF=$(LEVELS_TILE_VIEWS)/trf_tile_$(word 2,$(subst _, ,$*)).spef $(LEVELS_GROUP_SETTINGS))

# The group's table is written first, so that it is kept when flat timing
# fails elsewhere.
flat-timing: $(LEVELS_FLAT_SESSIONS) $(LEVELS_TILE_REPORTS)
	$(call keep_report,$(LEVELS_FLAT)/accumulator_group.txt,python3 flow/checks/accumulator_group.py \
	  $(LEVELS_FLAT) --tile-timing $(LEVELS_TILE_TIMING) --group $(LEVELS_GROUP) \
	  --rst $(LEVELS_FLAT)/accumulator_group.rst)
	$(call keep_report,$(LEVELS_FLAT)/flat_timing.txt,python3 flow/checks/flat_timing.py $(LEVELS_FLAT) \
	  --parasitics $(LEVELS_TOP)/parasitics.txt)

# ---------------------------------------------------------------------------
# Clock arrivals at each level, and at the tiles' pins
# ---------------------------------------------------------------------------
LEVELS_CLOCK          := $(LEVELS)/clock_$(LEVELS_RUN)
LEVELS_TILE_DB        := $(BUILD)/trf_tile$(GT)/route/trf_tile
LEVELS_CLOCK_SESSIONS := $(foreach level,trf_tile trf_top,$(foreach corner,$(LEVELS_CORNERS), \
                           $(LEVELS_CLOCK)/$(level)_$(corner)/arrivals.txt))

$(LEVELS_CLOCK)/inputs.sha: $(LEVELS_TOP)/trf_top.spef $(LEVELS_TILE_DB).def \
                            $(foreach corner,$(LEVELS_CORNERS),$(LEVELS_TILE_VIEWS)/trf_tile_$(corner).lib) FORCE
	$(call stamp,$(LEVELS_TOP)/trf_top.spef $(LEVELS_TOP)/trf_top.odb $(LEVELS_TILE_DB).odb \
	  $(LEVELS_TILE_VIEWS)/trf_tile_*.spef $(LEVELS_TILE_VIEWS)/trf_tile_*.lib constraints/trf_tile$(GT).sdc \
	  $(LEVELS_TOP_SDC) flow/levels/clock_report.tcl flow/common/platform.tcl flow/top/views.tcl \
	  tools/tools.mk,$(SS_LIBS) $(FF_LIBS) $(SRAM_LIB))

$(LEVELS_CLOCK)/trf_tile_%/arrivals.txt: $(LEVELS_CLOCK)/inputs.sha
	$(call layout,flow/levels/clock_report.tcl,$(@D)/clock.log, \
	  FLOW_IN=$(LEVELS_TILE_DB).odb LEVELS_SPEF=$(LEVELS_TILE_VIEWS)/trf_tile_$*.spef \
	  FLOW_SDC=constraints/trf_tile$(GT).sdc FLOW_OUT=$(@D) FLOW_CORNERS=$* SIGNOFF_MODE=func LEVELS_LEVEL=trf_tile)

$(LEVELS_CLOCK)/trf_top_%/arrivals.txt: $(LEVELS_CLOCK)/inputs.sha
	$(call layout,flow/levels/clock_report.tcl,$(@D)/clock.log, \
	  FLOW_IN=$(LEVELS_TOP)/trf_top.odb LEVELS_SPEF=$(LEVELS_TOP)/trf_top.spef \
	  FLOW_SDC=$(LEVELS_TOP_SDC) FLOW_OUT=$(@D) FLOW_CORNERS=$* SIGNOFF_MODE=func LEVELS_LEVEL=trf_top)

clock-report: $(LEVELS_CLOCK_SESSIONS)
	$(call keep_report,$(LEVELS_CLOCK)/clock_report.txt,python3 flow/checks/clock_report.py $(LEVELS_CLOCK) \
	  --views $(LEVELS_TILE_VIEWS) --parasitics $(LEVELS_TOP)/parasitics.txt)

# ---------------------------------------------------------------------------
# Fault runs: each check must fail on a bad input
# ---------------------------------------------------------------------------
LEVELS_FAULT := $(LEVELS)/faults_$(LEVELS_RUN)

.PHONY: levels-faults vt-share-fault flat-timing-fault accumulator-group-fault clock-report-fault
levels-faults: vt-share-fault flat-timing-fault accumulator-group-fault clock-report-fault levels-figure-faults

# $(call expect_fail,NAME,COMMAND): passes only if COMMAND prints NAME: FAIL
define expect_fail
	@mkdir -p $(LEVELS_FAULT)
	@if $(2) > $(LEVELS_FAULT)/$(1).log 2>&1; then cat $(LEVELS_FAULT)/$(1).log; \
	  echo "$(1) passed a bad input"; exit 1; fi
	@tail -8 $(LEVELS_FAULT)/$(1).log
	@grep -q "^$(1): FAIL" $(LEVELS_FAULT)/$(1).log
endef

# A third of the tile's LVT cells made SLVT
vt-share-fault: $(LEVELS_TILE_NETLIST) $(LEVELS_TOP_FINAL)
	@mkdir -p $(LEVELS_FAULT)
	python3 flow/checks/levels_faults.py slvt-netlist $(LEVELS_TILE_NETLIST) $(LEVELS_FAULT)/trf_tile.v --every 3
	$(call expect_fail,vt_share,python3 flow/checks/vt_share.py --tile $(LEVELS_FAULT)/trf_tile.v \
	  --top $(LEVELS_TOP_FINAL) --max-pct $(VT_SHARE_MAX))

# func at SS again, with 300 ps of setup uncertainty on clk
flat-timing-fault: $(LEVELS_FLAT_SESSIONS)
	@mkdir -p $(LEVELS_FAULT)/flat
	cp -r $(LEVELS_FLAT)/func_ff $(LEVELS_FLAT)/shift_ss $(LEVELS_FLAT)/shift_ff $(LEVELS_FAULT)/flat/
	{ cat constraints/trf_top$(GT).sdc; echo "set_clock_uncertainty -setup 300 [get_clocks clk]"; } \
	  > $(LEVELS_FAULT)/trf_top.sdc
	$(call layout,flow/levels/flat_timing.tcl,$(LEVELS_FAULT)/flat/func_ss/timing.log, \
	  FLOW_OUT=$(LEVELS_FAULT)/flat/func_ss FLOW_SDC=$(LEVELS_FAULT)/trf_top.sdc \
	  SIGNOFF_MODE=func LEVELS_CORNER=ss \
	  LEVELS_TOP_NETLIST=$(LEVELS_TOP)/trf_top.v LEVELS_TOP_SPEF=$(LEVELS_TOP)/trf_top.spef \
	  LEVELS_TOP_PARASITICS=$(LEVELS_TOP_PARASITICS) LEVELS_TILE_NETLIST=$(LEVELS_TILE_NETLIST) \
	  LEVELS_TILE_SPEF=$(LEVELS_TILE_VIEWS)/trf_tile_ss.spef $(LEVELS_GROUP_SETTINGS))
	$(call expect_fail,flat_timing,python3 flow/checks/flat_timing.py $(LEVELS_FAULT)/flat \
	  --parasitics $(LEVELS_TOP)/parasitics.txt)

# func at SS again, with a register name for the group that no register has
accumulator-group-fault: $(LEVELS_FLAT_SESSIONS) $(LEVELS_TILE_REPORTS)
	@mkdir -p $(LEVELS_FAULT)/group
	cp -r $(LEVELS_FLAT)/func_ff $(LEVELS_FLAT)/shift_ss $(LEVELS_FLAT)/shift_ff $(LEVELS_FAULT)/group/
	$(call layout,flow/levels/flat_timing.tcl,$(LEVELS_FAULT)/group/func_ss/timing.log, \
	  FLOW_OUT=$(LEVELS_FAULT)/group/func_ss FLOW_SDC=constraints/trf_top$(GT).sdc \
	  SIGNOFF_MODE=func LEVELS_CORNER=ss \
	  LEVELS_TOP_NETLIST=$(LEVELS_TOP)/trf_top.v LEVELS_TOP_SPEF=$(LEVELS_TOP)/trf_top.spef \
	  LEVELS_TOP_PARASITICS=$(LEVELS_TOP_PARASITICS) LEVELS_TILE_NETLIST=$(LEVELS_TILE_NETLIST) \
	  LEVELS_TILE_SPEF=$(LEVELS_TILE_VIEWS)/trf_tile_ss.spef \
	  LEVELS_GROUP=$(LEVELS_GROUP) LEVELS_GROUP_REGISTERS='*u_accumulator*')
	$(call expect_fail,accumulator_group,python3 flow/checks/accumulator_group.py $(LEVELS_FAULT)/group \
	  --tile-timing $(LEVELS_TILE_TIMING) --group $(LEVELS_GROUP))

# Tile views whose clock tree paths are 60 ps later
clock-report-fault: $(LEVELS_CLOCK_SESSIONS)
	@mkdir -p $(LEVELS_FAULT)/views
	$(foreach corner,$(LEVELS_CORNERS),python3 flow/checks/levels_faults.py late-view \
	  $(LEVELS_TILE_VIEWS)/trf_tile_$(corner).lib $(LEVELS_FAULT)/views/trf_tile_$(corner).lib --delay-ps 60;)
	$(call expect_fail,clock_report,python3 flow/checks/clock_report.py $(LEVELS_CLOCK) \
	  --views $(LEVELS_FAULT)/views --parasitics $(LEVELS_TOP)/parasitics.txt)

# ---------------------------------------------------------------------------
# Figure runs: a listed miss must fail once it passes its row's figure
# ---------------------------------------------------------------------------
# Each run writes small sessions with one miss and two pending lists. The
# check must print OPEN under a row at the miss, and FAIL under a row that
# the miss exceeds. The sessions need no layout.
LEVELS_FIGURE := $(LEVELS)/faults_figure

.PHONY: levels-figure-faults flat-timing-figure-fault accumulator-group-figure-fault clock-report-figure-fault \
        vt-share-figure-fault
levels-figure-faults: flat-timing-figure-fault accumulator-group-figure-fault clock-report-figure-fault \
  vt-share-figure-fault

flat-timing-figure-fault accumulator-group-figure-fault clock-report-figure-fault vt-share-figure-fault: \
  LEVELS_FAULT = $(LEVELS_FIGURE)

# $(call expect_open,NAME,COMMAND): passes only if COMMAND prints NAME: OPEN
define expect_open
	@mkdir -p $(LEVELS_FAULT)
	@if ! $(2) > $(LEVELS_FAULT)/$(1)_open.log 2>&1; then cat $(LEVELS_FAULT)/$(1)_open.log; \
	  echo "$(1) failed a miss within its row"; exit 1; fi
	@tail -1 $(LEVELS_FAULT)/$(1)_open.log
	@grep -q "^$(1): OPEN" $(LEVELS_FAULT)/$(1)_open.log
endef

# func setup slack of -25 ps against rows of -25 and -10 ps
flat-timing-figure-fault:
	python3 flow/checks/levels_faults.py flat-sessions $(LEVELS_FAULT)/flat --slack-ps -25 --row-ps -10
	$(call expect_open,flat_timing,python3 flow/checks/flat_timing.py $(LEVELS_FAULT)/flat \
	  --parasitics $(LEVELS_FAULT)/flat/parasitics.txt --pending $(LEVELS_FAULT)/flat/met.pending)
	$(call expect_fail,flat_timing,python3 flow/checks/flat_timing.py $(LEVELS_FAULT)/flat \
	  --parasitics $(LEVELS_FAULT)/flat/parasitics.txt --pending $(LEVELS_FAULT)/flat/exceeded.pending)
	@grep -q "below the -10 ps" $(LEVELS_FAULT)/flat_timing.log

# Accumulator setup slack of -25 ps in one instance against rows of -25 and -10 ps
accumulator-group-figure-fault:
	python3 flow/checks/levels_faults.py group-sessions $(LEVELS_FAULT)/group --slack-ps -25 --row-ps -10
	$(call expect_open,accumulator_group,python3 flow/checks/accumulator_group.py $(LEVELS_FAULT)/group/flat \
	  --tile-timing $(LEVELS_FAULT)/group/tile --pending $(LEVELS_FAULT)/group/met.pending)
	$(call expect_fail,accumulator_group,python3 flow/checks/accumulator_group.py $(LEVELS_FAULT)/group/flat \
	  --tile-timing $(LEVELS_FAULT)/group/tile --pending $(LEVELS_FAULT)/group/exceeded.pending)
	@grep -q "below the -10 ps" $(LEVELS_FAULT)/accumulator_group.log

# One port register 45 ps from its tile's mean arrival against rows of 45 and 40 ps
clock-report-figure-fault:
	python3 flow/checks/levels_faults.py clock-sessions $(LEVELS_FAULT)/clock --offset-ps 45 --row-ps 40
	$(call expect_open,clock_report,python3 flow/checks/clock_report.py $(LEVELS_FAULT)/clock/arrivals \
	  --views $(LEVELS_FAULT)/clock/views --parasitics $(LEVELS_FAULT)/clock/parasitics.txt \
	  --pending $(LEVELS_FAULT)/clock/met.pending)
	$(call expect_fail,clock_report,python3 flow/checks/clock_report.py $(LEVELS_FAULT)/clock/arrivals \
	  --views $(LEVELS_FAULT)/clock/views --parasitics $(LEVELS_FAULT)/clock/parasitics.txt \
	  --pending $(LEVELS_FAULT)/clock/exceeded.pending)
	@grep -q "beyond the 40 ps" $(LEVELS_FAULT)/clock_report.log

# A third of the tile's LVT cells made SLVT, against rows of 99% and 5%
vt-share-figure-fault: $(LEVELS_TILE_NETLIST) $(LEVELS_TOP_FINAL)
	@mkdir -p $(LEVELS_FAULT)
	python3 flow/checks/levels_faults.py slvt-netlist $(LEVELS_TILE_NETLIST) $(LEVELS_FAULT)/trf_tile.v --every 3
	@echo "vt_share  99 %. Planted row at a share above the planted tile's" > $(LEVELS_FAULT)/vt_met.pending
	@echo "vt_share  5 %. Planted row below the planted tile's share" > $(LEVELS_FAULT)/vt_exceeded.pending
	$(call expect_open,vt_share,python3 flow/checks/vt_share.py --tile $(LEVELS_FAULT)/trf_tile.v \
	  --top $(LEVELS_TOP_FINAL) --max-pct $(VT_SHARE_MAX) --pending $(LEVELS_FAULT)/vt_met.pending)
	$(call expect_fail,vt_share,python3 flow/checks/vt_share.py --tile $(LEVELS_FAULT)/trf_tile.v \
	  --top $(LEVELS_TOP_FINAL) --max-pct $(VT_SHARE_MAX) --pending $(LEVELS_FAULT)/vt_exceeded.pending)
	@grep -q "above the 5% that" $(LEVELS_FAULT)/vt_share.log

