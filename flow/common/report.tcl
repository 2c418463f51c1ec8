# ===========================================================================
# report.tcl : stage timing, area and cell figures
# ===========================================================================

# Worst and total negative setup slack (ps) of the paths that end in a group
proc group_slack {group} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    return [list $worst $total]
}

# Worst slack and total negative slack (ps) of one corner, setup (max) or
# hold (min)
proc corner_slack {corner delay} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        set total [expr {$total + $slack}]
    }
    if {$worst eq ""} {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return [list $worst $total]
}

# Output ports whose delay counts from a register's clock pin are timed
# again against that pin's arrival as a fixed clock latency: the late
# arrival for setup and the early one for hold, at the slowest and fastest
# corner loaded. Sign-off reads such a port that way, with no reconvergence
# credit. Left as a reference pin, the timer here takes the pin as a capture
# clock (early for setup, late for hold), which read the top's outputs 60 ps
# worse in setup at SS and 36 ps worse in hold at FF than sign-off.
namespace eval ::output_reference {
    variable delays {}
    proc get_clocks {names} { return $names }
    proc get_pins {names} { return $names }
    proc get_ports {names} { return $names }
    proc set_output_delay {value args} {
        variable delays
        set side [expr {"-min" in $args ? "min" : "max"}]
        set index [lsearch $args -reference_pin]
        if {$index < 0} return
        lappend delays [list $value [lindex $args [expr {[lsearch $args -clock] + 1}]] $side \
                            [lindex $args [expr {$index + 1}]] [lindex $args end]]
    }
}

proc reference_latency {clock pin side} {
    set latency ""
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "reference_latency: no rising arrival of $clock at $pin in scene $scene"
        }
        if {$side eq "max"} {
            if {$latency eq "" || $late > $latency} { set latency $late }
        } elseif {$latency eq "" || $early < $latency} {
            set latency $early
        }
    }
    return $latency
}

proc time_outputs_at_reference {out} {
    file mkdir $out
    write_sdc $out/constraints_read.sdc
    set ::output_reference::delays {}
    set file [open $out/constraints_read.sdc]
    foreach line [split [read $file] \n] {
        if {[string match "set_output_delay *-reference_pin *" $line]} {
            namespace eval ::output_reference $line
        }
    }
    close $file
    set ports [lsort -unique [lmap delay $::output_reference::delays { lindex $delay 4 }]]
    if {![llength $ports]} { error "time_outputs_at_reference: no output delay counts from a reference pin" }

    set record [open $out/output_delays.sdc w]
    foreach delay $::output_reference::delays {
        lassign $delay value clock side pin port
        set latency [reference_latency $clock $pin $side]
        set command [list set_output_delay [format %.4f [expr {$value - $latency}]] -clock $clock -$side]
        puts $record "$command \[get_ports {$port}\]"
        {*}$command [get_ports $port]
    }
    close $record
    return [llength $ports]
}

# The bound on the skew between the clock pins, where the constraints set
# one, which crossing paths take on top of their clock's own uncertainty
proc clock_pin_skew {} {
    expr {[info exists ::clock_pin_skew] ? $::clock_pin_skew : 0}
}

# Setup uncertainty between two clocks, raised by extra over the capture
# clock's own, as read from the constraints that time_outputs_at_reference
# wrote
proc raise_setup_uncertainty {out from to extra} {
    set own ""
    set file [open $out/constraints_read.sdc]
    foreach line [split [read $file] \n] {
        if {[regexp {^set_clock_uncertainty -setup ([0-9.]+) (\S+)$} $line -> value clock] && $clock eq $to} {
            set own $value
        }
    }
    close $file
    if {$own eq ""} { error "raise_setup_uncertainty: no setup uncertainty of $to" }
    set own [expr {$own + [clock_pin_skew]}]
    set_clock_uncertainty -setup [expr {$own + $extra}] -from [get_clocks $from] -to [get_clocks $to]
    return [expr {$own + $extra}]
}

# Hold uncertainty between two clocks, raised by extra over the capture
# clock's own, which the constraints written by time_outputs_at_reference give
proc raise_hold_uncertainty {out from to extra} {
    set own ""
    set file [open $out/constraints_read.sdc]
    foreach line [split [read $file] \n] {
        if {[regexp {^set_clock_uncertainty -hold ([0-9.]+) (\S+)$} $line -> value clock] && $clock eq $to} {
            set own $value
        }
    }
    close $file
    if {$own eq ""} { error "raise_hold_uncertainty: no hold uncertainty of $to" }
    set own [expr {$own + [clock_pin_skew]}]
    set_clock_uncertainty -hold [expr {$own + $extra}] -from [get_clocks $from] -to [get_clocks $to]
    return [expr {$own + $extra}]
}

# The worst setup endpoints, one line each: slack (ps), startpoint and
# endpoint, which flow/checks/path_classes.py sorts into path classes
proc report_endpoints {file count} {
    set record [open $file w]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        puts $record [format "%.1f %s %s" [get_property $path slack] \
                          [get_full_name $start] [get_full_name $end]]
    }
    close $record
}

proc report_stage {out} {
    file mkdir $out
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

    # Cells and area, without taps and fill
    set cells 0
    set flops 0
    set slvt  0
    set buffers 0
    set area  0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $size}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} continue
        incr cells
        set area [expr {$area + $size}]
        set name [$master getName]
        if {[string match SDF* $name] || [string match DFF* $name]} { incr flops }
        if {[string match *_SL $name]} { incr slvt }
        if {[string match BUF* $name] || [string match HB* $name]} { incr buffers }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set metrics [open $out/metrics.txt w]
    puts $metrics [format "%-24s %d" cells $cells]
    puts $metrics [format "%-24s %d" flops $flops]
    puts $metrics [format "%-24s %d" buffers $buffers]
    puts $metrics [format "%-24s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $metrics [format "%-24s %.1f" cell_area_um2 $area]
    puts $metrics [format "%-24s %.1f" core_area_um2 $core_area]
    puts $metrics [format "%-24s %.1f" core_width_um [expr {double([$core dx]) / $dbu}]]
    puts $metrics [format "%-24s %.1f" core_height_um [expr {double([$core dy]) / $dbu}]]
    puts $metrics [format "%-24s %.1f" utilization_pct [expr {100.0 * ($area + $tap_area) / $core_area}]]
    puts $metrics [format "%-24s %.1f" wns_ps [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]]
    puts $metrics [format "%-24s %.1f" tns_ps [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    puts $metrics [format "%-24s %.1f" worst_setup_ps [expr {[sta::worst_slack_cmd max] * 1e12}]]
    puts $metrics [format "%-24s %.1f" worst_hold_ps [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {[info exists ::env(FLOW_CORNERS)]} {
        foreach corner $::env(FLOW_CORNERS) {
            foreach {delay kind} {max setup min hold} {
                lassign [corner_slack $corner $delay] worst total
                puts $metrics [format "%-24s %.1f" ${kind}_${corner}_worst_ps $worst]
                puts $metrics [format "%-24s %.1f" ${kind}_${corner}_tns_ps $total]
            }
        }
    }
    foreach group [sta::path_group_names] {
        if {[string match "* *" $group] || $group in {asynchronous unconstrained}} continue
        lassign [group_slack $group] worst total
        if {$worst eq ""} continue
        puts $metrics [format "%-24s %.1f" ${group}_worst_ps $worst]
        puts $metrics [format "%-24s %.1f" ${group}_tns_ps $total]
    }
    close $metrics

    report_endpoints $out/endpoints.txt 5000
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/setup.rpt
    report_checks -path_delay min -group_path_count 3 -digits 1 > $out/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
    report_design_area
}
