# ===========================================================================
# eco.tcl : ECO 2, metal-only, on the routed and filled spare-cell base
# ===========================================================================
# The overflow term joins the fired bits ahead of fire stage 0 through
# spare OAI21 gates, one a bit, and a spare buffer on the term
# (runs/top_eco2.rst, section 3). Every cell, filler and tap of the base
# keeps its master and place; only pins change nets and nets their wires.
# Each object is found by query.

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
    if {[llength $found] != 1} { error "eco2: [llength $found] instances match $pattern" }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco2: net [$net getName] has no driving cell"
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

# The overflow term: last_overflow's next state, overflow and reset, drives
# the register's D through an inverter; its input carries the complement
proc overflow_term {} {
    set flop [match_one {u_union.last_overflow*}]
    set d [[$flop findITerm D] getNet]
    set inv [[driver_of $d] getInst]
    if {![is_inverter $inv]} {
        error "eco2: last_overflow's D is driven by [[$inv getMaster] getName], not an inverter"
    }
    list $flop $d [input_net $inv] [[driver_of [input_net $inv]] getInst]
}

# A net that carries a register's output through buffers alone
proc fed_by {net flop} {
    while 1 {
        set driver [[driver_of $net] getInst]
        if {$driver eq $flop} { return 1 }
        if {![is_buffer $driver]} { return 0 }
        set net [input_net $driver]
    }
}

# Each fired bit: fire stage 0's register, the inverter on its D, the
# complement of bit AND mask at that inverter's input, and the mask's
# complement as the complement's driver takes it
proc fire_bit {k} {
    set flop [match_one "u_fire_stage_0.data_out\[$k\]*"]
    set d [[$flop findITerm D] getNet]
    set inv [[driver_of $d] getInst]
    if {![is_inverter $inv]} {
        error "eco2: fire stage 0 bit $k D is driven by [[$inv getMaster] getName], not an inverter"
    }
    set x [input_net $inv]
    set gate [[driver_of $x] getInst]
    set mask [match_one "u_regs.fire_mask\[$k\]*"]
    set mask_net ""
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[fed_by [$iterm getNet] $mask]} { set mask_net [$iterm getNet]; break }
    }
    if {$mask_net eq ""} { error "eco2: bit $k: no input of [$gate getName] carries fire_mask\[$k\]" }
    dict create flop $flop d $d inv $inv x $x gate $gate mask $mask_net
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

# ---------------------------------------------------------------------------
# Derivation
# ---------------------------------------------------------------------------

lassign [overflow_term] last_flop ovr_net nov_net nov_driver
puts "eco2: overflow term [$ovr_net getName] (last_overflow D), complement [$nov_net getName]\
      from [$nov_driver getName] ([[$nov_driver getMaster] getName])"
set bits {}
for {set k 0} {$k < 8} {incr k} {
    set bit [fire_bit $k]
    lappend bits $bit
    puts [format "eco2: bit %d: D %s from %s, complement %s from %s, mask %s" $k \
        [[dict get $bit d] getName] [[dict get $bit inv] getName] [[dict get $bit x] getName] \
        [[dict get $bit gate] getName] [[dict get $bit mask] getName]]
}

# ID bit 0: 0x54524602 becomes 0x54524603. The response stage's bit 0
# takes OR(old next state, read_source[0]), the ID read's select: a spare
# INV on the old driver's output and a spare NAND2 with the select's QN,
# NAND(NOT old, NOT select) = old OR select, both nearest to the register,
# so that the read data's path stays short. The select's register stands
# 87 um away (run top_eco2_4), so its complement is buffered by the spare
# buffer nearest to it.
set id_select [match_one {u_regs.read_source[0]*}]
set id_select_n [[$id_select findITerm QN] getNet]
set id_flop [match_one {u_rsp_stage_0.data_out[0]*}]
set id_d [[$id_flop findITerm D] getNet]
set id_driver [driver_of $id_d]
puts "eco2: ID bit 0: D [$id_d getName] from [[$id_driver getInst] getName]\
      ([[[$id_driver getInst] getMaster] getName]), select complement [$id_select_n getName]"

proc nearest_free {kind insts} {
    set best ""
    foreach spare [free_spares $kind] {
        set d 0
        foreach inst $insts { incr d [distance $spare $inst] }
        if {$best eq "" || $d < [lindex $best 1]} { set best [list $spare $d] }
    }
    if {$best eq ""} { error "eco2: no free spare $kind" }
    lindex $best 0
}
set id_inv [nearest_free inv [list $id_flop]]
set id_nand [nearest_free nand2 [list $id_flop]]
set id_buffer [nearest_free buf [list $id_select]]

# Each bit needs D = NOT(X AND (term' OR mask')), where X is the complement
# at the old inverter's input: one OAI21 a bit, which keeps the overflow
# term's path to a single gate after its buffer. The free OAI21 nearest to
# the round trip from the complement's driver to the register is taken,
# the nearest pairs first. Four bits a group from the two nearest groups,
# with OR2, NOR2 and INV making the enable, put up to two more gates on
# the term's path and missed setup by 14 ps (run top_eco2_2).
set oais [free_spares oai21]
set pairs {}
for {set k 0} {$k < 8} {incr k} {
    set bit [lindex $bits $k]
    foreach spare $oais {
        lappend pairs [list $k $spare [expr {[distance $spare [dict get $bit gate]] + \
                                             [distance $spare [dict get $bit flop]]}]]
    }
}
set chosen [dict create]
set used {}
foreach pair [lsort -integer -index 2 $pairs] {
    lassign $pair k spare cost
    if {[dict exists $chosen $k] || $spare in $used} continue
    dict set chosen $k $spare
    lappend used $spare
}
if {[dict size $chosen] != 8} { error "eco2: [dict size $chosen] free OAI21 spares for 8 bits" }

# The term's buffer: the free BUFx4 nearest to the complement's driver
set buffer ""
foreach spare [free_spares buf] {
    if {$buffer eq "" || [distance $spare $nov_driver] < [distance $buffer $nov_driver]} { set buffer $spare }
}
if {$buffer eq ""} { error "eco2: no free spare buffer" }

# ---------------------------------------------------------------------------
# Rewiring
# ---------------------------------------------------------------------------

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

# A spare taken and its tie nets lose the hold that kept them from repair
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: [$inst getName] has no pin $pin" }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} { $old setDoNotTouch 0; touch $old; $iterm disconnect }
    if {$net ne ""} { $net setDoNotTouch 0; $iterm connect $net; touch $net }
}

global_route -start_incremental

# The term, buffered by the spare buffer onto a net of its own
set term_net [odb::dbNet_create $block eco2_overflow_n]
rewire $buffer A $nov_net
rewire $buffer Y $term_net

# Each bit in place of its inverter, which stays with its output open and
# its input on the complement, so that no input is left open
set patch [open $out/patch.txt w]
lassign [centre $buffer] sx sy
puts $patch [format "buffer  %-24s %-22s at %7.2f %7.2f  A %s Y %s" [$buffer getName] \
    [[$buffer getMaster] getName] [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] \
    [$nov_net getName] [$term_net getName]]
for {set k 0} {$k < 8} {incr k} {
    set bit [lindex $bits $k]
    set spare [dict get $chosen $k]
    rewire [dict get $bit inv] Y ""
    rewire $spare A1 $term_net
    rewire $spare A2 [dict get $bit mask]
    rewire $spare B [dict get $bit x]
    rewire $spare Y [dict get $bit d]
    lassign [centre $spare] sx sy
    puts $patch [format "bit %d   %-24s %-22s at %7.2f %7.2f  A1 %s A2 %s B %s Y %s, %s Y open" $k \
        [$spare getName] [[$spare getMaster] getName] [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] \
        [$term_net getName] [[dict get $bit mask] getName] [[dict get $bit x] getName] \
        [[dict get $bit d] getName] [[dict get $bit inv] getName]]
}

# The ID bit: the old driver onto a net of its own, inverted, and NANDed
# with the select's complement into the register's D
set id_old [odb::dbNet_create $block eco2_id0_old]
set id_old_n [odb::dbNet_create $block eco2_id0_old_n]
set id_select_b [odb::dbNet_create $block eco2_id0_select_n]
rewire [$id_driver getInst] [[$id_driver getMTerm] getName] $id_old
rewire $id_inv A $id_old
rewire $id_inv Y $id_old_n
rewire $id_buffer A $id_select_n
rewire $id_buffer Y $id_select_b
rewire $id_nand A $id_old_n
rewire $id_nand B $id_select_b
rewire $id_nand Y $id_d
foreach inst [list $id_inv $id_nand $id_buffer] {
    lassign [centre $inst] sx sy
    puts $patch [format "id 0    %-24s %-22s at %7.2f %7.2f  D %s, old %s, select %s" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] \
        [$id_d getName] [[$id_driver getInst] getName] [$id_select_n getName]]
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
    if {![dict exists $after_cells $name]} { puts "eco2: cell $name removed"; incr changed; continue }
    if {[dict get $after_cells $name] ne $entry} { puts "eco2: cell $name changed"; incr changed }
}
dict for {name entry} $after_cells {
    if {![dict exists $base_cells $name]} { puts "eco2: cell $name added"; incr changed }
}
if {$changed > 0} { error "eco2: $changed cells differ from the base" }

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
puts $summary [format "%-24s %s" spares_used [expr {[dict size $chosen] + 4}]]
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
