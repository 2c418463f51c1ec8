# ===========================================================================
# eco.tcl : trf_top timing repair on the routed layout
# ===========================================================================

source flow/common/platform.tcl
source $::env(FLOW_HOOKS)
source flow/common/report.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $::env(FLOW_IN)
set_flow_wires

# The constraints are read after extraction, since the port budgets count
# from the clock arrival that the routed wires give. Read before it, they
# set the output ports 28 ps easier than routed timing does.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/routed.spef
read_spef $::env(FLOW_OUT)/routed.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_DONT_USE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ---------------------------------------------------------------------------
# Tile clock pins against their port stages
# ---------------------------------------------------------------------------

# The spine registers on a tile's ports must be clocked within 5% of the
# period of the tile's own registers, taken as the tile pin's arrival plus
# the view's insertion, midway between early and late at SS. Where a tile
# comes within the guard of that, the leaf buffer on its clock pin is
# resized to the clock buffer that centres its tiles best. This is done on
# the routed wires, because before the tree and at global route the same
# window read 40 and 21 ps away from its routed value.
set tile_window_limit [expr {0.05 * [get_property [get_clocks clk] period]}]
set tile_window_guard 5
set block [ord::get_db_block]

proc clock_midpoint {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "eco: no rising clk arrival at SS at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc tile_window {tiles} {
    global tile_registers tile_clock_insertion
    set early 1e9
    set late -1e9
    foreach tile $tiles {
        set base [expr {[clock_midpoint [get_pins $tile/clk]] + $tile_clock_insertion}]
        foreach pin [dict get $tile_registers $tile] {
            set offset [expr {[clock_midpoint $pin] - $base}]
            set early [expr {min($early, $offset)}]
            set late [expr {max($late, $offset)}]
        }
    }
    list $early $late
}

set clk_registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks clk]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![[[$block findInst $name] getMaster] isBlock]} { dict set clk_registers $name $pin }
}
set tile_registers [dict create]
set tile_drivers [dict create]
foreach tile [lmap cell [get_cells -filter "ref_name == trf_tile" *] { get_full_name $cell }] {
    set inputs [get_pins -filter "direction == input && name != clk" $tile/*]
    set outputs [get_pins -filter "direction == output" $tile/*]
    set registers {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clk_registers $name]} { lappend registers [dict get $clk_registers $name] }
    }
    dict set tile_registers $tile [lsort -unique $registers]
    set driver [[[[$block findInst $tile] findITerm clk] getNet] getFirstOutput]
    dict lappend tile_drivers [[$driver getInst] getName] $tile
}

set tile_clock_resized {}
dict for {driver tiles} $tile_drivers {
    set master [get_property [get_cells $driver] ref_name]
    if {$master ni $clock_buffers} continue
    lassign [tile_window $tiles] early late
    set worst [expr {max($late, -$early)}]
    puts [format "eco: %s (%s) clocks %s, window %+.1f to %+.1f ps" $driver $master $tiles $early $late]
    if {$worst <= $tile_window_limit - $tile_window_guard} continue
    set best $master
    foreach candidate $clock_buffers {
        replace_cell [get_cells $driver] [get_lib_cells */$candidate]
        lassign [tile_window $tiles] early late
        puts [format "eco:   as %s, window %+.1f to %+.1f ps" $candidate $early $late]
        if {max($late, -$early) < $worst} {
            set worst [expr {max($late, -$early)}]
            set best $candidate
        }
    }
    replace_cell [get_cells $driver] [get_lib_cells */$master]
    if {$best ne $master} { lappend tile_clock_resized $driver $best }
}

# The resized buffers' nets are routed again in an incremental route.
if {[llength $tile_clock_resized]} {
    remove_fillers
    set_routing_layers -signal $routing_layers -clock $clock_layers
    set_global_routing_layer_adjustment $routing_layers $layer_adjustment
    global_route -start_incremental
    foreach {driver master} $tile_clock_resized {
        replace_cell [get_cells $driver] [get_lib_cells */$master]
        puts "eco: $driver resized to $master"
    }
    detailed_placement
    foreach {driver master} $tile_clock_resized {
        foreach iterm [[$block findInst $driver] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_OUT)/tile_clock_drc.rpt -verbose 1
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(FLOW_OUT)/routed.spef
    read_spef $::env(FLOW_OUT)/routed.spef
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    dict for {driver tiles} $tile_drivers {
        if {$driver ni $tile_clock_resized} continue
        lassign [tile_window $tiles] early late
        puts [format "eco: %s routed, window %+.1f to %+.1f ps" $driver $early $late]
    }
}

# Outputs and the axil_clk to clk crossing as sign-off reads them. With SS
# and FF in one session, the outputs take the SS latency for setup and the
# FF one for hold, so their setup at FF and hold at SS read easier here.
time_outputs_at_reference $::env(FLOW_OUT)
raise_hold_uncertainty $::env(FLOW_OUT) axil_clk clk $crossing_hold_allowance

# A grade may give the repair more setup uncertainty on the paths from clk
# into axil_clk, which share no clock path with their capture clock, where
# sign-off reads them worse than the flow (settings of the grade).
if {[info exists crossing_setup_allowance] && $crossing_setup_allowance > 0} {
    raise_setup_uncertainty $::env(FLOW_OUT) clk axil_clk $crossing_setup_allowance
}

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------

# Each round repairs on extracted wires, routes the changed nets again and
# extracts them; a round that loses slack is taken back.
set eco_hold_margin [expr {$eco_hold_margin + $eco_hold_allowance}]

remove_fillers
unset_dont_use $hold_cells
repair_routed_layout $::env(PLATFORM_DIR)/rcx_patterns.rules $eco_setup_margin $eco_hold_margin $eco_rounds
set_dont_use $hold_cells

# ---------------------------------------------------------------------------
# Fill and checks
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(FLOW_OUT)/check_drc.rpt
set wiring_faults [count_wiring_faults]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

# A net that keeps the name of a port it no longer reaches, as the scan
# stitch leaves behind the ports that it moves, is renamed: written out, it
# would drive that port beside the port's own net.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "[string map {[ _ ] {}} $name]_link"
        puts "eco: net $name renamed, since port $name lies on [[$bterm getNet] getName]"
    }
}

# The spare cells as placed (spare base)
if {[info exists spare_zones]} {
    source flow/top/spares.tcl
    spare_check [file join [file dirname $::env(FLOW_IN)] .. place spares.txt] $::env(FLOW_OUT)/spares.txt
}

save_stage $::env(FLOW_OUT) trf_top
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $::env(FLOW_OUT)/trf_top.v
set summary [open $::env(FLOW_OUT)/route.txt w]
puts $summary [format "%-24s %s" unrouted_nets $unrouted]
puts $summary [format "%-24s %s" wiring_faults $wiring_faults]
close $summary

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage $::env(FLOW_OUT)
