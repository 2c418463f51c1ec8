# ===========================================================================
# trf_tile_1500.sdc : pair-test tile constraints at the 1.50 GHz grade
# ===========================================================================
# The release's constraints (trf_tile.sdc) with clk at 666 ps in func. The
# spine budgets keep the release's 425 ps on the top's side, so the tile
# takes the 43 ps (doc/floorplan.rst, section 4.3). Nothing else differs.

# The mode comes from SIGNOFF_MODE, else from a Tcl variable mode, else func.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode func
}

# ---------------------------------------------------------------------------
# Clock clk (ps)
# ---------------------------------------------------------------------------
if {$mode eq "shift"} {
    set period 5000
} else {
    set period 666
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# scan_en is a test input: functional timing holds it at 0 and shift at 1,
# so the scan multiplexers time only the path of the mode.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Drivers and loads (fF)
# ---------------------------------------------------------------------------
# Timing views of the tile leave the driver out, because a view would count
# its delay into every arc and the top times its own drivers.
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the tile's registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set scan_inputs   [get_ports {scan_en scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]
set spine_inputs  [get_ports {rst_n tile_id[*] bc_* cfg_*}]
set spine_outputs [get_ports {ret_*}]

# Spine interface: every port meets a spine register in the top
if {$mode eq "shift"} {
    set spine_input_max  2000
    set spine_output_max 2000
} else {
    set spine_input_max  425
    set spine_output_max 425
}
set_input_delay  {*}$outside -max $spine_input_max  $spine_inputs
set_input_delay  {*}$outside -min 0                 $spine_inputs
set_output_delay {*}$outside -max $spine_output_max $spine_outputs
set_output_delay {*}$outside -min 0                 $spine_outputs

# Scan interface: 40% of the mode's period
set scan_budget [expr {0.4 * $period}]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs

# ---------------------------------------------------------------------------
# Path groups
# ---------------------------------------------------------------------------
# The accumulator's merge loop sets the clock, so its entry registers are
# reported as a group of their own. No timing exception goes with it.
set accumulator_registers {}
foreach register [all_registers -edge_triggered -cells] {
    if {[string match *u_acc* [get_full_name $register]]} {
        lappend accumulator_registers $register
    }
}
group_path -name accumulator -to $accumulator_registers
