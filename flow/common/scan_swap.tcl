# ===========================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ===========================================================================

# Each flop whose master matches pattern is rebuilt as the master that
# format_string names with the drive strength, under the same name and on the
# same nets. SE goes to the net of the scan_en port. SI stays open until the
# chains are stitched.
proc swap_scan_flops {pattern format_string} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set port   [$block findBTerm scan_en]
    set enable [$port getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block scan_en]
        $port connect $enable
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp $pattern [$master getName] -> drive]} continue
        set twin [$db findMaster [format $format_string $drive]]
        if {$twin eq "NULL"} {
            error "scan_swap: no scan twin for [$master getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        $inst rename "${name}__plain"
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        incr swapped
    }
    set left 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master]} { incr left }
    }
    puts "scan_swap: $swapped flops swapped, $left plain flops left"
    if {$left} {
        error "scan_swap: $left flops have no scan twin"
    }
}
