# ===========================================================================
# cts.tcl : trf_top clock trees, timing repair at SS and FF
# ===========================================================================

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_flow_wires
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(FLOW_DONT_USE)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder would put the SRAMs on one macro tree with the tiles and
# clock them far from the ring's flops, so their clock pins are taken off
# the net here and hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The tiles' clock pins are balanced with the insertion delay of their
# timing view (max_clock_tree_path), so that the tiles' flops and the
# spine's flops see one clock. The skew bound keeps the builder from
# spending skew on data paths.
if {$clock_tree_style eq "trunk"} {
    source flow/top/clock_trunk.tcl
} else {
    estimate_parasitics -placement
    clock_tree_synthesis \
        -buf_list $clock_buffers \
        -root_buf $clock_root \
        -max_skew $clock_max_skew \
        -max_slew $clock_max_slew
}

# Each SRAM gets a clock buffer of its own at its clock pin, level with
# the ungated leaf of the register tree nearest the pin. Hung on the leaf
# itself, two SRAMs (25 fF each) loaded one leaf buffer to a slew of 186 ps
# and clocked the flops on it 100 ps late. The leaf must reach the clk port
# through tree buffers alone: a leaf below a clock gate, even a few buffers
# below it, would gate the SRAM's clock with that register group's enable.
proc ungated_clk_leaf {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} { return 0 }
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set leaves [dict create]
set gated [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net] || [dict exists $gated $net]} continue
    if {![ungated_clk_leaf $net]} {
        dict set gated $net 1
        continue
    }
    dict set leaves $net [[[$net getFirstOutput] getInst] getLocation]
}
puts [format "cts: %d ungated clk leaves, %d gated or other leaves" [dict size $leaves] [dict size $gated]]

# The SRAM buffers are fed by a copy of the buffer that drives the leaf's
# input, beside it on the same net, so that the leaf keeps the load that
# the tree was balanced with. Hung on the leaf's input net, two SRAM
# buffers behind a BUFx4 that drove one leaf clocked its registers 18 ps
# late after the tree, and up to 44 ps after the tiles of rows 4 to 7
# once routed.
set sram_feeds [dict create]
proc sram_feed {net driver} {
    global sram_feeds
    if {[dict exists $sram_feeds $net]} { return [dict get $sram_feeds $net] }
    set block [ord::get_db_block]
    set index [dict size $sram_feeds]
    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_sram_feed_$index]
    set feed [odb::dbNet_create $block clknet_sram_feed_$index]
    $feed setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $feed
    lassign [$driver getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict set sram_feeds $net $feed
    return $feed
}

set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
foreach entry $sram_clocks {
    lassign $entry pin root
    lassign [$pin getAvgXY] - px py
    set best ""
    set distance 1e18
    dict for {net location} $leaves {
        lassign $location dx dy
        set d [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$d < $distance} { set distance $d; set best $net }
    }
    if {$best eq ""} { error "cts: no register clock net for [[$pin getInst] getName]" }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set feeder [$parent getFirstOutput]
    if {$feeder ne "NULL"} {
        set parent [sram_feed $parent [$feeder getInst]]
    }

    set name [string map {. _} [[$pin getInst] getName]]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [[$pin getInst] getBBox]
    set offset [expr {$sram_clock_buffer_offset * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set x [expr {$px < [$box xCenter] ? $px - $offset : $px + $offset}]
    $buffer setLocation [expr {round($x)}] [expr {round($py)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s beside leaf %s, %.1f um from its driver" [[$pin getInst] getName] \
        [$parent getName] [$best getName] [expr {$distance / 1000.0}]]
}

# ---------------------------------------------------------------------------
# axil_clk against the core side of the slave
# ---------------------------------------------------------------------------

# The slave's axil_clk tree is a few levels deep and the core tree over a
# dozen, so axil_clk comes about 300 ps early at the crossing. Delay cells
# at its port bring its mean arrival to that of the slave's clk registers.
proc mean_arrival {clock pattern} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical $pattern] {
        if {![get_property $pin is_register_clock]} continue
        if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} { error "cts: no $clock registers match $pattern" }
    expr {$total / $count}
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
unset_dont_use $clock_delay_cell
set axil_root [get_nets -of_objects [get_ports axil_clk]]
for {set step 0} {$step < $clock_delay_steps} {incr step} {
    set gap [expr {[mean_arrival clk u_axil.*/CLK] - [mean_arrival axil_clk u_axil.*/CLK]}]
    puts [format "cts: axil_clk %.1f ps ahead of clk at the slave" $gap]
    if {$gap < $clock_delay_step / 2} break
    insert_buffer -net $axil_root -buffer_cell $clock_delay_cell -buffer_name axil_delay -net_name axil_delay
    estimate_parasitics -placement
}
set_dont_use $clock_delay_cell

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ---------------------------------------------------------------------------
# Repair behind the tree
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage $::env(FLOW_OUT) trf_top
report_stage $::env(FLOW_OUT)
report_clock_skew -digits 1 > $::env(FLOW_OUT)/skew.rpt
report_clock_skew -hold -digits 1 >> $::env(FLOW_OUT)/skew.rpt
