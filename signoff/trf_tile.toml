# ===========================================================================
# trf_tile.toml : sign-off configuration of the pair-test tile
# ===========================================================================

include = "signoff/trf_tile.limits.toml"
design  = "$design"

[vars]
design = "designs/trf_tile.json"

[files]
synth = "build/trf_tile/synth/trf_tile.v"
def   = "build/trf_tile/place/trf_tile.def"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/trf_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trf_tile.sdc"]

# ---------------------------------------------------------------------------
# Port budgets, derived in doc/floorplan.rst from the spine timing
# ---------------------------------------------------------------------------
[[timing.port]]
name     = ["rst_n", "tile_id*", "bc_*", "cfg_*"]
modes    = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name      = ["ret_*"]
modes     = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are made in the layout, after synthesis"
