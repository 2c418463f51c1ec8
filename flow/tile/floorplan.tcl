# ===========================================================================
# floorplan.tcl : trf_tile core, pins, taps, grid, scan flops
# ===========================================================================

source flow/common/platform.tcl
source flow/common/scan_swap.tcl
source flow/tile/settings.tcl

read_verilog $::env(FLOW_NETLIST)
link_design trf_tile

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------
# The cell area counts every flop as its scan twin, since the swap below
# comes after the core is fixed.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set site  [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $scan_flop_pattern [$master getName] -> drive]} {
        set master [$db findMaster [format $scan_flop_master $drive]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Width in sites, height in pairs of rows so that both rails close the core.
# A core_size setting ({width height} in um) fixes the core instead, as a
# drop-in for a released tile needs.
set core_area   [expr {$cell_area / $utilization}]
set core_width  [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect / (2 * $row_height)) * 2 * $row_height}]
if {[info exists core_size]} {
    lassign $core_size core_width core_height
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
          $cell_area $core_width $core_height \
          [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name tile -pins $supply_layer
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# ---------------------------------------------------------------------------
# Pins: all on the spine-facing edge, one band per interface
# ---------------------------------------------------------------------------
# Bands run north to south in this order, each as tall as its share of the
# pins. The clock sits between the inputs and the results.
set interfaces {
    broadcast  {bc_*}
    config     {cfg_*}
    control    {clk rst_n tile_id*}
    results    {ret_*}
    scan       {scan_*}
}
set pin_count 0
foreach {name patterns} $interfaces {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    dict set groups $name $names
    incr pin_count [llength $names]
}
set top    [expr {$core_margin + $core_height}]
set span   $core_height
foreach {name patterns} $interfaces {
    set names  [dict get $groups $name]
    set bottom [expr {$top - $span * [llength $names] / $pin_count}]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $pin_edge $bottom $top]
    set_io_pin_constraint -pin_names $names -group -order
    set top $bottom
}
# A drop-in for a released tile (FLOW_PIN_DEF, a DEF of it) takes its pins
# as they are.
if {[info exists ::env(FLOW_PIN_DEF)] && $::env(FLOW_PIN_DEF) ne ""} {
    source flow/common/pins_from_def.tcl
    place_pins_from_def $::env(FLOW_PIN_DEF)
} else {
    place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 0.192
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
swap_scan_flops $scan_flop_pattern $scan_flop_master
global_connect

# Constraints on the scan netlist, as the later stages read them
read_sdc $::env(FLOW_SDC)

save_stage $::env(FLOW_OUT) trf_tile
report_design_area
