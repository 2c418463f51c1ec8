# ===========================================================================
# trf_top.toml : sign-off configuration of the region former top
# ===========================================================================

include = "signoff/trf_top.limits.toml"
design  = "$design"

# axil_clk is clk divided by two in the clock block, with rising edges
# aligned, so paths between the two are timed and need no synchronizer.
related_clocks = [["axil_clk", "clk"]]

[vars]
design  = "designs/trf_top.json"
tile_tt = "build/trf_tile/abstract/trf_tile_tt.lib"

# The routed DEF stands for the database, which only the flow's own tool
# reads. The GDS comes from make gds-top.
[files]
synth = "build/trf_top/synth/trf_top.v"
def   = "build/trf_top/route/trf_top.def"
gds   = "build/trf_top/final/trf_top.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/trf_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trf_top.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit has no layout of the SRAM, so it is a black box: the GDS holds an
# empty cell, and its pins are the LEF's. The model is the testbench's,
# since the kit's ORs each written word into the old one.
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "trf_tile"
lef  = "build/trf_tile/abstract/trf_tile.lef"
gds  = "build/trf_tile/final/trf_tile.gds"
lib  = { slow = "build/trf_tile/abstract/trf_tile_ss.lib", typical = "$tile_tt", fast = "build/trf_tile/abstract/trf_tile_ff.lib" }

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the chains through the tiles are made in the layout, after synthesis"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are whole words, and bits 1 and 0 of a byte address are ignored"

[[allow]]
what   = "unread_input"
names  = ["axil_wdata[31]"]
reason = "bit 31 belongs to no field of any writable register, and reads as 0"
