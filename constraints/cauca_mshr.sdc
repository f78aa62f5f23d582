# ==============================================================================
# cauca_mshr.sdc : top-level constraints, modes func, shift and flow
# ==============================================================================

if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode flow
}
set period [dict get {flow 1000 func 1000 shift 10000} $mode]

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# North: CXL transaction layer
# ------------------------------------------------------------------------------
set_input_delay  {*}$outside -max 400 [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports req_ready]
set_output_delay {*}$outside -min 0   [get_ports req_ready]

set_output_delay {*}$outside -max 450 [get_ports {rsp_valid[*] rsp_data[*] rsp_err[*] rsp_tag[*] rsp_last[*]}]
set_output_delay {*}$outside -min 0   [get_ports {rsp_valid[*] rsp_data[*] rsp_err[*] rsp_tag[*] rsp_last[*]}]
set_input_delay  {*}$outside -max 450 [get_ports {rsp_ready[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rsp_ready[*]}]

set_input_delay  {*}$outside -max 500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0   [get_ports {reg_ack reg_rdata[*]}]

# ------------------------------------------------------------------------------
# South: flash controller
# ------------------------------------------------------------------------------
set_input_delay  {*}$outside -max 550 [get_ports {fill_valid fill_data[*] fill_err}]
set_input_delay  {*}$outside -min 0   [get_ports {fill_valid fill_data[*] fill_err}]
set_output_delay {*}$outside -max 550 [get_ports fill_ready]
set_output_delay {*}$outside -min 0   [get_ports fill_ready]

set_output_delay {*}$outside -max 550 [get_ports {fetch_valid fetch_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {fetch_valid fetch_data[*]}]
set_input_delay  {*}$outside -max 550 [get_ports fetch_ready]
set_input_delay  {*}$outside -min 0   [get_ports fetch_ready]

# ------------------------------------------------------------------------------
# East: DRAM cache controller
# ------------------------------------------------------------------------------
set_output_delay {*}$outside -max 500 [get_ports {install_valid install_data[*] install_poison install_addr[*]}]
set_output_delay {*}$outside -min 0   [get_ports {install_valid install_data[*] install_poison install_addr[*]}]
set_input_delay  {*}$outside -max 500 [get_ports install_ready]
set_input_delay  {*}$outside -min 0   [get_ports install_ready]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------
# rst_n is asynchronous and reaches only the first stage of the spine's
# reset synchronizer, so it keeps a one-cycle bound instead of a budget.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Slice install_poison
# ------------------------------------------------------------------------------
# Every slice drives install_poison at 0 in the frozen design, so its timing
# view has no arc to that pin, and the landing flop of the bit in the install
# merge would be an endpoint that no path reaches. The case analysis states
# the slice's constant. The late change, where the slice drives the bit from
# a flop, must drop it.
set_case_analysis 0 [get_pins u_slice*/install_poison]

# ------------------------------------------------------------------------------
# Scan, south
# ------------------------------------------------------------------------------
# The tester drives and samples the scan ports within 20% of the period
set scan_budget [expr {0.2 * $period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]

# Functional use holds the scan enable low.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# The flow times the functional mode with scan_en left free, so that the
# shift paths get hold repair. scan_en changes only around a shift, which
# runs at 100 MHz, so the flow gives its paths the ten cycles of the shift
# period. The scan shift testbench asserts that scan_en stays steady for ten
# cycles around each change (a_scan_en_window in tb/scan_shift_tb.sv, run by
# make scan-shift). Sign-off times the same paths in mode shift, where
# scan_en is free and the shift period needs no exception.
if {$mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold  9  -from [get_ports scan_en]
}
