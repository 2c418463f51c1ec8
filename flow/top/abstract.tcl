# ===========================================================================
# abstract.tcl : trf_top LEF, timing view and SPEF of one corner
# ===========================================================================

source flow/common/platform.tcl
source flow/top/views.tcl

read_db $::env(FLOW_IN)
set_flow_wires

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, so the SPEF of every corner
# carries the same wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $::env(FLOW_OUT)
set corner $::env(FLOW_CORNERS)
write_spef $::env(FLOW_OUT)/trf_top_$corner.spef
read_spef $::env(FLOW_OUT)/trf_top_$corner.spef

# ---------------------------------------------------------------------------
# Constraints without input drivers
# ---------------------------------------------------------------------------

# The view is read from a copy of the SDC without its set_driving_cell
# line, because a timing model counts the driver's delay into every arc
# and the chip times its own drivers. A project SDC that it sources is
# copied in its place.
proc sdc_lines {path} {
    set file [open $path]
    set lines {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> sourced]} {
            lappend lines {*}[sdc_lines $sourced]
        } else {
            lappend lines $line
        }
    }
    close $file
    return $lines
}
set sdc_lines [sdc_lines $::env(FLOW_SDC)]

set view_sdc $::env(FLOW_OUT)/trf_top_view_$corner.sdc
set view_file [open $view_sdc w]
set dropped 0
foreach line $sdc_lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $view_file $line
}
close $view_file
if {$dropped == 0} {
    error "abstract.tcl: no set_driving_cell line in $::env(FLOW_SDC)"
}

# The scan arcs stay in the view, so that the chip can time shift too.
# The view is timed with the shift constraints and scan_en then left free:
# the func constraints make the setup from scan_in a false path, which left
# the view without setup arcs on those 49 pins. Where scan_en selects a
# scan flop's input, an arc is then the worse of the two modes. On the
# layout of commit 47224af the setup of scan_in[48] at SS reads 6.8 ps
# more than in shift with scan_en held, and no other port slack moves by
# 0.1 ps, so the read-back check times the block with scan_en free.
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $view_sdc
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -library_name trf_top_$corner $::env(FLOW_OUT)/trf_top_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/trf_top.lef
}
