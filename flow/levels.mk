# ===========================================================================
# levels.mk : checks across the tile and the top
# ===========================================================================

LEVELS := $(BUILD)/levels

# Paths in rule lines name the level folders, since this file is read
# before the level makefiles.
LEVELS_TILE_NETLIST := $(BUILD)/trf_tile/final/trf_tile.v
LEVELS_TILE_VIEWS   := $(BUILD)/trf_tile/abstract
LEVELS_MODES        := func shift
LEVELS_CORNERS      := ss ff

.PHONY: vt-share

# ---------------------------------------------------------------------------
# SLVT share of the final netlists
# ---------------------------------------------------------------------------
# The top's final netlist is that of its last stage, the one that CI
# reaches (TOP_LAST_STAGE).
VT_SHARE_MAX     := 28
LEVELS_NETLISTS  := $(LEVELS)/netlists
LEVELS_TOP_FINAL := $(LEVELS_NETLISTS)/trf_top_$(TOP_LAST_STAGE).v

$(LEVELS_NETLISTS)/top_$(TOP_LAST_STAGE).sha: $(BUILD)/trf_top/$(TOP_LAST_STAGE)/trf_top.def FORCE
	$(call stamp,$< flow/common/write_netlist.tcl,)

$(LEVELS_TOP_FINAL): $(LEVELS_NETLISTS)/top_$(TOP_LAST_STAGE).sha
	$(call layout,flow/common/write_netlist.tcl,$(@D)/trf_top_$(TOP_LAST_STAGE).log, \
	  FLOW_IN=$(BUILD)/trf_top/$(TOP_LAST_STAGE)/trf_top.odb FLOW_NETLIST=$@)

vt-share: $(LEVELS_TILE_NETLIST) $(LEVELS_TOP_FINAL)
	python3 flow/checks/vt_share.py --tile $(LEVELS_TILE_NETLIST) --top $(LEVELS_TOP_FINAL) --max-pct $(VT_SHARE_MAX)

