# ===========================================================================
# floorplan.tcl : trf_top die, tiles, SRAMs, pins and taps
# ===========================================================================

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_verilog $::env(FLOW_NETLIST)
link_design trf_top
read_sdc $::env(FLOW_SDC)
set_flow_wires

set block [ord::get_db_block]
set site ""
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}

# ---------------------------------------------------------------------------
# Macros by master
# ---------------------------------------------------------------------------

set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "trf_tile"} { lappend tiles $inst }
    if {$master eq $sram_master} { lappend srams $inst }
}
if {[llength $tiles] != 2 * $tile_rows || [llength $srams] != 2 * $sram_per_column} {
    error "floorplan: [llength $tiles] tiles and [llength $srams] SRAMs found"
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------

# Tile pitch: the tile, its halo on both sides, rounded up to the tile grid
set tile_pitch [snap_up [expr {$tile_height + 2 * $tile_halo}] $tile_grid]
set channel [expr {$tile_pitch - $tile_height}]
if {$channel > $channel_max} {
    error "floorplan: channel of $channel um is over $channel_max um"
}

# Spine: both SRAM columns, each behind a tile halo, and the strip between
set spine_width [expr {2 * ($tile_halo + $sram_width) + $sram_strip}]
set die_width [snap_up [expr {2 * $tile_width + $spine_width}] $site_width]
set die_height [snap_up [expr {($tile_rows - 1) * $tile_pitch + $tile_height}] $row_height]
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f, pitch %.3f, channel %.3f, spine %.3f" \
    $die_width $die_height $tile_width $tile_height $tile_pitch $channel $spine_width]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

# Row 0 is at the north edge. Rows count from the south edge, whose origin
# lies on the track grid. West tiles are R0 and east tiles MY, so that both
# columns face the spine with their pin edge.
set east_x [expr {$die_width - $tile_width}]
foreach inst $tiles {
    if {![regexp {^u_tile_([we])([0-7])$} [$inst getName] -> side row]} {
        error "floorplan: tile [$inst getName] has no column and row in its name"
    }
    set y [expr {($tile_rows - 1 - $row) * $tile_pitch}]
    if {$side eq "w"} {
        place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY -exact
    }
}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# Two columns of four from the south band up, each flush with its tile
# column's halo. The west column is MY and the east column R0, so that both
# pin edges face the strip.
set sram_bottom [snap_up $south_band $block_grid]
set sram_west_x [expr {$tile_width + $tile_halo}]
set sram_east_x [expr {$die_width - $tile_width - $tile_halo - $sram_width}]
foreach inst $srams {
    if {![regexp {(?:^|[./])u_sram_r([01])_c([0-3])[./]} [$inst getName] -> ring_row ring_column]} {
        error "floorplan: SRAM [$inst getName] is not inside a u_sram_rR_cC wrapper"
    }

    # Ring row 0 on the west, ring columns 0 to 3 from north to south, so
    # that the two SRAMs of a column share their write data across the strip
    set slot [expr {$sram_per_column - 1 - $ring_column}]
    set y [expr {$sram_bottom + $slot * ($sram_height + $sram_gap)}]
    if {$ring_row == 0} {
        place_macro -macro_name [$inst getName] -location [list $sram_west_x $y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $sram_east_x $y] -orientation R0 -exact
    }
}
set sram_top [expr {$sram_bottom + $sram_per_column * $sram_height + ($sram_per_column - 1) * $sram_gap}]
puts [format "floorplan: SRAM block %.3f to %.3f um below the north edge" \
    [expr {$die_height - $sram_top}] [expr {$die_height - $sram_bottom}]]

foreach inst [concat $tiles $srams] {
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------

# Rows stop a halo short of every macro, and above and below it at least
# half a channel, so that a channel keeps no row and stays free of cells.
set halo_y [expr {max($tile_halo, $channel / 2)}]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $tile_halo -halo_width_y $halo_y

# ---------------------------------------------------------------------------
# Placement blockages
# ---------------------------------------------------------------------------

# The placer sees all free die and the legalizer only rows, so every
# stretch of die that is neither row nor macro gets a hard blockage, band by
# band of equal free spans. Cells that the tiles' pins draw into a channel
# or a halo would otherwise be legalized far away.
set die [$block getDieArea]
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set bands {}
for {set y [$die yMin]} {$y < [$die yMax]} {incr y [$site getHeight]} {
    set taken {}
    if {[dict exists $rows_at $y]} { set taken [dict get $rows_at $y] }
    foreach inst [concat $tiles $srams] {
        set box [$inst getBBox]
        if {[$box yMin] <= $y && [$box yMax] > $y} { lappend taken [list [$box xMin] [$box xMax]] }
    }
    set free {}
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span x0 x1
        if {$x0 > $x} { lappend free [list $x $x0] }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} { lappend free [list $x [$die xMax]] }
    if {[llength $bands] > 0 && [lindex $bands end 2] eq $free} {
        lset bands end 1 [expr {$y + [$site getHeight]}]
    } else {
        lappend bands [list $y [expr {$y + [$site getHeight]}] $free]
    }
}
set blockages 0
foreach band $bands {
    lassign $band y0 y1 free
    foreach span $free {
        lassign $span x0 x1
        create_blockage -region [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        incr blockages
    }
}
puts "floorplan: $blockages blockages over die without rows"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Pins go only on the spine's stretch of the north and south edges.
set spine_left [expr {$tile_width + $tile_halo}]
set spine_right [expr {$die_width - $tile_width - $tile_halo}]
set north {}
foreach pattern $north_pins { lappend north {*}[get_ports $pattern] }
set south {}
foreach pattern $south_pins { lappend south {*}[get_ports $pattern] }
set_io_pin_constraint -pin_names $north -region top:$spine_left-$spine_right
set_io_pin_constraint -pin_names $south -region bottom:$spine_left-$spine_right

# The M5 strap pairs run to the north and south edges, with via stacks to
# M8 on them, so pins keep clear of the pairs. The pairs lie as pdn.tcl
# puts them.
set pair_width [expr {$m5_spacing + 2 * $m5_width}]
set pair_keepout {}
for {set x [expr {$m5_offset - $m5_width / 2}]} {$x < $die_width} {set x [expr {$x + $m5_pitch}]} {
    set x0 [expr {max(0, $x - $pin_strap_clearance)}]
    set x1 [expr {min($die_width, $x + $pair_width + $pin_strap_clearance)}]
    lappend pair_keepout -exclude top:$x0-$x1 -exclude bottom:$x0-$x1
}
# A drop-in for a released top (FLOW_PIN_DEF, a DEF of it) takes its pins
# as they are.
if {[info exists ::env(FLOW_PIN_DEF)] && $::env(FLOW_PIN_DEF) ne ""} {
    source flow/common/pins_from_def.tcl
    place_pins_from_def $::env(FLOW_PIN_DEF)
} else {
    place_pins -hor_layers M4 -ver_layers $pin_layers \
        -exclude left:* -exclude right:* \
        -exclude top:0-$spine_left -exclude top:$spine_right-$die_width \
        -exclude bottom:0-$spine_left -exclude bottom:$spine_right-$die_width \
        {*}$pair_keepout
}

set_routing_layers -signal $routing_layers

save_stage $::env(FLOW_OUT) trf_top
