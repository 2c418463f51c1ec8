# trf_tile at the 1.50 GHz grade: the released function on the released outline

kind = "block"
kit  = "asap7"

# Planned size: twice the 19,000-cell estimate at two lanes
cells = 38000

[limits]
# The 3% static drop per rail is shared: 1% in the tile, 2% in the top
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Core clock at 666 ps, functional and scan shift
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

# Outline at RTL freeze: 56.538 x 84.240 um, the 1.5:1 core at 72% utilization
[[goal]]
figure = "die_area_um2"
max    = 4763
