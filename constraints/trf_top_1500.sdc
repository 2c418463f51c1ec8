# ===========================================================================
# trf_top_1500.sdc : trf_top timing constraints at the 1.50 GHz grade
# ===========================================================================
# The release's constraints (trf_top.sdc) with clk at 666 ps and axil_clk,
# its divide-by-two, at 1,332 ps in func. The port budgets in ps stay as
# released, and the AXI4-Lite, reset and scan budgets stay 40% of their
# clock's period. Nothing else differs.

# The mode comes from SIGNOFF_MODE, else from a Tcl variable mode, else func.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode func
}
if {$mode ni {func shift}} {
    error "trf_top_1500.sdc: unknown mode $mode"
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

if {$mode eq "func"} {
    set clk_period 666.0
    set axil_period 1332.0
} else {
    set clk_period 5000.0
    set axil_period 5000.0
}

create_clock -name clk -period $clk_period [get_ports clk]

# axil_clk is clk divided by two in the clock block, with rising edges aligned,
# so both are timed together and no crossing between them is excepted.
create_clock -name axil_clk -period $axil_period -waveform [list 0 [expr {$axil_period / 2}]] [get_ports axil_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# scan_en is held low in functional mode, so the shift paths into SI are not timed there.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# scan_en is held high in shift mode, so only the chains are timed at the shift clock.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_axil [at_mean_arrival axil_clk]

# In shift every port gets 40% of the 5 ns period.
if {$mode eq "func"} {
    set cand_max 355
    set l1a_max 320
    set fire_max 390
    set rdo_max 285
} else {
    set cand_max [expr {0.4 * $clk_period}]
    set l1a_max $cand_max
    set fire_max $cand_max
    set rdo_max $cand_max
}
set clk_share [expr {0.4 * $clk_period}]
set axil_share [expr {0.4 * $axil_period}]

# ------------------------------------------------------------- candidates
set_input_delay {*}$at_clk -min 0 [get_ports cand_*]
set_input_delay {*}$at_clk -max $cand_max [get_ports cand_*]

# ------------------------------------------------------------ Level-1 accept
set_input_delay {*}$at_clk -min 0 [get_ports l1a_*]
set_input_delay {*}$at_clk -max $l1a_max [get_ports l1a_*]

# -------------------------------------------------------------- fired bits
set_output_delay {*}$at_clk -min 0 [get_ports fire_*]
set_output_delay {*}$at_clk -max $fire_max [get_ports fire_*]

# ---------------------------------------------------------- readout request
set_input_delay {*}$at_clk -min 0 [get_ports rdo_ready]
set_input_delay {*}$at_clk -max $rdo_max [get_ports rdo_ready]
set_output_delay {*}$at_clk -min 0 [get_ports {rdo_valid rdo_data[*] rdo_last}]
set_output_delay {*}$at_clk -max $rdo_max [get_ports {rdo_valid rdo_data[*] rdo_last}]

# ------------------------------------------------------------- core reset
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
set_input_delay {*}$at_clk -max $clk_share [get_ports rst_n]

# -------------------------------------------------------------- AXI4-Lite
set axil_inputs [get_ports {axil_rst_n axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                            axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
                             axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$at_axil -min 0 $axil_inputs
set_input_delay {*}$at_axil -max $axil_share $axil_inputs
set_output_delay {*}$at_axil -min 0 $axil_outputs
set_output_delay {*}$at_axil -max $axil_share $axil_outputs

# ------------------------------------------------------------------- scan
# Chains 0 to 47 hold clk flops, chain 48 the axil_clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 48} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$at_clk -min 0 [get_ports $core_scan_in]
set_input_delay {*}$at_clk -max $clk_share [get_ports $core_scan_in]
set_output_delay {*}$at_clk -min 0 [get_ports $core_scan_out]
set_output_delay {*}$at_clk -max $clk_share [get_ports $core_scan_out]

# The chains shift only in shift mode, and in func nothing reads the scan
# outputs or loads the scan inputs, so setup through the chain ports is
# left out in func (a tile's last flop is up to 650 um from its port). Hold
# stays timed in both modes.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

set_input_delay {*}$at_axil -min 0 [get_ports {scan_in[48]}]
set_input_delay {*}$at_axil -max $axil_share [get_ports {scan_in[48]}]
set_output_delay {*}$at_axil -min 0 [get_ports {scan_out[48]}]
set_output_delay {*}$at_axil -max $axil_share [get_ports {scan_out[48]}]

# scan_en reaches the SE pins of both domains, so it is budgeted against both clocks.
set_input_delay {*}$at_clk -min 0 [get_ports scan_en]
set_input_delay {*}$at_clk -max $clk_share [get_ports scan_en]
set_input_delay {*}$at_axil -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$at_axil -max $axil_share -add_delay [get_ports scan_en]
