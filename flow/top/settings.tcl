# ===========================================================================
# settings.tcl : trf_top layout settings by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Rows
set site_name      asap7sc7p5t

# Tile columns (um)
set tile_halo        1.28
set channel_max      8.0
set tile_rows        8

# Tile origins sit on a grid of the M4 and M6 track pitches (0.048 and
# 0.064 um), so that the tiles' pins on both layers land on the top's
# tracks in every row. On a grid of 2.16 um (rows and M4) the M6 pins of
# twelve tiles had no access point for the router.
set tile_grid        0.192

# Spine: two SRAM columns and the strip between their pin edges. The strip
# is 12 um, since at 10 um global routing left 153 gcell edges short at the
# SRAMs' pin edges beside it. The south band holds the ring, readout and
# AXI4-Lite slave with their port and read stages (about 1,400 um2 of
# cells), so the SRAM block starts 80 um up, still beside tile rows 3 to 7.
set sram_master      fakeram_256x128
set sram_strip       12.0
set sram_per_column  4

# Macros of a column stand ten M4 tracks apart. Abutted, the wires to the
# pins on their lowest tracks shorted the macro below (12 router faults).
set sram_gap         0.48
set south_band       80.0
set block_grid       2.16

# Pins
set north_pins       {cand_* l1a_*}
set south_pins       {fire_* rdo_* axil_* clk rst_n scan_*}
set pin_layers       {M5 M7}
set pin_strap_clearance 0.5
set routing_layers   M2-M7

# Taps
set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25

# ---------------------------------------------------------------------------
# Power grid (um)
# ---------------------------------------------------------------------------

set rail_width       0.018

# Rails reach the mesh through M5 straps, in VDD and VSS pairs as in the
# kit's own grid
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         5.4
set m5_offset        0.3

# M8 straps run over the whole die. The pitch is an eighth of the tile
# pitch (86.976 um), so that every tile row sees the same phase, and the
# straps keep this far from the tiles' M6 pins.
set m8_width         0.8
set m8_pitch         10.872
set m8_pin_clearance 0.5

# M9 straps alternate VDD and VSS, a VDD strap on the die's centre line
set m9_width         1.6
set m9_pitch         10.8

# SRAM macro grid. The straps keep this far from the pin edge, where the
# wires to the SRAM's pins leave M4: straps 0.7 to 0.9 um from it, with
# their via stacks to M8, left 8 M6 tracks or fewer at each gcell edge
# there and made most of the global route's overflow. VDD and VSS straps
# stand half a pitch apart, which must exceed the clearance.
set sram_m5_width    0.12
set sram_m5_pitch    6.48
set sram_m5_pin_clearance 3.0

# Via cut pitches. pdngen's own cuts stand 34 nm apart on V6 (the deck
# wants 45) and too close on V8, which fails the sign-off wire check. The
# stacks from the tiles' pins take V6 bar cuts 0.288 um long, hence their
# wider pitch.
set stack_cut_pitch  0.114
set tile_cut_pitch   {0.34 0.114}

# The deck allows M6 and M7 no wider than 0.64 um across their direction
# (M6.W.2, M7.W.2), and a via stack's pads on the layers that it passes are
# as large as its cut array. Five rows of cuts at 0.114 um make the M6 and
# M7 pads of an M5-to-M8 stack 0.510 um tall under an M8 strap, and two
# columns of bar cuts at 0.34 um make the M7 pads of a tile pin's stack
# 0.628 um wide under an M9 strap. Without the limits the pads take the
# width of the strap above (0.738 and 1.392 um).
set stack_max_rows      5
set tile_stack_max_columns 2

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$}
set scan_flop_master  SDFHx%s_ASAP7_75t_L
set scan_domains      {clk 48 axil_clk 1}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density    0.60
set place_seed       1

# Spine wires run up to 600 um: repeaters at least every 100 um
set max_wire_length  100

# Guide regions: a region holds its cells grown by repair, at this share
# of its rows, which keeps its density under the placer's target.
set guide_growth     1.25
set guide_fill       0.65

# The union ORs sixteen rasterized boxes into 512 bits. At the common fill
# its band was 2,456 tracks over capacity on the vertical layers, most of
# all overflow, so it gets twice the room.
set union_fill       0.32

# Lanes that get regions. Bands in the strip beside the SRAM block pinched
# the buses that pass it (27% of the die over capacity in global routing,
# against 6% without), so its stages are left to timing-driven placement.
set guide_lanes      {north south}

# The strip's return stages get regions all the same. Each forms a chain
# from a tile row to the union, which costs the same wire length wherever
# its stages sit, and left to the placer, the last return stages of row 7
# sat 300 um short of their sites and missed setup by 40 ps. Regions for
# the pair stages too crowded the strip: its SRAM read paths read -165 ps
# and the global route 68 tracks over, against -106 ps and 8 tracks.
set guide_strip_groups {return_*}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# LVT buffers only. Clock wires are estimated as M5, where the tree is
# routed.
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root       BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew   25
set clock_max_slew   50
set sram_clock_pin   clk
set clock_gate_pattern ICG*

# clk tree: builder (the tree builder's own from the port) or trunk (a
# trunk up the spine with a tap per tile row, flow/top/clock_trunk.tcl).
# The builder's tree gave the same latency with half the spread and fewer
# clock cells (runs/top_clock_trunk.rst).
set clock_tree_style builder

# Trunk: buffers, repeater spacing (um) and wire width and spacing against
# the layer's own
set trunk_buffer            BUFx16f_ASAP7_75t_L
set row_buffer              BUFx16f_ASAP7_75t_L
set tile_buffer             BUFx12f_ASAP7_75t_L
set trunk_repeater_distance 110
set trunk_width_factor      2

# A clock gate farther than this (um) from the centre of its registers is
# moved there
set clock_gate_move         20

# The tile's own clock insertion at SS (ps), midway between the least and
# greatest clock tree path of its view
set tile_clock_insertion    154

# Branches behind the taps are balanced with these cells, each given with
# its delay at SS (ps), to within the tolerance. A gate later than the
# share of branches given is clocked from higher up the trunk.
set clock_delay_cells       {BUFx4_ASAP7_75t_L 20 HB2xp67_ASAP7_75t_L 35 HB4xp67_ASAP7_75t_L 65}
set clock_balance_tolerance 8
set clock_balance_passes    4
set clock_balance_share     0.97

# Each SRAM's own clock buffer, set this far (um) off its clock pin
set sram_clock_buffer        BUFx12f_ASAP7_75t_L
set sram_clock_buffer_offset 1.0

# Delay cells that hold axil_clk back to the core tree at the slave, each
# about 50 ps at SS
set clock_delay_cell  HB4xp67_ASAP7_75t_L
set clock_delay_step  50
set clock_delay_steps 12

# ---------------------------------------------------------------------------
# Timing repair (ps)
# ---------------------------------------------------------------------------

set setup_margin     10
set hold_margin      12
set hold_cells       {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Repair on the routed layout, on extracted wires. Setup at SS read 5.1 and
# 7.4 ps worse in sign-off than after this repair on two layouts (runs
# top_release and top_tile_clock), so the setup margin covers that gap.
set eco_setup_margin 12
set eco_hold_margin  5
set eco_rounds       3

# The routed timing reads the core clock's trunk to the south band up to
# 11.8 ps earlier at FF than sign-off's extraction does. Only paths from
# axil_clk into clk share none of that trunk, so they get this much more
# hold uncertainty in routed timing. Other clk paths read up to 8.5 ps
# better than sign-off (3.4 ps at the 99th percentile), which the routed
# repair covers with this much more hold margin.
set crossing_hold_allowance 12
set eco_hold_allowance      4

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Global routing keeps a tenth of each layer in hand. At a quarter, as in
# the tile, the via stacks of the mesh over the SRAMs and the tiles left
# the spine 26,856 tracks short.
set clock_layers     M4-M7
set layer_adjustment 0.10
set fill_cells       {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------
# A grade's settings (make GRADE=N) stand in settings_N.tcl beside this file,
# each with its reason, and override those above.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source [file join flow top settings_$::env(FLOW_GRADE).tcl]
}

# A variant's settings (make VARIANT=spare) stand in settings_spare.tcl, read
# last.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source [file join flow top settings_$::env(FLOW_VARIANT).tcl]
}
