# ===========================================================================
# Makefile : Baalbek-TRF build, synthesis to GDS and views
# ===========================================================================

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 8

.PHONY: all FORCE
all: views-tile

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# LVT first: it gives the flops, clock buffers and time unit.
VT_FLAVORS   := LVT SLVT
kit_libs      = $(foreach vt,$(VT_FLAVORS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIBS      := $(call kit_libs,SS)
TT_LIBS      := $(call kit_libs,TT)
FF_LIBS      := $(call kit_libs,FF)

# Cells kept out of the design. Flops without a scan twin (DFFHQx4, the
# low-phase and set/reset flops), latches and every SLVT sequential cell are
# barred, so that each flop is a DFFHQN that the scan swap turns into SDFH.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* \
            DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* \
            DFFHQN*_SL SDFH*_SL ICG*_SL

# ---------------------------------------------------------------------------
# Synthesis settings
# ---------------------------------------------------------------------------
SYNTH_EFFORT     ?= medium
SYNTH_LEAK_PRICE ?= 0.04

# ---------------------------------------------------------------------------
# Stage stamps
# ---------------------------------------------------------------------------
# A stamp holds the hash of a stage's input files and settings. It is
# rewritten only when that hash changes, so a stage reruns on a change of
# content and never on a touched date.
# $(call stamp,FILES,SETTINGS)
# The new hash goes to a file of this shell's own, so that two makes that
# judge the same stamp at once cannot read each other's half-written file.
define stamp
	@mkdir -p $(@D); new=$@.new.$$$$; \
	  { sha256sum $(1) | cut -c1-64; printf '%s\n' '$(2)'; } | sha256sum > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stage inputs changed: $@"; fi
endef

# Environment of every layout script
export PLATFORM_DIR TECH_LEF
export FLOW_CELL_LEFS := $(CELL_LEFS)
export FLOW_SS_LIBS   := $(SS_LIBS)
export FLOW_TT_LIBS   := $(TT_LIBS)
export FLOW_FF_LIBS   := $(FF_LIBS)
export FLOW_DONT_USE  := $(DONT_USE)

# ---------------------------------------------------------------------------
# Speed grades
# ---------------------------------------------------------------------------
# make GRADE=1500 TARGET builds a level at the 1.50 GHz grade, with its own
# constraints (constraints/NAME_1500.sdc), settings (flow/LEVEL/settings_1500.tcl)
# and build folders (build/trf_tile_1500, build/trf_top_1500). Without
# GRADE, every target is the release's.
#
# make VARIANT=spare TARGET builds the top's spare-cell base
# (build/trf_top_spare), with the release's constraints and tile and the
# settings of flow/top/settings_spare.tcl. G is the top's suffix, GT the
# tile's and the constraints'.
GRADE   ?=
VARIANT ?=
G       := $(if $(GRADE),_$(GRADE))$(if $(VARIANT),_$(VARIANT))
GT      := $(if $(GRADE),_$(GRADE))
export FLOW_GRADE   := $(GRADE)
export FLOW_VARIANT := $(VARIANT)

include tools/tools.mk
-include flow/*.mk
