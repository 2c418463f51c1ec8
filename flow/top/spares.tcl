# ===========================================================================
# spares.tcl : spare-cell groups of the spine, placed and fixed before
# global placement (doc/floorplan.rst, section 5)
# ===========================================================================

# Every object here is named spare_*, so that reports and the scripts of a
# metal-only change find them by query. Requires guide.tcl (the spine's
# geometry) and the settings spare_mix, spare_zones and spare_clocks.

# Instance and net names of group g
proc spare_name {group kind index} {
    format "spare_g%03d_%s%d" $group $kind $index
}

# First free run of sites in a row, at or beside x, for a width (dbu).
# Placed cells (taps, earlier groups) and hard blockages are obstacles.
proc spare_slot {row x width obstacles} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set start [expr {$x0 + int(($x - $x0) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
        foreach sign {1 -1} {
            set left [expr {$start + $sign * $step * $site}]
            set right [expr {$left + $width}]
            if {$left < $x0 || $right > $x1} continue
            set clear 1
            foreach obstacle $obstacles {
                lassign $obstacle a0 b0 a1 b1
                if {$a0 < $right && $a1 > $left && $b0 < [$box yMax] && $b1 > [$box yMin]} {
                    set clear 0
                    break
                }
            }
            if {$clear} { return $left }
        }
    }
    return ""
}

# Heights (um) where two SRAMs of a column meet
proc spare_sram_joints {} {
    global sram_master
    set edges {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set box [$inst getBBox]
        lappend edges [guide_microns [$box yMin]] [guide_microns [$box yMax]]
    }
    set joints {}
    foreach a $edges {
        foreach b $edges {
            if {$a < $b && $b - $a < 1.0} { lappend joints [expr {($a + $b) / 2.0}] }
        }
    }
    lsort -real -unique $joints
}

# An anchor in the strip within spare_joint_clearance of a joint moves
# clear of it: the strip's reserve overflow lies at the joints, and the
# first base routed a loop into a tie net there (doc/floorplan.rst, 5.7).
proc spare_clear_joints {y joints} {
    global spare_joint_clearance
    foreach joint $joints {
        if {abs($y - $joint) < $spare_joint_clearance} {
            return [expr {$y < $joint ? $joint - $spare_joint_clearance : $joint + $spare_joint_clearance}]
        }
    }
    return $y
}

# Anchor points (um) of every group, zone by zone
proc spare_anchors {} {
    global spare_zones
    set geometry [guide_geometry]
    set lanes [dict get $geometry lanes]
    set joints [spare_sram_joints]
    set anchors {}
    foreach zone $spare_zones {
        lassign $zone name lane from to pitch columns clocks
        if {![dict exists $lanes $lane]} { error "spares: no lane $lane for zone $name" }
        lassign [dict get $lanes $lane] x0 y0 x1 y1
        # from and to count from the lane's south edge, "end" is its north edge
        set bottom [expr {$y0 + $from}]
        set top [expr {$to eq "end" ? $y1 : min($y1, $y0 + $to)}]
        set rows [expr {max(1, int(floor(($top - $bottom) / $pitch)))}]
        set step [expr {($top - $bottom) / $rows}]
        set width [expr {($x1 - $x0) / $columns}]
        for {set r 0} {$r < $rows} {incr r} {
            set y [expr {$bottom + ($r + 0.5) * $step}]
            if {$lane eq "strip"} { set y [spare_clear_joints $y $joints] }
            for {set c 0} {$c < $columns} {incr c} {
                set x [expr {$x0 + ($c + 0.5) * $width}]
                lappend anchors [list $name $x $y [lindex $clocks [expr {$c % [llength $clocks]}]]]
            }
        }
    }
    return $anchors
}

proc place_spares {} {
    global spare_mix spare_tie_low spare_tie_high
    set db [ord::get_db]
    set block [ord::get_db_block]

    # Masters of the mix, and the group's width
    set masters {}
    set width 0
    foreach {kind master count} $spare_mix {
        set m [$db findMaster $master]
        if {$m eq "NULL"} { error "spares: no master $master" }
        dict set masters $kind [list $m $count]
        set width [expr {$width + $count * [$m getWidth]}]
    }
    foreach master [list $spare_tie_low $spare_tie_high] {
        if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master" }
    }
    set low [$db findMaster $spare_tie_low]
    set high [$db findMaster $spare_tie_high]
    set width [expr {$width + [$low getWidth] + [$high getWidth]}]

    # Obstacles: placed instances and hard blockages
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Rows by height
    set rows {}
    foreach row [$block getRows] { lappend rows $row }

    set group 0
    set placed 0
    foreach anchor [spare_anchors] {
        lassign $anchor zone ux uy clock
        set x [guide_dbu $ux]
        set y [guide_dbu $uy]
        # The nearest row that holds the group at the anchor, then the next
        set candidates {}
        foreach row $rows {
            set box [$row getBBox]
            if {[$box xMin] > $x || [$box xMax] < $x} continue
            lappend candidates [list $row [expr {abs([$box yCenter] - $y)}]]
        }
        set slot ""
        foreach candidate [lsort -real -index 1 $candidates] {
            set row [lindex $candidate 0]
            set slot [spare_slot $row [expr {$x - $width / 2}] $width $obstacles]
            if {$slot ne ""} break
        }
        if {$slot eq ""} { error "spares: no room for a group at ($ux, $uy) in zone $zone" }
        set box [$row getBBox]
        set orient [$row getOrient]

        # Cells left to right: ties first, then the mix
        set cells [list [list tielo 0 $low] [list tiehi 0 $high]]
        dict for {kind entry} $masters {
            lassign $entry m count
            for {set i 0} {$i < $count} {incr i} { lappend cells [list $kind $i $m] }
        }
        set left $slot
        set made {}
        foreach cell $cells {
            lassign $cell kind index m
            set inst [odb::dbInst_create $block $m [spare_name $group $kind $index]]
            $inst setOrient $orient
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            lappend made [list $kind $inst]
            set left [expr {$left + [$m getWidth]}]
        }
        lappend obstacles [list $slot [$box yMin] $left [$box yMax]]

        # Ties: low for the data, select and scan inputs, high for none
        # but the tie's own net. Each input gets the group's low tie, and
        # the flop's clock goes to its domain's clock net.
        set tie_low [lindex [lsearch -index 0 -inline $made tielo] 1]
        set tie_high [lindex [lsearch -index 0 -inline $made tiehi] 1]
        set low_net [odb::dbNet_create $block [format "spare_g%03d_low" $group]]
        set high_net [odb::dbNet_create $block [format "spare_g%03d_high" $group]]
        [$tie_low findITerm L] connect $low_net
        [$tie_high findITerm H] connect $high_net
        set half 0
        foreach entry $made {
            lassign $entry kind inst
            if {$kind in {tielo tiehi}} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    set port [$block findBTerm $clock]
                    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                        error "spares: no clock net on port $clock"
                    }
                    $iterm connect [$port getNet]
                    continue
                }
                # Halve the tie loads: NAND-type inputs high, the rest low
                if {$kind in $::spare_high_kinds && $pin ne "SE" && $pin ne "SI" && $pin ne "D"} {
                    $iterm connect $high_net
                } else {
                    $iterm connect $low_net
                }
            }
        }
        incr group
        incr placed [llength $made]
    }
    puts [format "spares: %d groups, %d cells, %.3f um wide each" $group $placed [guide_microns $width]]
    spare_hold
}

# Spare cells and their tie nets are kept from repair, sizing and removal.
# Their places are FIXED, so no placer or legalizer moves them.
proc spare_hold {} {
    set insts {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend insts [$inst getName]
            if {[$inst getPlacementStatus] ne "FIRM"} {
                error "spares: [$inst getName] is [$inst getPlacementStatus], not FIRM (FIXED)"
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_* [$net getName]]} { lappend nets [$net getName] }
    }
    if {[llength $insts] > 0} {
        set_dont_touch [get_cells $insts]
        set_dont_touch [get_nets $nets]
    }
    return [llength $insts]
}

# Count of spare cells, checked against the count at placement by each
# later stage
proc spare_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { incr count }
    }
    return $count
}

# Every spare cell with its master, place and status, one a line
proc spare_list {path} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend lines [format "%s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] \
            $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    set out [open $path w]
    puts $out [join [lsort $lines] \n]
    close $out
}

# The spare cells as placed, unchanged at a later stage: same names,
# masters, places and FIXED status
proc spare_check {placed path} {
    spare_list $path
    set fp [open $placed]; set before [read $fp]; close $fp
    set fp [open $path]; set after [read $fp]; close $fp
    if {$before ne $after} {
        error "spares: the spare cells differ from placement ($placed against $path)"
    }
    puts "spares: [llength [split [string trim $after] \n]] spare cells as placed"
}
