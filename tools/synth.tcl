# ===========================================================================
# synth.tcl : gatesyn synthesis of one level
# ===========================================================================

set level [lindex $argv 0]
set out   $::env(SYNTH_OUT)
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries and design
# ---------------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBS)
read_lef $::env(SYNTH_LEFS)

set rtl_options [list -top $level]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options $::env(SYNTH_RTL)

# Registers keep their names and count, so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$level.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_results                > $out/results.rpt
report_cell_usage             > $out/cells.rpt
report_estimate               > $out/estimate.rpt
report_checks -path_count 20  > $out/checks.rpt

# Cell counts: all, flops, clock gates, SLVT
set total 0
set flops 0
set gates 0
set slvt  0
set area  0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $master] || [string match SDF* $master]} { incr flops }
    if {[string match ICG* $master]} { incr gates }
    if {[string match *_SL $master]} { incr slvt }
}
set counts [open $out/counts.txt w]
puts $counts [format "%-12s %s" level $level]
puts $counts [format "%-12s %d" cells $total]
puts $counts [format "%-12s %d" flops $flops]
puts $counts [format "%-12s %d" clock_gates $gates]
puts $counts [format "%-12s %d" slvt $slvt]
puts $counts [format "%-12s %.1f" slvt_pct [expr {100.0 * $slvt / max($total, 1)}]]
puts $counts [format "%-12s %.1f" area_um2 $area]
close $counts
