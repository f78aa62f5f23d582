# ==============================================================================
# cauca_slice.sdc : slice constraints, modes func, shift and flow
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

# The SRAM views exist at the typical point only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Request link
# ------------------------------------------------------------------------------
# From and to the spine's request queue for this slice
set_input_delay  {*}$outside -max 300 [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max 300 [get_ports req_ready]
set_output_delay {*}$outside -min 0   [get_ports req_ready]

# ------------------------------------------------------------------------------
# Response lane
# ------------------------------------------------------------------------------
# To and from the spine's response register of this lane
set_output_delay {*}$outside -max 300 [get_ports {rsp_valid rsp_data[*] rsp_err rsp_tag[*] rsp_last}]
set_output_delay {*}$outside -min 0   [get_ports {rsp_valid rsp_data[*] rsp_err rsp_tag[*] rsp_last}]
set_input_delay  {*}$outside -max 300 [get_ports rsp_ready]
set_input_delay  {*}$outside -min 0   [get_ports rsp_ready]

# ------------------------------------------------------------------------------
# Fetch link
# ------------------------------------------------------------------------------
# To and from the spine's fetch merge
set_output_delay {*}$outside -max 300 [get_ports {fetch_valid fetch_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {fetch_valid fetch_data[*]}]
set_input_delay  {*}$outside -max 300 [get_ports fetch_ready]
set_input_delay  {*}$outside -min 0   [get_ports fetch_ready]

# ------------------------------------------------------------------------------
# Fill link
# ------------------------------------------------------------------------------
# From and to the spine's fill route register
set_input_delay  {*}$outside -max 300 [get_ports {fill_valid fill_data[*] fill_err}]
set_input_delay  {*}$outside -min 0   [get_ports {fill_valid fill_data[*] fill_err}]
set_output_delay {*}$outside -max 300 [get_ports fill_ready]
set_output_delay {*}$outside -min 0   [get_ports fill_ready]

# ------------------------------------------------------------------------------
# Install link
# ------------------------------------------------------------------------------
# To and from the spine's install merge
set_output_delay {*}$outside -max 300 [get_ports {install_valid install_data[*] install_poison install_addr[*]}]
set_output_delay {*}$outside -min 0   [get_ports {install_valid install_data[*] install_poison install_addr[*]}]
set_input_delay  {*}$outside -max 300 [get_ports {install_ready install_done}]
set_input_delay  {*}$outside -min 0   [get_ports {install_ready install_done}]

# ------------------------------------------------------------------------------
# Register file and events
# ------------------------------------------------------------------------------
# From the WINDOW register and to the event counters
set_input_delay  {*}$outside -max 300 [get_ports {cfg_window[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {cfg_window[*]}]
set_output_delay {*}$outside -max 300 [get_ports {evt_*}]
set_output_delay {*}$outside -min 0   [get_ports {evt_*}]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------
# From the spine's reset pipeline register beside the slice, leaving the
# slice room for its reset fan-out
set_input_delay  {*}$outside -max 250 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The enable comes from the top's south edge through the spine, leaving the
# slice room for its enable fan-out
set_input_delay  {*}$outside -max 500 [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]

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

# The tester's 20% of the period at the top plus the route through the spine
set scan_budget [expr {0.4 * $period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]
