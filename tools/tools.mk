# ===========================================================================
# tools.mk : commands of synthesis, layout, simulation, equivalence
# ===========================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# $(call synthesize,LEVEL,RTL,SDC,PARAMETERS,OUT)
define synthesize
	@mkdir -p $(5)
	SYNTH_OUT=$(5) \
	SYNTH_RTL="$(2)" \
	SYNTH_SDC=$(3) \
	SYNTH_PARAMETERS="$(4)" \
	SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE) SDFH*" \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(THREADS) \
	SIGNOFF_MODE=func \
	$(GATESYN) tools/synth.tcl $(1) > $(5)/synth.log 2>&1 \
	  || { tail -30 $(5)/synth.log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG,VARIABLES): an OpenROAD Tcl script, settings from
# the environment
define layout
	@mkdir -p $(dir $(2))
	$(3) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# $(call simulate_netlist,FILE_LIST,TOP): a gate netlist from X, with the
# cell models' timing left out, in four states
simulate_netlist = $(POPPY) sim -f $(1) --top $(2) -nospecify

# $(call simulate_rtl,FILE_LIST,TOP): RTL from X in four states, with no
# random start
simulate_rtl = $(POPPY) sim -f $(1) --top $(2)
