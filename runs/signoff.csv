name,figure,value
cauca_slice,bench_fill_to_waiter_cycles,5
cauca_slice,bench_response_gbps,16
cauca_slice,bench_staged_read_cycles,5
cauca_slice,cell_area_um2,3835.39
cauca_slice,core_area_um2,11656.4
cauca_slice,die_area_um2,12140.5
cauca_slice,excepted_endpoints,0
cauca_slice,exceptions,2
cauca_slice,hold_slack_ns,0.005023
cauca_slice,period_ns,1
cauca_slice,power_mw,41.809
cauca_slice,setup_slack_ns,-0.017369
cauca_slice,synth_cells,24744
cauca_slice,timed_endpoints,19600
cauca_slice,wire_length_um,231714
