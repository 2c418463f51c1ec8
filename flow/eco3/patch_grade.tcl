# ===========================================================================
# patch_grade.tcl : ECO 3 patch on the grade's routed top
# ===========================================================================
# Sourced by flow/eco1/eco.tcl in place of a generated patch. Bits 0 and 2
# of the ring's idle count take AND NOT open, so that the opening restarts
# the count from 0, through one new AND2 each on the opening's complement
# (runs/top_eco3.rst, section 4).
# Each object is found by query on the routed database.

proc q_match_one {pattern} {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $glob [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco3: [llength $found] instances match $pattern" }
    return [lindex $found 0]
}

proc q_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Nets that carry a net through buffers alone
proc q_buffered_copies {net} {
    set copies [list $net]
    for {set i 0} {$i < [llength $copies]} {incr i} {
        foreach iterm [[lindex $copies $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend copies [$out getNet] }
            }
        }
    }
    return $copies
}

proc q_nearest_net {nets inst} {
    lassign [inst_centre $inst] x y
    set best ""
    foreach net $nets {
        lassign [inst_centre [q_driver $net]] nx ny
        set d [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $d < [lindex $best 1]} { set best [list $net $d] }
    }
    lindex $best 0
}

# ---------------------------------------------------------------------------
# Derivation
# ---------------------------------------------------------------------------

# The opening as the ring takes it: bit 1 of the last l1a stage's control,
# whose register gives its complement
set open_flop [q_match_one {u_l1a_stage_3.control_out[1]*}]
set open_n_nets [q_buffered_copies [[$open_flop findITerm QN] getNet]]

# Bits 0 and 2 of the count, whose restart value goes from 5 to 0 in the
# opening's cycle, each take AND NOT open at their register's D
foreach bit {0 2} {
    set count [q_match_one "u_ring.idle_count\[$bit\]*"]
    set preload [[$count findITerm D] getNet]
    set open_n [q_nearest_net $open_n_nets $count]
    eco_gate eco3_count$bit AND2x2_ASAP7_75t_L Y eco3_count${bit}_n \
        [list [list A routed [$preload getName]] [list B routed [$open_n getName]]]
    eco_pin [$count getName] D new eco3_count${bit}_n
    puts "eco3: count bit $bit D [$preload getName] ANDed with [$open_n getName]"
}
