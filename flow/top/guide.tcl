# ===========================================================================
# guide.tcl : placement regions along the spine, from the data flow
# ===========================================================================

# Every register group gets a region at the site that its data flow gives
# it: spine stages beside the tile rows they serve or between their source
# and destination, units in their bands. A group holds its flops, clock
# gates and the logic cone that feeds only them. Regions are sized from
# their cells and hold during global placement, which leaves the rest of
# the spine to the free cells.

proc guide_microns {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
proc guide_dbu {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# ---------------------------------------------------------------------------
# Spine geometry
# ---------------------------------------------------------------------------

# Lanes are the stretches of rows in the spine: the south band, the strip
# between the SRAM columns and the north band, each with its x range and
# its y range (um).
proc guide_geometry {} {
    global sram_master tile_rows
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set center [$die xCenter]

    set sram_bottom 1e12
    set sram_top -1e12
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set box [$inst getBBox]
        set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
        set sram_top [expr {max($sram_top, [$box yMax])}]
    }

    # Each lane spans the rows of its widest extent. Shorter rows at its
    # ends, in the notches beside the SRAM block, stay outside every region.
    set segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $center || [$box xMax] < $center} continue
        set y [$box yMin]
        if {$y < $sram_bottom} {
            set lane south
        } elseif {$y < $sram_top} {
            set lane strip
        } else {
            set lane north
        }
        dict lappend segments $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set lanes [dict create]
    dict for {lane list} $segments {
        set widest 0
        foreach segment $list {
            lassign $segment x0 y0 x1 y1
            set widest [expr {max($widest, $x1 - $x0)}]
        }
        set extent {}
        foreach segment $list {
            lassign $segment x0 y0 x1 y1
            if {$x1 - $x0 < $widest} continue
            if {$extent eq ""} {
                set extent $segment
            } else {
                lassign $extent a0 b0 a1 b1
                set extent [list $a0 [expr {min($b0, $y0)}] $a1 [expr {max($b1, $y1)}]]
            }
        }
        dict set lanes $lane $extent
    }

    set tap [[ord::get_db] findMaster $::tap_master]
    set endcap [$tap getWidth]
    dict for {lane box} $lanes {
        lassign $box x0 y0 x1 y1
        dict set lanes $lane [list [guide_microns [expr {$x0 + $endcap}]] [guide_microns $y0] \
                                   [guide_microns [expr {$x1 - $endcap}]] [guide_microns $y1]]
    }

    # Centre of each tile row (um)
    set rows {}
    for {set row 0} {$row < $tile_rows} {incr row} {
        set box [[$block findInst u_tile_w$row] getBBox]
        lappend rows [guide_microns [$box yCenter]]
    }

    dict create lanes $lanes rows $rows \
        sram_bottom [guide_microns $sram_bottom] sram_top [guide_microns $sram_top] \
        die_top [guide_microns [$die yMax]]
}

# ---------------------------------------------------------------------------
# Groups and their logic cones
# ---------------------------------------------------------------------------

proc guide_is_register {master} {
    set name [$master getName]
    expr {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]}
}

# Instances of the block whose names match a pattern, brackets unescaped
proc guide_match {pattern} {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $glob [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

# Each combinational cell that feeds the registers of exactly one group
# joins that group. Cells that feed several stay free.
proc guide_cones {groups} {
    set owner [dict create]
    dict for {name members} $groups {
        foreach inst $members { dict set owner $inst $name }
    }
    dict for {name members} $groups {
        set nets {}
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        while {[llength $nets] > 0} {
            set net [lindex $nets end]
            set nets [lreplace $nets end end]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [guide_is_register $master]} continue
                if {[dict exists $owner $inst]} {
                    set previous [dict get $owner $inst]
                    if {$previous eq $name || $previous eq ""} continue
                    dict set owner $inst ""
                } else {
                    dict set owner $inst $name
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
    }
    set result [dict create]
    dict for {inst name} $owner {
        if {$name ne ""} { dict lappend result $name $inst }
    }
    return $result
}

proc guide_area {members} {
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [guide_microns [$master getWidth]] * [guide_microns [$master getHeight]]}]
    }
    return $area
}

# ---------------------------------------------------------------------------
# Sites
# ---------------------------------------------------------------------------

proc guide_lane_of {lanes y} {
    dict for {lane box} $lanes {
        lassign $box x0 y0 x1 y1
        if {$y >= $y0 && $y <= $y1} { return $lane }
    }
    # Between lanes: the nearest one
    set best ""
    set distance 1e12
    dict for {lane box} $lanes {
        lassign $box x0 y0 x1 y1
        set d [expr {min(abs($y - $y0), abs($y - $y1))}]
        if {$d < $distance} { set distance $d; set best $lane }
    }
    return $best
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Requests are {name y area fill} per lane. Each gets a band across its
# lane, its height set by its cells and its fill, centred on its site and
# then pushed apart from its neighbours within the lane.
proc guide_pack {lanes requests row_height} {
    set bands [dict create]
    dict for {lane list} $requests {
        lassign [dict get $lanes $lane] x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        set list [lsort -real -index 1 $list]
        set placed {}
        set total 0.0
        foreach request $list {
            lassign $request name y area fill
            set height [expr {max(2 * $row_height, ceil($area / $fill / $width / $row_height) * $row_height)}]
            set total [expr {$total + $height}]
            lappend placed [list $name [expr {$y - $height / 2}] $height]
        }
        if {$total > $y1 - $y0} {
            error [format "guide: lane %s needs %.1f um of %.1f" $lane $total [expr {$y1 - $y0}]]
        }

        # Push up from the south, then down from the north
        set low $y0
        set pushed {}
        foreach band $placed {
            lassign $band name bottom height
            set bottom [expr {max($bottom, $low)}]
            lappend pushed [list $name $bottom $height]
            set low [expr {$bottom + $height}]
        }
        set high $y1
        set final {}
        foreach band [lreverse $pushed] {
            lassign $band name bottom height
            set bottom [expr {min($bottom, $high - $height)}]
            set bottom [expr {floor($bottom / $row_height + 1e-6) * $row_height}]
            lappend final [list $name $bottom $height]
            set high $bottom
        }
        foreach band $final {
            lassign $band name bottom height
            dict set bands $name [list $x0 $bottom $x1 [expr {$bottom + $height}]]
        }
    }
    return $bands
}

proc guide_release {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

proc guide_region {name box members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [guide_dbu $x0] [guide_dbu $y0] [guide_dbu $x1] [guide_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
}

# ===========================================================================
# Sites from the data flow
# ===========================================================================

set geometry [guide_geometry]
set lanes [dict get $geometry lanes]
set rows [dict get $geometry rows]
set row_height [guide_microns [[[lindex [[ord::get_db_block] getRows] 0] getBBox] dy]]
lassign [dict get $lanes south] - south_bottom - south_top

# Heights (um) that the sites are given in: tile rows, SRAM columns (ring
# column 0 is the northmost macro of both SRAM columns), the south band and
# the north edge
set sram_bottom [dict get $geometry sram_bottom]
set sram_height [expr {([dict get $geometry sram_top] - $sram_bottom) / $sram_per_column}]
proc tile_row {r} {
    lindex $::rows $r
}
proc sram_column {c} {
    expr {$::sram_bottom + ($::sram_per_column - 1 - $c + 0.5) * $::sram_height}
}
proc sram_columns {a b} {
    expr {([sram_column $a] + [sram_column $b]) / 2}
}
set south [expr {($south_bottom + $south_top) / 2}]
set north [dict get $geometry die_top]

set sites [dict create]
proc guide_site {name y patterns {fill ""}} {
    upvar sites sites
    dict set sites $name [list $y $patterns $fill]
}

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

# Sorters and broadcast root beside row 0, register file beside row 1,
# union beside row 2. The ring, readout and AXI4-Lite slave share one
# region in the south band, where the read words arrive and the command
# stages start. As two regions, the readout's cells and the ring's piled
# up against their common edge, and the wires between them left a row of
# gcell edges across the spine over capacity. Each SRAM wrapper's command
# register sits at its macro's pins.
guide_site input   [tile_row 0]  {u_input.* u_sorter_* u_broadcast.*}
guide_site regs    [tile_row 1]  {u_regs.*}
guide_site union   [tile_row 2]  {u_union.*} $union_fill
guide_site south   $south   {u_ring.* u_readout.* u_axil.*}
for {set c 0} {$c < $sram_per_column} {incr c} {
    guide_site sram_$c [sram_column $c] [list "u_sram_r0_c$c.*" "u_sram_r1_c$c.*"]
}

# ---------------------------------------------------------------------------
# Broadcast and return stages
# ---------------------------------------------------------------------------

# Chain stage g and the delay stages of row pair g sit between the pair's
# two tile rows.
for {set pair 0} {$pair < $tile_rows / 2} {incr pair} {
    set y [expr {([tile_row [expr {2 * $pair}]] + [tile_row [expr {2 * $pair + 1}]]) / 2}]
    guide_site pair_$pair $y [list "g_chain\[$pair\].*" "g_rows\[$pair\].*"]
}

# Return stage 1 beside its tile, stages 2 and 3 on equal steps towards
# the union
for {set tile 0} {$tile < 2 * $tile_rows} {incr tile} {
    set y0 [tile_row [expr {$tile % $tile_rows}]]
    for {set j 1} {$j <= 3} {incr j} {
        set y [expr {$y0 + ([tile_row 2] - $y0) * ($j - 1) / 3.0}]
        guide_site return_${tile}_$j $y [list "g_return\[$tile\].g_stage\[$j\].*"]
    }
}

# ---------------------------------------------------------------------------
# Transport stages across the die
# ---------------------------------------------------------------------------

# Each transport runs from its source unit to its destination with stages
# about 170 um apart, stage 0 next to the source. The last request stage
# sits in the north band instead, near the register file: its outputs pass
# an address decode into the window words' clock gates, whose clock comes
# about 100 ps ahead of the registers', and from the strip, where the
# placer left it beside the south band, that hop missed setup.
set transports [list \
    fire_stage_0  [sram_columns 0 1] \
    fire_stage_1  [sram_columns 2 3] \
    fire_stage_2  $south \
    fire_stage_3  $south \
    wr_stage_0    [sram_columns 0 1] \
    wr_stage_1    [sram_columns 2 3] \
    l1a_stage_0   $north \
    l1a_stage_1   [tile_row 2] \
    l1a_stage_2   [sram_column 0] \
    l1a_stage_3   [sram_column 2] \
    orbit_stage_0 [sram_column 0] \
    orbit_stage_1 [sram_column 2] \
    cmd_stage_0   [sram_columns 2 3] \
    cmd_delay_1   [sram_columns 2 3] \
    cmd_stage_1   [sram_columns 0 1] \
    rd_stage_0    [sram_column 0] \
    rd_stage_1    [sram_column 1] \
    rd_stage_2    [sram_column 2] \
    rd_stage_3    [sram_column 3] \
    req_stage_0   [sram_column 2] \
    req_stage_1   [tile_row 2] \
    rsp_stage_0   [sram_column 0] \
    rsp_stage_1   [sram_column 2]]
foreach {stage y} $transports {
    guide_site $stage $y [list "u_$stage.*"]
}

# ===========================================================================
# Groups, cones and regions
# ===========================================================================

# A register joins the first site whose patterns match it.
set groups [dict create]
set claimed [dict create]
dict for {name site} $sites {
    set members {}
    foreach pattern [lindex $site 1] {
        foreach inst [guide_match $pattern] {
            if {[dict exists $claimed $inst] || ![guide_is_register [$inst getMaster]]} continue
            dict set claimed $inst $name
            lappend members $inst
        }
    }
    if {[llength $members] > 0} { dict set groups $name $members }
}
set groups [guide_cones $groups]

# Requests by lane, with room for repair buffers
set requests [dict create]
dict for {name members} $groups {
    set y [lindex [dict get $sites $name] 0]
    set lane [guide_lane_of $lanes $y]
    set guided [expr {$lane in $guide_lanes}]
    foreach pattern $guide_strip_groups {
        if {$lane eq "strip" && [string match $pattern $name]} { set guided 1 }
    }
    if {!$guided} continue
    lassign [dict get $lanes $lane] - y0 - y1
    set y [expr {min(max($y, $y0), $y1)}]
    set fill [lindex [dict get $sites $name] 2]
    if {$fill eq ""} { set fill $guide_fill }
    dict lappend requests $lane [list $name $y [expr {[guide_area $members] * $guide_growth}] $fill]
}
set bands [guide_pack $lanes $requests $row_height]

dict for {name box} $bands {
    set members [dict get $groups $name]
    guide_region $name $box $members
    puts [format "guide: %-12s %5d cells %7.1f um2  %7.2f %7.2f %7.2f %7.2f" $name \
        [llength $members] [guide_area $members] {*}$box]
}
