# ===========================================================================
# trf_top.toml : sign-off configuration of the region former top
# ===========================================================================

include = "signoff/trf_top.limits.toml"
design  = "$design"

[vars]
design  = "designs/trf_top.json"
tile_tt = "build/trf_tile/abstract/trf_tile_tt.lib"

[files]
synth = "build/trf_top/synth/trf_top.v"
def   = "build/trf_top/place/trf_top.def"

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
[[macro]]
name = "fakeram_256x128"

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
