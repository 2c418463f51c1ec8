# trf_top at the 1.50 GHz grade: the released function with its fired-bit mask,
# on the released outline and pins

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic: twice the 35,000-cell estimate
cells = 70000

[limits]
# The 3% static drop per rail is shared: 1% in the tile, 2% in the top
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# Clocks: 666 ps, and the register clock divided by two
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["axil_clk"]
modes          = ["func"]
period_ns      = 1.332
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

# Port budgets in functional mode, as released: the senders and receivers
# across the die keep their distance, so the budgets keep their size
[[timing.port]]
name     = ["cand_*"]
modes    = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name     = ["l1a_*"]
modes    = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name      = ["fire_*"]
modes     = ["func"]
output_ns = [0.0, 0.390]

[[timing.port]]
name      = ["rdo_*"]
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name       = ["axil_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_pct = [0, 40]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Port budgets in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Drivers and loads in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput and latency, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_crossing_cycles"
max    = 35

[[goal]]
figure = "bench_max_latency_cycles"
max    = 96

# Outline at RTL freeze: 161.082 x 693.090 um, two tile columns and the spine
[[goal]]
figure = "die_area_um2"
max    = 111645
