# ===========================================================================
# equiv.mk : last netlist of each level against its RTL
# ===========================================================================

EQUIV := $(BUILD)/equiv$(G)

# Scan is held off: scan_en at 0 and the scan outputs left out of both
# sides, since the RTL ties them off and the layout stitches the chains.
EQUIV_HELD_LOW := scan_en
EQUIV_REMOVED  := scan_out
EQUIV_FILES    := flow/equiv.mk flow/checks/netlist_copy.py flow/common/write_netlist.tcl \
                  tools/tools.mk tools/equiv.sh tools/equiv_job.yaml

.PHONY: equiv-tile equiv-top equiv-tile-fault equiv-top-fault
equiv-tile: $(EQUIV)/tile/pass.txt
equiv-top:  $(EQUIV)/top/pass.txt

# ---------------------------------------------------------------------------
# Tile: the routed netlist
# ---------------------------------------------------------------------------
# Paths in rule lines name the level folders, since this file is read
# before the level makefiles.
EQUIV_TILE_NETLIST := $(BUILD)/trf_tile$(GT)/final/trf_tile.v
EQUIV_TILE_LIBS     = $(SS_LIBS)

$(EQUIV)/tile/inputs.sha: $(EQUIV_TILE_NETLIST) FORCE
	$(call stamp,$< $(TILE_RTL) $(EQUIV_FILES),$(EQUIV_TILE_LIBS))

$(EQUIV)/tile/pass.txt: $(EQUIV)/tile/inputs.sha
	@rm -f $@
	$(call equiv_reference,trf_tile,$(TILE_RTL),$(EQUIV_TILE_LIBS),$(EQUIV_REMOVED),$(@D))
	python3 flow/checks/netlist_copy.py $(EQUIV_TILE_NETLIST) $(@D)/in/net.v --top trf_tile \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED))
	$(call equiv_check,trf_tile,$(EQUIV_TILE_LIBS),clk,$(EQUIV_HELD_LOW),$(TILE)/synth,$(@D))
	cp $(@D)/verdict.txt $@

# ---------------------------------------------------------------------------
# Top: the netlist of its last stage, tiles and SRAMs compared at their pins
# ---------------------------------------------------------------------------
TOP_LAST_STAGE  ?= eco
EQUIV_TOP_DB    := $(BUILD)/trf_top$(G)/$(TOP_LAST_STAGE)/trf_top
EQUIV_TOP_LIBS   = $(SS_LIBS) $(SRAM_LIB) $(TILE_LIB)

$(EQUIV)/top/inputs.sha: $(EQUIV_TOP_DB).def FORCE
	$(call stamp,$< $(TOP_RTL) $(TILE_LIB) $(EQUIV_FILES),$(EQUIV_TOP_LIBS))

# The tiles' scan inputs are connected as in the RTL. With scan_en at 0 the
# tile ignores them, which equiv-tile proves, and the stitched chain would
# otherwise differ at every tile's pins.
$(EQUIV)/top/pass.txt: $(EQUIV)/top/inputs.sha
	@rm -f $@
	$(call layout,flow/common/write_netlist.tcl,$(@D)/netlist.log, \
	  FLOW_IN=$(EQUIV_TOP_DB).odb FLOW_NETLIST=$(@D)/trf_top.v)
	$(call equiv_reference,trf_top,$(TOP_RTL),$(EQUIV_TOP_LIBS),$(EQUIV_REMOVED),$(@D))
	python3 flow/checks/netlist_copy.py $(@D)/trf_top.v $(@D)/in/net.v --top trf_top \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --reference $(@D)/in/ref.v --pin-as-reference trf_tile.scan_in
	$(call equiv_check,trf_top,$(EQUIV_TOP_LIBS),clk axil_clk,$(EQUIV_HELD_LOW),$(TOP)/synth,$(@D))
	cp $(@D)/verdict.txt $@

# ---------------------------------------------------------------------------
# Fault runs: one AND made an OR must be found
# ---------------------------------------------------------------------------
equiv-tile-fault: $(EQUIV)/tile/pass.txt
	@mkdir -p $(EQUIV)/tile_fault/in
	cp $(EQUIV)/tile/in/ref.v $(EQUIV)/tile/in/ref.v.boxes $(EQUIV)/tile_fault/in/
	python3 flow/checks/netlist_copy.py $(EQUIV)/tile/in/net.v $(EQUIV)/tile_fault/in/net.v \
	  --top trf_tile --swap-gate "g_lane[0].u_lane." AND2x2 OR2x2
	$(call equiv_check,trf_tile,$(EQUIV_TILE_LIBS),clk,$(EQUIV_HELD_LOW),$(TILE)/synth,$(EQUIV)/tile_fault); \
	  test $$? -eq $(EQUIV_DIFFERENT) || { echo "equiv-tile-fault: the changed gate was not found"; exit 1; }

equiv-top-fault: $(EQUIV)/top/pass.txt
	@mkdir -p $(EQUIV)/top_fault/in
	cp $(EQUIV)/top/in/ref.v $(EQUIV)/top/in/ref.v.boxes $(EQUIV)/top_fault/in/
	python3 flow/checks/netlist_copy.py $(EQUIV)/top/in/net.v $(EQUIV)/top_fault/in/net.v \
	  --top trf_top --swap-gate "u_union." AND2x2 OR2x2
	$(call equiv_check,trf_top,$(EQUIV_TOP_LIBS),clk axil_clk,$(EQUIV_HELD_LOW),$(TOP)/synth,$(EQUIV)/top_fault); \
	  test $$? -eq $(EQUIV_DIFFERENT) || { echo "equiv-top-fault: the changed gate was not found"; exit 1; }
