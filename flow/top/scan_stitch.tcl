# ===========================================================================
# scan_stitch.tcl : top chains spliced into the tile chains
# ===========================================================================

# Chain 3t + c starts at scan_in[3t + c], which feeds scan_in[c] of tile t
# as in the RTL, and runs from that tile's scan_out[c] through its share of
# the top's clk flops to scan_out[3t + c]. The tile's scan inputs so stay on
# the ports, where equivalence compares them at the macro's pins; fed from
# top flops, all 48 differed from the RTL. The axil_clk flops have chain 48
# to themselves.
proc stitch_top_chains {tiles_per_column chains_per_tile} {
    set block [ord::get_db_block]
    set center [[$block getDieArea] xCenter]

    # Scan flops by clock port, the clk ones by side of the die
    set sides {w {} e {}}
    set axil {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
        # Spare flops stay out of the chains, with their scan pins tied
        if {[string match spare_* [$inst getName]]} continue
        set root [scan_clock_root [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        switch -- $root {
            clk {
                dict lappend sides [expr {$x < $center ? "w" : "e"}] [list $inst $y]
            }
            axil_clk { lappend axil $inst }
            default { error "scan_stitch: [$inst getName] is clocked from '$root'" }
        }
    }

    # Each side's flops north to south, cut into one share per tile chain
    dict for {side flops} $sides {
        set flops [lsort -real -decreasing -index 1 $flops]
        set chains [expr {$tiles_per_column * $chains_per_tile}]
        set share [expr {int(ceil(double([llength $flops]) / $chains))}]
        for {set row 0} {$row < $tiles_per_column} {incr row} {
            set tile [$block findInst u_tile_$side$row]
            if {$tile eq "NULL"} { error "scan_stitch: no tile u_tile_$side$row" }
            set tile_number [expr {($side eq "w" ? 0 : $tiles_per_column) + $row}]
            for {set c 0} {$c < $chains_per_tile} {incr c} {
                set first [expr {($row * $chains_per_tile + $c) * $share}]
                set members [lmap item [lrange $flops $first [expr {$first + $share - 1}]] {lindex $item 0}]
                set chain [expr {$chains_per_tile * $tile_number + $c}]
                set order [scan_order $members [expr {max(1, int(sqrt([llength $members] / 8.0)))}]]
                set tile_out [[$tile findITerm "scan_out\[$c\]"] getNet]
                if {$tile_out eq "NULL"} { error "scan_stitch: [$tile getName] scan_out\[$c\] is open" }
                set last [scan_link $tile_out $order]
                scan_drive_port $block "scan_out\[$chain\]" $last
                puts [format "scan_stitch: chain %d, %s chain %d and %d top flops" \
                    $chain [$tile getName] $c [llength $order]]
            }
        }
    }

    set chain [expr {2 * $tiles_per_column * $chains_per_tile}]
    set order [scan_order $axil [expr {max(1, int(sqrt([llength $axil] / 8.0)))}]]
    set last [scan_link [scan_port_net $block "scan_in\[$chain\]"] $order]
    scan_drive_port $block "scan_out\[$chain\]" $last
    puts [format "scan_stitch: chain %d, %d axil_clk flops" $chain [llength $order]]
}

# Each flop's SI from the net before it; returns the last QN net
proc scan_link {previous order} {
    set block [ord::get_db_block]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

# The output port moves to the chain's last net, and its tie goes.
proc scan_drive_port {block name net} {
    set port [$block findBTerm $name]
    set old [$port getNet]
    if {$old eq $net} return
    $port disconnect
    $port connect $net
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
}
