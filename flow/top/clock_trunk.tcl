# ===========================================================================
# clock_trunk.tcl : clk trunk up the spine, a tap per tile row
# ===========================================================================

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_port_net [[$block findBTerm clk] getNet]

# ---------------------------------------------------------------------------
# Tile rows
# ---------------------------------------------------------------------------

# Each row's tap stands at the height of its tiles' clock pins, on the
# spine's centre line between the two columns.
set row_pins [dict create]
set pin_x {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $sram_master} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] ne $clock_port_net} continue
    lassign [$pin getAvgXY] - x y
    dict lappend row_pins $y $pin
    lappend pin_x $x
}
set tap_heights [lsort -integer -decreasing [dict keys $row_pins]]
if {[llength $tap_heights] != $tile_rows} {
    error "clock_trunk: [llength $tap_heights] tile rows found on clk, $tile_rows expected"
}
set spine_x [expr {round(([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2.0)}]

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

proc trunk_buffer {name master x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend ::trunk_nets $net
    return $net
}

# The taps are the leaves of a binary tree folded along the spine. Each node
# stands midway between the outer taps that it serves, so that every tap is
# the same wire length and buffer count from the root.
proc trunk_node {heights input depth} {
    global spine_x trunk_buffer tap_nets
    if {[llength $heights] == 1} {
        set height [lindex $heights 0]
        set row [lsearch -exact $::tap_heights $height]
        dict set tap_nets $row [trunk_buffer clk_tap_$row $trunk_buffer $spine_x $height $input]
        return
    }
    set y [expr {([lindex $heights 0] + [lindex $heights end]) / 2.0}]
    set net [trunk_buffer clk_trunk_${depth}_[expr {round($y / 1000)}] $trunk_buffer $spine_x $y $input]
    set half [expr {[llength $heights] / 2}]
    trunk_node [lrange $heights 0 $half-1] $net [expr {$depth + 1}]
    trunk_node [lrange $heights $half end] $net [expr {$depth + 1}]
}

# A buffer at the port, then repeaters evenly spaced up to the root node
set trunk_nets {}
set tap_nets [dict create]
set sinks [$clock_port_net getITerms]
set port_box [[lindex [$clock_port_net getBTerms] 0] getBBox]
set port_x [$port_box xCenter]
set port_y [$port_box yCenter]
set root_y [expr {([lindex $tap_heights 0] + [lindex $tap_heights end]) / 2.0}]
set span [expr {abs($root_y - $port_y) + abs($spine_x - $port_x)}]
set repeaters [expr {max(0, int(ceil($span / ($trunk_repeater_distance * $dbu))) - 1)}]
set input [trunk_buffer clk_trunk_port $trunk_buffer $port_x $port_y $clock_port_net]
for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set input [trunk_buffer clk_trunk_feed_$index $trunk_buffer \
        [expr {$port_x + $share * ($spine_x - $port_x)}] [expr {$port_y + $share * ($root_y - $port_y)}] $input]
}
trunk_node $tap_heights $input 0

# Twice the width and spacing: the trunk wire is about 650 um from the port
# to the far taps, and at the plain width its resistance cost about 80 ps
# of insertion delay at SS.
create_ndr -name clock_trunk -width *$trunk_width_factor -spacing *$trunk_width_factor
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "clock_trunk: %d taps, %d repeaters from the port, spine at x %.2f um" \
    [dict size $tap_nets] $repeaters [expr {$spine_x / double($dbu)}]]

# ---------------------------------------------------------------------------
# Sinks to the taps
# ---------------------------------------------------------------------------

# Each tap drives three kinds of branch: its row's tiles behind a buffer of
# their own, each clock gate of the row directly, and the row's free
# registers behind a buffer whose net the tree builder takes. Gates hang on
# the tap because the trees behind them are the deepest of the row. Sinks
# go to the tap nearest in height.
proc tap_buffer {name master tap} {
    set block [ord::get_db_block]
    lassign [[[$tap getFirstOutput] getInst] getLocation] x y
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# A gate stands at the centre of its registers, so that the tree behind it
# is as short as it can be. Left where the placer put them, the gates of
# the SRAM write stages and of an orbit stage came up to 200 ps after the
# bulk of the branches.
set moved 0
foreach sink $sinks {
    set gate [$sink getInst]
    if {![string match $clock_gate_pattern [[$gate getMaster] getName]]} continue
    set loads [lmap term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        set term
    }]
    if {[llength $loads] == 0} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach term $loads {
        lassign [$term getAvgXY] - x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    lassign [$gate getLocation] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $clock_gate_move * $dbu} {
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        incr moved
    }
}
puts "clock_trunk: $moved clock gates moved to the centre of their registers"

set row_nets [dict create]
set tile_nets [dict create]
for {set row 0} {$row < $tile_rows} {incr row} {
    dict set row_nets $row [tap_buffer clk_row_$row $row_buffer [dict get $tap_nets $row]]
    dict set tile_nets $row [tap_buffer clk_tile_$row $tile_buffer [dict get $tap_nets $row]]
}

set row_sinks [dict create]
set gates {}
foreach sink $sinks {
    lassign [$sink getAvgXY] - x y
    set row 0
    for {set other 1} {$other < $tile_rows} {incr other} {
        if {abs([lindex $tap_heights $other] - $y) < abs([lindex $tap_heights $row] - $y)} { set row $other }
    }
    set master [[$sink getInst] getMaster]
    $sink disconnect
    if {[$master isBlock]} {
        $sink connect [dict get $tile_nets $row]
    } elseif {[string match $clock_gate_pattern [$master getName]]} {
        $sink connect [dict get $tap_nets $row]
        lappend gates [$sink getInst]
        dict incr row_sinks "$row gates"
    } else {
        $sink connect [dict get $row_nets $row]
        dict incr row_sinks "$row registers"
    }
}
for {set row 0} {$row < $tile_rows} {incr row} {
    set counts [lmap kind {gates registers} {
        expr {[dict exists $row_sinks "$row $kind"] ? [dict get $row_sinks "$row $kind"] : 0}
    }]
    puts [format "clock_trunk: tap %d at y %.2f um, %d clock gates, %d free registers" $row \
        [expr {[lindex $tap_heights $row] / double($dbu)}] {*}$counts]
}
detailed_placement

# ---------------------------------------------------------------------------
# Trees below the taps
# ---------------------------------------------------------------------------

# The builder is given the row nets, so that it leaves the trunk as
# placed, and the nets behind the gates, which it would otherwise leave
# without a tree. axil_clk and the nets behind its gates are listed
# too, since the list replaces the clocks' own sources.
set tree_nets [dict values $row_nets]
set axil_net [[$block findBTerm axil_clk] getNet]
lappend tree_nets $axil_net
foreach gate $gates {
    lappend tree_nets [[$gate findITerm GCLK] getNet]
}
foreach term [$axil_net getITerms] {
    set gate [$term getInst]
    if {[string match $clock_gate_pattern [[$gate getMaster] getName]]} {
        lappend tree_nets [[$gate findITerm GCLK] getNet]
    }
}
estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets [lmap net $tree_nets {$net getName}] \
    -buf_list $clock_buffers \
    -root_buf $clock_root \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew

# ---------------------------------------------------------------------------
# Balance of the branches
# ---------------------------------------------------------------------------

# With a list of nets the builder balances no branch against another. Every
# branch (a clock gate with its registers, a row's free registers) is
# brought to the latest one with delay cells at its root pin, in passes
# with fresh estimates, and each row's tiles come their own insertion delay
# ahead of that.
proc branch_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match $::clock_gate_pattern $master]} { return [$cell getName]/CLK }
        if {[string match clk_row_* [$cell getName]]} { return [$cell getName]/A }
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Mean arrival (ps, SS late) of each branch's registers, by root pin
proc branch_arrivals {} {
    set block [ord::get_db_block]
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks clk]] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        set root [branch_root [[$inst findITerm CLK] getNet]]
        if {$root ne ""} { dict lappend arrivals $root [get_property $pin arrival_max_rise] }
    }
    dict map {root values} $arrivals {
        expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
    }
}

# Largest delay cell that fits a gap (ps), or none
proc delay_cell {gap} {
    set best ""
    foreach {cell delay} $::clock_delay_cells {
        if {$delay <= $gap} { set best $cell }
    }
    return $best
}

set delay_count 0
proc add_delay {pin gap} {
    set cell [delay_cell $gap]
    if {$cell eq ""} { return 0 }
    incr ::delay_count
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell \
        -buffer_name clk_delay_$::delay_count -net_name clk_delay_$::delay_count
    return 1
}

estimate_parasitics -placement
set means [branch_arrivals]
puts [format "clock_trunk: %d branches from %.1f to %.1f ps" [dict size $means] \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

# A few gates clock registers spread over several rows (the SRAM write
# stages run the length of the SRAM block), so their trees are the deepest
# even with the gate at the centre. Such a gate, later than the bulk of
# the branches, is clocked from the trunk node above its tap instead.
set ordered [lsort -real [dict values $means]]
set bulk [lindex $ordered [expr {int(floor($clock_balance_share * ([llength $ordered] - 1)))}]]
for {set round 1} {$round <= 2} {incr round} {
    set lifted 0
    dict for {root mean} $means {
        if {$mean - $bulk <= $clock_balance_tolerance} continue
        set gate [[ord::get_db_block] findInst [file dirname $root]]
        if {![string match $clock_gate_pattern [[$gate getMaster] getName]]} continue
        set term [$gate findITerm CLK]
        set net [$term getNet]
        set above [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        if {[lsearch -exact $trunk_nets $above] < 0} continue
        $term disconnect
        $term connect $above
        incr lifted
        puts [format "clock_trunk: %s (%.1f ps) clocked from %s" $root $mean [$above getName]]
    }
    if {$lifted == 0} break
    estimate_parasitics -placement
    set means [branch_arrivals]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
puts [format "clock_trunk: branches from %.1f to %.1f ps, bulk at %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $means]] $latest $bulk]

unset_dont_use [dict keys $clock_delay_cells]
for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
    set inserted 0
    dict for {root mean} $means {
        if {$latest - $mean > $clock_balance_tolerance} { incr inserted [add_delay $root [expr {$latest - $mean}]] }
    }
    set register_mean [expr {[tcl::mathop::+ {*}[dict values $means]] / double([dict size $means])}]
    for {set row 0} {$row < $tile_rows} {incr row} {
        set root clk_tile_$row/A
        set arrival [get_property [get_pins clk_tile_$row/Y] arrival_max_rise]
        set gap [expr {$register_mean - $tile_clock_insertion - $arrival}]
        if {$gap > $clock_balance_tolerance} { incr inserted [add_delay $root $gap] }
    }
    estimate_parasitics -placement
    set means [branch_arrivals]
    puts [format "clock_trunk: balance pass %d, %d delay cells, branches from %.1f to %.1f ps" $pass $inserted \
        [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
    if {$inserted == 0} break
}
set_dont_use [dict keys $clock_delay_cells]
