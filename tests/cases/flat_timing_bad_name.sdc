# ==============================================================================
# flat_timing_bad_name.sdc : constraints with a port that does not exist
# ==============================================================================
create_clock -name clk -period 1000 [get_ports clk]
set_load 10 [get_ports no_such_port]
