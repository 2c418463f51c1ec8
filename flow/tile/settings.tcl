# ===========================================================================
# settings.tcl : trf_tile layout settings by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set utilization      0.72
set aspect           1.5
set core_margin      1.08
set routing_layers   M2-M6
set clock_layers     M4-M6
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

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# LVT buffers only. Clock wires are estimated as M5, where the tree is
# routed, in place of the platform's mean of all layers.
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root       BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew   25
set clock_max_slew   50

# ---------------------------------------------------------------------------
# Timing repair (ps)
# ---------------------------------------------------------------------------
# Hold is repaired 4 ps past the SDC, which covers the 1.7 ps that routing
# took from the worst end and the 1.0 ps by which sign-off read worse than
# the flow. Flat timing of the top reads hold inside the tile as the tile
# does, and better at its ports. The registers behind input ports keep
# 12 ps, since routing took 4.7 ps from the first flop of a chain.
set setup_margin     10
set hold_margin      4
set port_hold_margin 12
set hold_cells       {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set layer_adjustment 0.25
set fill_cells       {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------
# A grade's settings (make GRADE=N) stand in settings_N.tcl beside this file,
# each with its reason, and override those above.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source [file join flow tile settings_$::env(FLOW_GRADE).tcl]
}
