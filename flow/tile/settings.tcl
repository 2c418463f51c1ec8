# ===========================================================================
# settings.tcl : trf_tile layout settings by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set utilization      0.72
set aspect           1.5
set core_margin      1.08
set routing_layers   M1-M6
set pin_layers       {M4 M6}
set pin_edge         right
set supply_layer     M6
set tap_distance     25

# Power grid (um)
set rail_width       0.018
set m5_width         0.12
set m5_pitch         10.8
set m5_offset        2.7
set m6_width         0.288
set m6_pitch         5.4
set m6_offset        1.35

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$}
set scan_flop_master  SDFHx%s_ASAP7_75t_L
set scan_domains      {clk 3}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density    0.78
set place_seed       1
