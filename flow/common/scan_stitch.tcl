# ===========================================================================
# scan_stitch.tcl : scan chains by location, one clock each
# ===========================================================================

# Clock port that a clock pin is fed from, through buffers, inverters and
# clock gates
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Order of a group of flops: bands across the height, each walked in rows
# that turn at the ends (serpentine)
proc scan_order {flops rows} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set per_row [expr {int(ceil(double([llength $placed]) / $rows))}]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
        set slice [lrange $placed [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
        if {$row % 2} {
            set slice [lsort -integer -decreasing -index 1 $slice]
        } else {
            set slice [lsort -integer -index 1 $slice]
        }
        foreach item $slice { lappend order [lindex $item 0] }
    }
    return $order
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# domains: a list of clock port and chain count pairs, in the order of the
# scan ports (chain k uses scan_in[k] and scan_out[k]).
proc stitch_scan_chains {domains} {
    set block [ord::get_db_block]

    # Scan flops by clock port
    array set members {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
        set root [scan_clock_root [$inst findITerm CLK]]
        lappend members($root) $inst
    }
    foreach root [array names members] {
        if {[lsearch -exact [dict keys $domains] $root] < 0} {
            error "scan_stitch: [llength $members($root)] flops on clock '$root', which has no chains"
        }
    }

    set chain 0
    dict for {root count} $domains {
        set flops $members($root)
        set bands [scan_order $flops $count]
        set length [expr {int(ceil(double([llength $bands]) / $count))}]
        for {set k 0} {$k < $count} {incr k} {
            set members_k [lrange $bands [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
            set rows [expr {max(1, int(sqrt([llength $members_k] / 8.0)))}]
            set order [scan_order $members_k $rows]

            # scan_in, then each QN into the next SI
            set previous [scan_port_net $block "scan_in\[$chain\]"]
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                    [$inst findITerm QN] connect $previous
                }
            }

            # Last QN to scan_out, in place of its tie
            set out [$block findBTerm "scan_out\[$chain\]"]
            set old [$out getNet]
            $out disconnect
            $out connect $previous
            if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
                set readers 0
                foreach iterm [$old getITerms] {
                    if {![$iterm isOutputSignal]} { incr readers }
                }
                if {$readers == 0} {
                    foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
                    odb::dbNet_destroy $old
                }
            }
            puts [format "scan_stitch: chain %d on %s, %d flops" $chain $root [llength $order]]
            incr chain
        }
    }
}
