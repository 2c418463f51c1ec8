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

# Steps on the layout tool's own commands, sourced by the layout scripts
export FLOW_HOOKS := tools/layout_hooks.tcl

# Extraction that keeps its result over opens and shorts. It serves a first
# look at a routed layout that the router has not cleaned, never sign-off.
EXTRACT_OVER_FAULTS := -allow_connection_faults

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# $(call simulate_netlist,FILE_LIST,TOP): a gate netlist from X, with the
# cell models' timing left out, in four states
simulate_netlist = $(POPPY) sim -f $(1) --top $(2) -nospecify

# $(call simulate_rtl,FILE_LIST,TOP): RTL from X in four states, with no
# random start
simulate_rtl = $(POPPY) sim -f $(1) --top $(2)

# $(call build_bench,TOP,FILES,PARAMETERS,DIR): a two-state testbench program
# DIR/TOP, with the top's parameters given as NAME=VALUE, on 4 build jobs
VERILATOR ?= verilator
build_bench = $(VERILATOR) --binary --timing -Wno-fatal -j 4 --top-module $(1) \
	$(addprefix -G,$(3)) --Mdir $(4) -o $(1) $(2)

# Runtime option that keeps the summary out of a bench's log
BENCH_QUIET := +verilator+quiet

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 600

# $(call equiv_reference,TOP,RTL,LIBS,REMOVED_OUTPUTS,DIR): the RTL written
# flat to DIR/in/ref.v, without the outputs named
define equiv_reference
	@mkdir -p $(5)/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(4)) \
	  --threads $(EQUIV_THREADS) --findings $(5)/in/ref.findings -o $(5)/in/ref.v $(2) \
	  > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
endef

# $(call equiv_check,TOP,LIBS,CLOCKS,HELD_LOW,SYNTH_DIR,DIR): DIR/in/net.v
# against DIR/in/ref.v, with the inputs HELD_LOW at 0. The command exits
# with the checker's status, EQUIV_DIFFERENT for a proved difference.
EQUIV_DIFFERENT := 1
equiv_check = EQCHECK=$(EQCHECK) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	tools/equiv.sh $(6) $(1) "$(2)" "$(3)" "$(4)" $(5)
