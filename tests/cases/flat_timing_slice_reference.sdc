# ==============================================================================
# flat_timing_slice_reference.sdc : port delay counted from a slice register
# ==============================================================================
# The reference pin lies in u_slice0, whose flops sit later than the spine's,
# so the check must refuse it as the top's port reference.
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 400 -clock clk -reference_pin [get_pins u_slice0/evt_miss_reg/CLK] [get_ports req_valid]
