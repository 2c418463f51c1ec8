# ===========================================================================
# trf_tile_1500.toml : sign-off configuration of the tile at the 1.50 GHz grade
# ===========================================================================
# The release's configuration (trf_tile.toml) with the grade's limits, its
# constraints at 666 ps, its build folder and a frozen table that holds it
# to the released tile's ports, pins and outline.

include = "signoff/trf_tile_1500.limits.toml"
design  = "$design"

[vars]
design = "designs/trf_tile_1500.json"

# The routed DEF stands for the database, which only the flow's own tool
# reads. The DEF and GDS come from make GRADE=1500 views-tile.
[files]
synth = "build/trf_tile_1500/synth/trf_tile.v"
def   = "build/trf_tile_1500/route/trf_tile.def"
gds   = "build/trf_tile_1500/final/trf_tile.gds"

# The tile is tested where it stands, in the top's bench, which holds the
# SRAMs.
[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/trf_tile_1500.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trf_tile_1500.sdc"]

# ---------------------------------------------------------------------------
# Port budgets, derived for 666 ps in doc/floorplan.rst (section 4.3): the
# top's side keeps the release's 425 ps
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

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[31]"]
reason = "bit 31 belongs to no field of any window word, and reads as 0"

# ---------------------------------------------------------------------------
# Released tile
# ---------------------------------------------------------------------------
# The grade is a drop-in for the released tile: the same ports, pin shapes
# (the M6 supply pins among them), pin order and outline as the release's
# routed tile, which make signoff builds beside it.
[frozen]
start  = "build/trf_tile/route/trf_tile.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.50 GHz tile replaces the released tile in the same top floorplan, so its ports, pins and outline stay the release's; its cells and wires are its own"

# ---------------------------------------------------------------------------
# Supply
# ---------------------------------------------------------------------------
# The tile is fed through its M6 supply pins, from one via stack of the
# top's M9 pairs at each crossing. Written by
# python3 flow/tile/power_sources.py build/trf_tile/route/trf_tile.def,
# whose grid the grade's tile has unchanged
[power]
sources.VDD = [
    ["M6", 5.40, 80.730], ["M6", 16.20, 80.730], ["M6", 27.00, 80.730], ["M6", 37.80, 80.730],
    ["M6", 48.60, 80.730], ["M6", 5.40, 75.330], ["M6", 16.20, 75.330], ["M6", 27.00, 75.330],
    ["M6", 37.80, 75.330], ["M6", 48.60, 75.330], ["M6", 5.40, 69.930], ["M6", 16.20, 69.930],
    ["M6", 27.00, 69.930], ["M6", 37.80, 69.930], ["M6", 48.60, 69.930], ["M6", 5.40, 64.530],
    ["M6", 16.20, 64.530], ["M6", 27.00, 64.530], ["M6", 37.80, 64.530], ["M6", 48.60, 64.530],
    ["M6", 5.40, 59.130], ["M6", 16.20, 59.130], ["M6", 27.00, 59.130], ["M6", 37.80, 59.130],
    ["M6", 48.60, 59.130], ["M6", 5.40, 53.730], ["M6", 16.20, 53.730], ["M6", 27.00, 53.730],
    ["M6", 37.80, 53.730], ["M6", 48.60, 53.730], ["M6", 5.40, 48.330], ["M6", 16.20, 48.330],
    ["M6", 27.00, 48.330], ["M6", 37.80, 48.330], ["M6", 48.60, 48.330], ["M6", 5.40, 42.930],
    ["M6", 16.20, 42.930], ["M6", 27.00, 42.930], ["M6", 37.80, 42.930], ["M6", 48.60, 42.930],
    ["M6", 5.40, 37.530], ["M6", 16.20, 37.530], ["M6", 27.00, 37.530], ["M6", 37.80, 37.530],
    ["M6", 48.60, 37.530], ["M6", 5.40, 32.130], ["M6", 16.20, 32.130], ["M6", 27.00, 32.130],
    ["M6", 37.80, 32.130], ["M6", 48.60, 32.130], ["M6", 5.40, 26.730], ["M6", 16.20, 26.730],
    ["M6", 27.00, 26.730], ["M6", 37.80, 26.730], ["M6", 48.60, 26.730], ["M6", 5.40, 21.330],
    ["M6", 16.20, 21.330], ["M6", 27.00, 21.330], ["M6", 37.80, 21.330], ["M6", 48.60, 21.330],
    ["M6", 5.40, 15.930], ["M6", 16.20, 15.930], ["M6", 27.00, 15.930], ["M6", 37.80, 15.930],
    ["M6", 48.60, 15.930], ["M6", 5.40, 10.530], ["M6", 16.20, 10.530], ["M6", 27.00, 10.530],
    ["M6", 37.80, 10.530], ["M6", 48.60, 10.530], ["M6", 5.40, 5.130], ["M6", 16.20, 5.130],
    ["M6", 27.00, 5.130], ["M6", 37.80, 5.130], ["M6", 48.60, 5.130],
]
sources.VSS = [
    ["M6", 7.40, 78.030], ["M6", 18.20, 78.030], ["M6", 29.00, 78.030], ["M6", 39.80, 78.030],
    ["M6", 50.60, 78.030], ["M6", 7.40, 72.630], ["M6", 18.20, 72.630], ["M6", 29.00, 72.630],
    ["M6", 39.80, 72.630], ["M6", 50.60, 72.630], ["M6", 7.40, 67.230], ["M6", 18.20, 67.230],
    ["M6", 29.00, 67.230], ["M6", 39.80, 67.230], ["M6", 50.60, 67.230], ["M6", 7.40, 61.830],
    ["M6", 18.20, 61.830], ["M6", 29.00, 61.830], ["M6", 39.80, 61.830], ["M6", 50.60, 61.830],
    ["M6", 7.40, 56.430], ["M6", 18.20, 56.430], ["M6", 29.00, 56.430], ["M6", 39.80, 56.430],
    ["M6", 50.60, 56.430], ["M6", 7.40, 51.030], ["M6", 18.20, 51.030], ["M6", 29.00, 51.030],
    ["M6", 39.80, 51.030], ["M6", 50.60, 51.030], ["M6", 7.40, 45.630], ["M6", 18.20, 45.630],
    ["M6", 29.00, 45.630], ["M6", 39.80, 45.630], ["M6", 50.60, 45.630], ["M6", 7.40, 40.230],
    ["M6", 18.20, 40.230], ["M6", 29.00, 40.230], ["M6", 39.80, 40.230], ["M6", 50.60, 40.230],
    ["M6", 7.40, 34.830], ["M6", 18.20, 34.830], ["M6", 29.00, 34.830], ["M6", 39.80, 34.830],
    ["M6", 50.60, 34.830], ["M6", 7.40, 29.430], ["M6", 18.20, 29.430], ["M6", 29.00, 29.430],
    ["M6", 39.80, 29.430], ["M6", 50.60, 29.430], ["M6", 7.40, 24.030], ["M6", 18.20, 24.030],
    ["M6", 29.00, 24.030], ["M6", 39.80, 24.030], ["M6", 50.60, 24.030], ["M6", 7.40, 18.630],
    ["M6", 18.20, 18.630], ["M6", 29.00, 18.630], ["M6", 39.80, 18.630], ["M6", 50.60, 18.630],
    ["M6", 7.40, 13.230], ["M6", 18.20, 13.230], ["M6", 29.00, 13.230], ["M6", 39.80, 13.230],
    ["M6", 50.60, 13.230], ["M6", 7.40, 7.830], ["M6", 18.20, 7.830], ["M6", 29.00, 7.830],
    ["M6", 39.80, 7.830], ["M6", 50.60, 7.830], ["M6", 7.40, 2.430], ["M6", 18.20, 2.430],
    ["M6", 29.00, 2.430], ["M6", 39.80, 2.430], ["M6", 50.60, 2.430],
]
