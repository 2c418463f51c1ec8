# ===========================================================================
# hold_margin.tcl : hold repair margin by endpoint
# ===========================================================================

# Clock pins of the registers whose D or SI an input port reaches
proc port_register_clock_pins {} {
    set pins {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {![regexp {^(.*)/(D|SI)$} $endpoint -> register]} continue
        lappend pins $register/CLK
    }
    if {![llength $pins]} { error "hold_margin: no register behind an input port" }
    return [get_pins [lsort -unique $pins]]
}

# Hold uncertainty of a clock, as the constraints read give it
proc clock_hold_uncertainty {clock out} {
    file mkdir $out
    write_sdc $out/constraints_hold.sdc
    set file [open $out/constraints_hold.sdc]
    set text [read $file]
    close $file
    if {![regexp -line "^set_clock_uncertainty -hold (\[0-9.\]+) $clock\$" $text -> value]} {
        error "hold_margin: no hold uncertainty of $clock"
    }
    return $value
}

# Hold repair to a margin, with a larger one at the registers behind input
# ports. Their extra margin is given as clock uncertainty on their clock
# pins for the repair alone.
proc repair_hold_by_endpoint {clock margin port_margin out} {
    set pins [port_register_clock_pins]
    set own [clock_hold_uncertainty $clock $out]
    set_clock_uncertainty -hold [expr {$own + $port_margin - $margin}] $pins
    repair_hold_to_margin $margin
    unset_clock_uncertainty -hold $pins
    puts [format "hold_margin: %d port registers at %.1f ps, the rest at %.1f ps" \
              [llength $pins] $port_margin $margin]
}
