# ===========================================================================
# eco.tcl : functional patch on the routed and repaired trf_top
# ===========================================================================

source flow/common/platform.tcl
source $::env(FLOW_HOOKS)
source flow/common/report.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $::env(FLOW_IN)
set_flow_wires
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

# Names of the cells and nets that the patch adds begin with its prefix
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]

# Every start cell keeps its place, and the wires of untouched nets stay
remove_fillers
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -start_incremental

# ---------------------------------------------------------------------------
# Netlist edits
# ---------------------------------------------------------------------------

set eco_nets     [dict create]
set eco_added    {}
set eco_removed  {}
set eco_touched  {}
set eco_drivers  {}
set eco_replaced [dict create]
set eco_fresh    [dict create]

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [odb_name $name]] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [odb_name $name]] }
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc source_net {kind name} {
    switch -- $kind {
        routed  { return [find_net $name] }
        new     -
        register {
            if {![dict exists $::eco_nets $name]} { error "eco: no new net $name" }
            return [dict get $::eco_nets $name]
        }
    }
    error "eco: unknown source kind $kind"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc new_instance {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $::block $cell [odb_name $name]]
    if {$inst eq "NULL"} { error "eco: instance $name exists" }
    lappend ::eco_added $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block [odb_name $name]]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    $net setSigType SIGNAL
    dict set ::eco_nets $name $net
    dict set ::eco_fresh $net 1
    return $net
}

proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::eco_touched $net] < 0} { lappend ::eco_touched $net }
}

# A new register is the scan twin of its synthesized flop. It takes the
# clock and scan enable of a register of the same clock in its module; its
# scan input is stitched after placement.
proc eco_register {name cell reference outputs} {
    global scan_flop_pattern scan_flop_master
    if {![regexp $scan_flop_pattern $cell -> drive]} { error "eco: $cell has no scan twin" }
    set inst [new_instance [format $scan_flop_master $drive] $name]
    set twin [find_inst $reference]
    foreach pin {CLK SE} {
        set net [[$twin findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    foreach pin $outputs {
        set net [new_net "${::prefix}_[regsub -all {[^A-Za-z0-9]+} $name _]$pin"]
        dict set ::eco_nets $name/$pin $net
        [$inst findITerm $pin] connect $net
    }
}

proc eco_gate {name cell output_pin output inputs} {
    set inst [new_instance $cell $name]
    [$inst findITerm $output_pin] connect [new_net $output]
    foreach input $inputs {
        lassign $input pin kind source
        set net [source_net $kind $source]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# A changed input or a new register's input takes its new net
proc eco_pin {name pin kind source} {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend ::eco_drivers [driver_of $old]
    }
    set net [source_net $kind $source]
    $iterm connect $net
    touch $net
}

# A spliced net keeps its wires and loads, and gets the new driver
proc eco_splice {name kind source} {
    set net [find_net $name]
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "eco: $name has no driver" }
    dict set ::eco_replaced [$net getName] [inst_centre [$driver getInst]]
    $driver disconnect
    lappend ::eco_drivers $driver
    set from [source_net $kind $source]
    if {[dict exists $::eco_fresh $from]} {
        foreach iterm [$from getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        dict unset ::eco_fresh $from
        odb::dbNet_destroy $from
        dict set ::eco_nets $source $net
    } else {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $from
        }
        touch $from
    }
    touch $net
}

source $::env(ECO_PATCH)

# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------

# Gates whose outputs drive nothing any more are removed, back through
# their cones. Registers and macros are never swept.
proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

set work {}
foreach iterm $eco_drivers {
    if {$iterm ne "NULL"} { lappend work [$iterm getInst] }
}
while {[llength $work]} {
    set inst [lindex $work 0]
    set work [lrange $work 1 end]
    if {[lsearch -exact $eco_removed [$inst getName]] >= 0} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [loads_of $net] > 0} { set live 1 }
        } elseif {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend inputs $net
        }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { touch $net }
    }
    lappend eco_removed [$inst getName]
    puts "eco: swept [$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
    foreach net $inputs {
        touch $net
        if {[loads_of $net] == 0} {
            set driver [driver_of $net]
            if {$driver ne "NULL"} { lappend work [$driver getInst] }
        }
    }
}

# Nets left with no pin at all go too
set kept {}
foreach net $eco_touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        puts "eco: net [$net getName] removed"
        odb::dbNet_destroy $net
    } else {
        lappend kept $net
    }
}
set eco_touched $kept

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------


# A gate that replaces a driver takes its place. Other gates go beside the
# drivers of their inputs, and a new register beside the driver of its
# data input. Only the new cells are legalised.
proc driver_places {inst pins} {
    set places {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength $pins] && [[$iterm getMTerm] getName] ni $pins} continue
        set net [$iterm getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set other [$driver getInst]
        if {[$other getPlacementStatus] in {NONE UNPLACED}} continue
        lappend places [inst_centre $other]
    }
    return $places
}

proc mean_place {places} {
    set x 0.0
    set y 0.0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    list [expr {int($x / [llength $places])}] [expr {int($y / [llength $places])}]
}

foreach pass {1 2 3} {
    foreach inst $eco_added {
        set place ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $eco_replaced [$net getName]]} {
                set place [dict get $eco_replaced [$net getName]]
            }
        }
        if {$place eq ""} {
            set pins {}
            if {[[$inst getMaster] isSequential]} { set pins {D} }
            set places [driver_places $inst $pins]
            if {![llength $places]} continue
            set place [mean_place $places]
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
}
foreach inst $eco_added {
    if {[$inst getPlacementStatus] ne "PLACED"} { error "eco: no place for [$inst getName]" }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set wanted [dict create]
foreach inst $eco_added {
    dict set wanted $inst [inst_centre $inst]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $eco_added {
    lassign [dict get $wanted $inst] x y
    lassign [inst_centre $inst] nx ny
    puts [format "eco: placed %s (%s) at %.2f %.2f, %.2f um from its target" [$inst getName] \
        [[$inst getMaster] getName] [expr {$nx / 1000.0}] [expr {$ny / 1000.0}] \
        [expr {(abs($nx - $x) + abs($ny - $y)) / 1000.0}]]
}
global_connect

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The new registers join the chain at the link between two registers of
# their module and clock nearest to them, in the order that is shortest
# from that link's first register.
set scan_new {}
foreach inst $eco_added {
    if {[[$inst getMaster] isSequential]} { lappend scan_new $inst }
}
# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin {A CLK} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

if {[llength $scan_new]} {
    set module [lindex [split [[lindex $scan_new 0] getName] .] 0]
    set centre [mean_place [lmap inst $scan_new { inst_centre $inst }]]
    set reference_clock [clock_root [[lindex $scan_new 0] findITerm CLK]]
    if {$reference_clock eq ""} { error "eco: no clock port behind the new registers" }
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {[lsearch -exact $scan_new $inst] >= 0} continue
        if {![string match "$module.*" [$inst getName]]} continue
        set si [$inst findITerm SI]
        if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
        set driver [driver_of [$si getNet]]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} continue
        set previous [$driver getInst]
        if {![string match "$module.*" [$previous getName]]} continue
        lassign [inst_centre $inst] x y
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance && [clock_root [$inst findITerm CLK]] eq $reference_clock
                && [clock_root [$previous findITerm CLK]] eq $reference_clock} {
            set best_distance $distance
            set best $inst
        }
    }
    if {$best eq ""} { error "eco: no chain link in $module on the new registers' clock" }
    set link_net [[$best findITerm SI] getNet]
    set previous [[driver_of $link_net] getInst]
    set order {}
    set left $scan_new
    set here [inst_centre $previous]
    while {[llength $left]} {
        set nearest ""
        set nearest_distance 1e18
        foreach inst $left {
            lassign [inst_centre $inst] x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest $inst
            }
        }
        lappend order $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
        set here [inst_centre $nearest]
    }
    set from $link_net
    foreach inst $order {
        [$inst findITerm SI] connect $from
        touch $from
        set from [[$inst findITerm QN] getNet]
    }
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect $from
    touch $from
    puts "eco: scan link [$previous getName] -> [join [lmap inst $order { $inst getName }] { -> }] -> [$best getName]"
}

# ---------------------------------------------------------------------------
# Buffering of the patch's nets
# ---------------------------------------------------------------------------

# The mask registers drive nets of about 250 um, from the register block to
# the fire stage and the read-back. The nets that new cells drive are
# buffered and their drivers sized on estimated wires, with every other
# cell and net held.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_DONT_USE)
estimate_parasitics -placement

set patch_cells [dict create]
set patch_driven [dict create]
foreach inst $eco_added {
    dict set patch_cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set patch_driven [[$iterm getNet] getName] 1 }
    }
}
set before_buffering [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set before_buffering [$inst getName] 1
    if {![dict exists $patch_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $patch_driven [$net getName]]} { $net setDoNotTouch 1 }
}

repair_design -max_wire_length $max_wire_length

set buffer_count 0
foreach inst [$block getInsts] {
    if {[dict exists $before_buffering [$inst getName]]} continue
    incr buffer_count
    puts "eco: buffering added [$inst getName] ([[$inst getMaster] getName])"
    $inst rename "${prefix}_buffer$buffer_count"
    lappend eco_added $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
global_connect

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Every net of a new cell and every net whose pins changed is routed again
foreach inst $eco_added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
    }
}
set rerouted {}
foreach net $eco_touched {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Timing repair on the patch
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_DONT_USE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
time_outputs_at_reference $out
raise_hold_uncertainty $out axil_clk clk $crossing_hold_allowance

proc report_patch {file} {
    set report [open $file w]
    foreach inst $::eco_added {
        with_output_to_variable text [list report_checks -through [get_cells [$inst getName]] \
            -path_delay min_max -format end -digits 1]
        puts $report $text
    }
    close $report
}
report_patch $out/patch_before_repair.rpt

# Every start cell and untouched net is held, so that repair acts on the
# patch alone
set patch_nets [dict create]
foreach net $eco_touched {
    dict set patch_nets [$net getName] 1
}
set patch_cells [dict create]
foreach inst $eco_added {
    dict set patch_cells [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $patch_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]]} { $net setDoNotTouch 1 }
}

# Start cells are also locked, since repair legalises its new cells
set before_repair [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
    if {![dict exists $patch_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set eco_hold_margin [expr {$eco_hold_margin + $eco_hold_allowance}]
unset_dont_use $hold_cells
repair_routed_layout $::env(PLATFORM_DIR)/rcx_patterns.rules $eco_setup_margin $eco_hold_margin $eco_rounds
set_dont_use $hold_cells

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Repair cells take the patch's prefix
set repair_count 0
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {![dict exists $before_repair [$inst getName]]} {
        incr repair_count
        puts "eco: repair added [$inst getName] ([[$inst getMaster] getName])"
        $inst rename "${prefix}_repair$repair_count"
        lappend eco_added $inst
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
report_patch $out/patch_after_repair.rpt

# ---------------------------------------------------------------------------
# Fill, checks and records
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $out/check_drc.rpt
set wiring_faults [count_wiring_faults]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

save_stage $out trf_top
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $out/trf_top.v

# The patch's cells and nets, with the routed length of each rerouted net
set record [open $out/patch.txt w]
foreach inst $eco_added {
    if {[$block findInst [$inst getName]] eq "NULL"} continue
    lassign [inst_centre $inst] x y
    puts $record [format "added    %-48s %-24s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach name $eco_removed {
    puts $record [format "removed  %s" $name]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name [lsort -unique $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set length 0.0
    if {[$net getWire] ne "NULL"} { set length [expr {double([[$net getWire] getLength]) / $dbu}] }
    puts $record [format "rerouted %-48s %8.1f" $name $length]
}
close $record

set summary [open $out/route.txt w]
puts $summary [format "%-24s %s" unrouted_nets $unrouted]
puts $summary [format "%-24s %s" wiring_faults $wiring_faults]
puts $summary [format "%-24s %s" cells_added [llength $eco_added]]
puts $summary [format "%-24s %s" cells_removed [llength $eco_removed]]
puts $summary [format "%-24s %s" nets_rerouted [llength [lsort -unique $rerouted]]]
close $summary

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage $out
