# ===========================================================================
# views.mk : trf_top hand-off views and their read-back check
# ===========================================================================

.PHONY: views views-check views-check-fault

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# GDS, LEF, Liberty and SPEF at SS, TT and FF, and the SDC of each mode come
# from views-top. The netlist adds the tile's routed netlist to the top's, so
# that one file holds every module. fakeram_256x128 stays the kit's macro,
# which has no body.
views: $(TOP_HANDOFF) $(TOP)/final/trf_top_hier.v

# The views read back, by default those of this build. VIEWS_TOP may name
# the top folder of another build (final/, abstract/, timing/), into whose
# final/ the joined netlist is written.
VIEWS_TOP  ?= $(TOP)
VIEWS_TILE ?= $(TILE)

%/final/trf_top_hier.v: %/final/trf_top.v $(VIEWS_TILE)/final/trf_tile.v
	{ echo "// trf_tile and trf_top routed netlists, joined by flow/views.mk"; \
	  cat $(VIEWS_TILE)/final/trf_tile.v $<; } > $@

# ---------------------------------------------------------------------------
# Read-back check
# ---------------------------------------------------------------------------
# The top is timed from its netlist and SPEF views with the block's own SDC
# (own), as the flow's routed timing does, and with the hand-off SDC
# (block). The context sessions time its Liberty view in a wrapper with the
# hand-off SDC. Each mode and corner has a session of its own, and every
# session runs at each call.
VIEWS          := $(BUILD)/views$(G)
VIEWS_MODES    := func shift
VIEWS_CORNERS  := ss ff
VIEWS_SESSIONS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))

VIEWS_LEF     := $(VIEWS_TOP)/abstract/trf_top.lef
VIEWS_GDS     := $(VIEWS_TOP)/final/trf_top.gds
VIEWS_NETLIST := $(VIEWS_TOP)/final/trf_top_hier.v
VIEWS_BLOCK_INPUTS := $(VIEWS_TOP)/final/trf_top.v \
                      $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/abstract/trf_top_$(corner).spef \
                        $(VIEWS_TOP)/abstract/trf_top_$(corner).lib $(VIEWS_TILE)/abstract/trf_tile_$(corner).lib) \
                      $(foreach mode,$(VIEWS_MODES),$(VIEWS_TOP)/abstract/trf_top_$(mode).sdc) \
                      $(foreach session,$(VIEWS_SESSIONS),$(VIEWS_TOP)/timing/$(session)/metrics.txt)

# Kept for a look at each session's figures
.PRECIOUS: $(VIEWS)/own/%/ports.txt $(VIEWS)/block/%/ports.txt

views_mode   = $(word 1,$(subst _, ,$*))
views_corner = $(word 2,$(subst _, ,$*))

# $(call views_block,SDC,VARIABLES): the netlist and SPEF views timed with
# an SDC
define views_block
	$(call layout,flow/views/block_timing.tcl,$(@D)/timing.log, \
	  FLOW_OUT=$(@D) SIGNOFF_MODE=$(views_mode) VIEWS_CORNER=$(views_corner) \
	  TILE_LIB=$(VIEWS_TILE)/abstract/trf_tile_ss.lib VIEWS_NETLIST=$(VIEWS_TOP)/final/trf_top.v \
	  VIEWS_SPEF=$(VIEWS_TOP)/abstract/trf_top_$(views_corner).spef VIEWS_SDC=$(1) $(2))
endef

# The block's own SDC. A check of another top names that top's here, not in
# TOP_SDC, which a sub-make would hand on to the builds of the levels below.
VIEWS_OWN_SDC ?= $(TOP_SDC)

$(VIEWS)/own/%/ports.txt: $(VIEWS_BLOCK_INPUTS) $(VIEWS_OWN_SDC) flow/common/report.tcl FORCE
	$(call views_block,$(VIEWS_OWN_SDC),VIEWS_FLOW_READING=1)

$(VIEWS)/block/%/ports.txt: $(VIEWS_BLOCK_INPUTS) FORCE
	$(call views_block,$(VIEWS_TOP)/abstract/trf_top_$(views_mode).sdc)

# $(call views_context,LIB_PREFIX): the wrapper and SDC of a session, then
# its timing, with the timing views LIB_PREFIX_ss.lib and LIB_PREFIX_ff.lib
define views_context
	$(PYTHON_EXE) flow/checks/views_check.py context --lib $(1)_$(views_corner).lib \
	  --sdc $(VIEWS_TOP)/abstract/trf_top_$(views_mode).sdc --block $(VIEWS)/block/$* --out $(@D) \
	  > $(@D)/context.log || { cat $(@D)/context.log; exit 1; }
	$(call layout,flow/views/context_timing.tcl,$(@D)/timing.log, \
	  FLOW_OUT=$(@D) SIGNOFF_MODE=$(views_mode) VIEWS_CORNER=$(views_corner) \
	  VIEWS_LIB=$(1)_$(views_corner).lib VIEWS_WRAPPER=$(@D)/trf_top_context.v \
	  VIEWS_CONTEXT_SDC=$(@D)/context.sdc)
endef

# $(call views_report,OUT,LEF,LIB_PREFIX): every comparison, one line an item
views_report = $(PYTHON_EXE) flow/checks/views_check.py check --lef $(2) --gds $(VIEWS_GDS) \
	--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --netlist $(VIEWS_NETLIST) --cell-lef $(CELL_LEFS) \
	--lib-pattern $(3)_%s.lib --sdc-pattern $(VIEWS_TOP)/abstract/trf_top_%s.sdc \
	--own-timing $(VIEWS)/own --block-timing $(VIEWS)/block --context-timing $(1) \
	--flow-timing $(VIEWS_TOP)/timing --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS)

$(VIEWS)/check/%/ports.txt: $(VIEWS)/block/%/ports.txt $(VIEWS)/own/%/ports.txt
	@mkdir -p $(@D)
	$(call views_context,$(VIEWS_TOP)/abstract/trf_top)

views-check: $(foreach session,$(VIEWS_SESSIONS),$(VIEWS)/check/$(session)/ports.txt) \
             $(VIEWS_LEF) $(VIEWS_GDS) $(VIEWS_NETLIST)
	@$(call views_report,$(VIEWS)/check,$(VIEWS_LEF),$(VIEWS_TOP)/abstract/trf_top) > $(VIEWS)/check.txt; \
	  status=$$?; cat $(VIEWS)/check.txt; exit $$status

# ---------------------------------------------------------------------------
# The check on bad views
# ---------------------------------------------------------------------------
# One pin of the LEF moved 1 um along its edge, and the setup arc of the
# same pin 20 ps larger in the SS timing view. The check must fail on the
# pin places and on the timing view at SS in both modes, and on nothing
# else.
VIEWS_FAULT     := $(VIEWS)/fault
VIEWS_FAULT_PIN ?= l1a_valid
VIEWS_FAULT_FAILS := pin places,liberty func_ss,liberty shift_ss

$(VIEWS_FAULT)/trf_top.lef: $(VIEWS_LEF) FORCE
	@mkdir -p $(@D)
	python3 flow/checks/views_faults.py move-pin $< $@ --pin $(VIEWS_FAULT_PIN) --distance-um 1.0

$(VIEWS_FAULT)/trf_top_ss.lib: $(VIEWS_TOP)/abstract/trf_top_ss.lib FORCE
	@mkdir -p $(@D)
	python3 flow/checks/views_faults.py shift-arc $< $@ --pin $(VIEWS_FAULT_PIN) --arc setup_rising --delay-ps 20

$(VIEWS_FAULT)/trf_top_ff.lib: $(VIEWS_TOP)/abstract/trf_top_ff.lib FORCE
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_FAULT)/%/ports.txt: $(VIEWS)/block/%/ports.txt $(VIEWS)/own/%/ports.txt \
                            $(VIEWS_FAULT)/trf_top_ss.lib $(VIEWS_FAULT)/trf_top_ff.lib
	@mkdir -p $(@D)
	$(call views_context,$(VIEWS_FAULT)/trf_top)

views-check-fault: $(foreach session,$(VIEWS_SESSIONS),$(VIEWS_FAULT)/$(session)/ports.txt) \
                   $(VIEWS_FAULT)/trf_top.lef $(VIEWS_GDS) $(VIEWS_NETLIST)
	@if $(call views_report,$(VIEWS_FAULT),$(VIEWS_FAULT)/trf_top.lef,$(VIEWS_FAULT)/trf_top) \
	  > $(VIEWS_FAULT)/check.txt; then cat $(VIEWS_FAULT)/check.txt; echo "views_check passed bad views"; exit 1; fi
	@cat $(VIEWS_FAULT)/check.txt
	@test "$$(sed -n 's/^views_check: \(.*[^ ]\) *FAIL .*/\1/p' $(VIEWS_FAULT)/check.txt | paste -sd,)" \
	  = "$(VIEWS_FAULT_FAILS)" || { echo "views_check failed other items than: $(VIEWS_FAULT_FAILS)"; exit 1; }
	@echo "views_check failed as expected on: $(VIEWS_FAULT_FAILS)"
