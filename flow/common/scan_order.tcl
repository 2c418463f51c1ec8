# ===========================================================================
# scan_order.tcl : scan chains ordered by clock leaf
# ===========================================================================

# Cells that a scan link may pass through, one input A and one output Y
proc scan_link_cell {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Driver of a net: the input port's name, an output pin, or ""
proc scan_net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Flop or port that feeds an SI pin, through buffers and inverters
proc scan_predecessor {si} {
    set net [$si getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} break
        set driver [scan_net_driver $net]
        if {$driver eq ""} break
        if {[string match scan_in* $driver]} { return $driver }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "QN" && [$inst findITerm SI] ne "NULL"} { return $inst }
        if {![scan_link_cell $inst]} break
        set net [[$inst findITerm A] getNet]
    }
    error "scan_order: no flop or scan_in behind [[$si getInst] getName]/SI"
}

# Cell that drives a flop's clock pin: a leaf buffer or a clock gate
proc scan_clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Chains as lists of flops from scan_in[k], in the order of the links
proc scan_chains {block} {
    array set next {}
    set first {}
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
        set previous [scan_predecessor $si]
        if {[string match scan_in* $previous]} {
            dict set first $previous $inst
        } else {
            set key [$previous getName]
            if {[info exists next($key)]} { error "scan_order: $key feeds two SI pins" }
            set next($key) $inst
        }
    }
    set chains {}
    set count 0
    for {set chain 0} {[dict exists $first "scan_in\[$chain\]"]} {incr chain} {
        set inst [dict get $first "scan_in\[$chain\]"]
        set order {}
        while {1} {
            lappend order $inst
            if {![info exists next([$inst getName])]} break
            set inst $next([$inst getName])
            if {[llength $order] > 100000} { error "scan_order: chain $chain loops" }
        }
        lappend chains $order
        incr count [llength $order]
    }
    if {$count != [dict size $first] + [array size next]} {
        error "scan_order: [expr {[dict size $first] + [array size next] - $count}] scan flops are in no chain"
    }
    return $chains
}

# Sum of the Manhattan lengths of a chain's links (um)
proc scan_link_length {order} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set length 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        lassign [$from getLocation] x0 y0
        lassign [$to getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [expr {double($length) / $dbu}]
}

# Links between two leaves
proc scan_leaf_changes {order} {
    set changes 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        if {[scan_clock_leaf $from] ne [scan_clock_leaf $to]} { incr changes }
    }
    return $changes
}

# Buffers and inverters left with no load, and the nets they drove
proc scan_remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads > 0 || $driver eq ""} return
        set inst [$driver getInst]
        if {![scan_link_cell $inst]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Once the clock tree stands, each chain is ordered again so that the flops
# of one clock leaf follow each other. A link inside a leaf has no skew and
# needs no hold cell, where a link between leaves often does. A chain keeps
# its members, its first and last flop and its ports.
proc order_scan_chains_by_leaf {} {
    set block [ord::get_db_block]
    set chain 0
    foreach order [scan_chains $block] {
        set head [lindex $order 0]
        set tail [lindex $order end]
        set inner [lrange $order 1 end-1]

        # A walk that takes the nearest flop of the current leaf while one is
        # left, else the nearest flop of any other leaf. The tail's leaf is
        # walked last, unless it is also the head's.
        set head_leaf [scan_clock_leaf $head]
        set tail_leaf [scan_clock_leaf $tail]
        set left {}
        set held {}
        foreach inst $inner {
            set item [list $inst [scan_clock_leaf $inst] {*}[$inst getLocation]]
            if {[lindex $item 1] eq $tail_leaf && $tail_leaf ne $head_leaf} {
                lappend held $item
            } else {
                lappend left $item
            }
        }
        set ordered [list $head]
        set leaf $head_leaf
        lassign [$head getLocation] x y
        foreach pool [list $left $held] {
            while {[llength $pool]} {
                set best ""
                set best_cost ""
                set index 0
                foreach item $pool {
                    set cost [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
                    if {[lindex $item 1] ne $leaf} { set cost [expr {$cost + 1e12}] }
                    if {$best_cost eq "" || $cost < $best_cost} {
                        set best $index
                        set best_cost $cost
                    }
                    incr index
                }
                lassign [lindex $pool $best] inst leaf x y
                lappend ordered $inst
                set pool [lreplace $pool $best $best]
            }
        }
        lappend ordered $tail
        if {[llength $ordered] != [llength $order]} { error "scan_order: chain $chain changed length" }

        # Each SI to the QN net of its new predecessor
        set relinked 0
        foreach from [lrange $ordered 0 end-1] to [lrange $ordered 1 end] {
            set target [[$from findITerm QN] getNet]
            set si [$to findITerm SI]
            set old [$si getNet]
            if {$old eq $target} continue
            $si disconnect
            $si connect $target
            scan_remove_unloaded $old
            incr relinked
        }
        puts [format "scan_order: chain %d, %d flops, %d links moved, leaf changes %d to %d, links %.0f to %.0f um" \
                  $chain [llength $order] $relinked [scan_leaf_changes $order] [scan_leaf_changes $ordered] \
                  [scan_link_length $order] [scan_link_length $ordered]]
        incr chain
    }
}
