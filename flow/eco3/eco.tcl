# ===========================================================================
# eco.tcl : ECO 3, metal-only, on the routed ECO 2 top
# ===========================================================================
# Bits 0 and 2 of the ring's idle count take the crossing opening's
# complement, so that the opening restarts the count from 0, through a
# spare INV and NOR2 on each (runs/top_eco3.rst, section 3). Every cell, filler and tap keeps its
# master and place; only pins change nets and nets their wires. Each
# object is found by query.

source flow/common/platform.tcl
source $::env(FLOW_HOOKS)
source flow/common/report.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
read_db $::env(FLOW_IN)
set_flow_wires
set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cells of the base, to show at the end that none changed
proc cell_table {} {
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set table [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $table
}
set base_cells [cell_table]


# ---------------------------------------------------------------------------
# Objects by query
# ---------------------------------------------------------------------------

# Brackets in a pattern stand for themselves
proc match_one {pattern} {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $glob [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco3: [llength $found] instances match $pattern" }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco3: net [$net getName] has no driving cell"
}

proc is_inverter {inst} { string match INV* [[$inst getMaster] getName] }
proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Spare cells of a kind whose inputs are all still tied
proc free_spares {kind} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "spare_g*_${kind}*" [$inst getName]]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_g* [$net getName]]} { set free 0 }
        }
        if {$free} { lappend found $inst }
    }
    return $found
}

# Nets that carry a net through buffers alone, and those that carry its
# complement through one inverter after them
proc buffered_copies {net} {
    set copies [list $net]
    set complements {}
    for {set i 0} {$i < [llength $copies]} {incr i} {
        foreach iterm [[lindex $copies $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                if {[is_buffer $inst] || [string match HB* [[$inst getMaster] getName]]} {
                    lappend copies [$out getNet]
                }
                if {[is_inverter $inst]} { lappend complements [$out getNet] }
            }
        }
    }
    list $copies $complements
}

# ---------------------------------------------------------------------------
# Derivation
# ---------------------------------------------------------------------------

# The opening as the ring takes it: bit 1 of the last l1a stage's control,
# whose register gives its complement. The true opening is an inverter's
# output after that register's buffers.
set open_flop [match_one {u_l1a_stage_3.control_out[1]*}]
lassign [buffered_copies [[$open_flop findITerm QN] getNet]] open_n_nets open_nets
if {[llength $open_nets] == 0} { error "eco3: no inverted copy of [$open_flop getName]" }

# Bits 0 and 2 of the count, whose restart value goes from 5 to 0 in the
# opening's cycle
set targets_in {}
foreach bit {0 2} {
    set count [match_one "u_ring.idle_count\[$bit\]*"]
    lappend targets_in count$bit [[$count findITerm D] getNet]
}

# Each target T becomes T AND NOT open, as NOR(NOT T, open): a spare INV on
# the old driver's output and a spare NOR2 with the true opening onto T's
# net, which keeps its loads. Both spares come from the free group nearest
# to the old driver.
proc group_of {inst} { lindex [split [$inst getName] _] 1 }

proc nearest_pair {driver} {
    set best ""
    foreach inv [free_spares inv] {
        foreach nor [free_spares nor2] {
            if {[group_of $inv] ne [group_of $nor]} continue
            if {$inv in $::used || $nor in $::used} continue
            set d [expr {[distance $inv $driver] + [distance $nor $driver]}]
            if {$best eq "" || $d < [lindex $best 2]} { set best [list $inv $nor $d] }
        }
    }
    if {$best eq ""} { error "eco3: no free group with an INV and a NOR2 for [$driver getName]" }
    lappend ::used [lindex $best 0] [lindex $best 1]
    lrange $best 0 1
}

proc nearest_net {nets inst} {
    set best ""
    foreach net $nets {
        set d [distance [[driver_of $net] getInst] $inst]
        if {$best eq "" || $d < [lindex $best 1]} { set best [list $net $d] }
    }
    lindex $best 0
}

set used {}
set targets {}
foreach {label net} $targets_in {
    set driver [driver_of $net]
    lassign [nearest_pair [$driver getInst]] inv nor
    set open [nearest_net $open_nets $nor]
    lappend targets [dict create label $label net $net driver $driver inv $inv nor $nor open $open]
    puts [format "eco3: %s %s from %s (%s), spares %s %s, opening %s" $label [$net getName] \
        [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [$inv getName] [$nor getName] \
        [$open getName]]
}

# ---------------------------------------------------------------------------
# Rewiring
# ---------------------------------------------------------------------------

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

# A spare taken and its tie nets lose the hold that kept them from repair
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco3: [$inst getName] has no pin $pin" }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} { $old setDoNotTouch 0; touch $old; $iterm disconnect }
    if {$net ne ""} { $net setDoNotTouch 0; $iterm connect $net; touch $net }
}

global_route -start_incremental

set patch [open $out/patch.txt w]
foreach target $targets {
    dict with target {
        set old [odb::dbNet_create $block eco3_${label}_old]
        set old_n [odb::dbNet_create $block eco3_${label}_old_n]
        rewire [$driver getInst] [[$driver getMTerm] getName] $old
        rewire $inv A $old
        rewire $inv Y $old_n
        rewire $nor A $old_n
        rewire $nor B $open
        rewire $nor Y $net
        foreach spare [list $inv $nor] {
            lassign [centre $spare] sx sy
            puts $patch [format "%-8s %-24s %-22s at %7.2f %7.2f  net %s, old driver %s, opening %s" $label \
                [$spare getName] [[$spare getMaster] getName] [expr {double($sx) / $dbu}] \
                [expr {double($sy) / $dbu}] [$net getName] [[$driver getInst] getName] [$open getName]]
        }
    }
}
close $patch

# ---------------------------------------------------------------------------
# Routing of the changed nets alone
# ---------------------------------------------------------------------------

set rerouted {}
dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Checks and records
# ---------------------------------------------------------------------------

# No cell added, removed, moved, resized or turned
set after_cells [cell_table]
set changed 0
dict for {name entry} $base_cells {
    if {![dict exists $after_cells $name]} { puts "eco3: cell $name removed"; incr changed; continue }
    if {[dict get $after_cells $name] ne $entry} { puts "eco3: cell $name changed"; incr changed }
}
dict for {name entry} $after_cells {
    if {![dict exists $base_cells $name]} { puts "eco3: cell $name added"; incr changed }
}
if {$changed > 0} { error "eco3: $changed cells differ from the base" }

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

set record [open $out/nets.txt w]
foreach name [lsort -unique $rerouted] {
    set net [$block findNet $name]
    set length 0.0
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        set length [expr {double([[$net getWire] getLength]) / $dbu}]
    }
    puts $record [format "rerouted %-48s %8.1f" $name $length]
}
close $record

set summary [open $out/route.txt w]
puts $summary [format "%-24s %s" unrouted_nets $unrouted]
puts $summary [format "%-24s %s" wiring_faults $wiring_faults]
puts $summary [format "%-24s %s" cells_changed $changed]
puts $summary [format "%-24s %s" nets_rerouted [llength [lsort -unique $rerouted]]]
puts $summary [format "%-24s %s" spares_used [llength $used]]
close $summary

# Routed timing of the changed layout at SS and FF, on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_stage $out
