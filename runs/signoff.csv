name,figure,value
cauca_mshr,bench_reset_ready_cycles,5
cauca_mshr,bench_response_gbps,64
cauca_mshr,cell_area_um2,4237.55
cauca_mshr,core_area_um2,63908.4
cauca_mshr,die_area_um2,63908.4
cauca_mshr,excepted_endpoints,4
cauca_mshr,exceptions,4
cauca_mshr,hold_slack_ns,0.002944
cauca_mshr,max_delays_ns,1
cauca_mshr,period_ns,1
cauca_mshr,power_mw,184.533
cauca_mshr,setup_slack_ns,0.031492
cauca_mshr,synth_cells,20553
cauca_mshr,timed_endpoints,34255
cauca_mshr,wire_length_um,392332
cauca_mshr_eco,bench_reset_ready_cycles,5
cauca_mshr_eco,bench_response_gbps,64
cauca_mshr_eco,cell_area_um2,4237.55
cauca_mshr_eco,core_area_um2,63908.4
cauca_mshr_eco,die_area_um2,63908.4
cauca_mshr_eco,excepted_endpoints,4
cauca_mshr_eco,exceptions,4
cauca_mshr_eco,hold_slack_ns,0.002944
cauca_mshr_eco,max_delays_ns,1
cauca_mshr_eco,period_ns,1
cauca_mshr_eco,power_mw,185.782
cauca_mshr_eco,setup_slack_ns,0.031492
cauca_mshr_eco,synth_cells,20553
cauca_mshr_eco,timed_endpoints,34263
cauca_mshr_eco,wire_length_um,392332
cauca_slice,bench_fill_to_waiter_cycles,5
cauca_slice,bench_response_gbps,16
cauca_slice,bench_staged_read_cycles,5
cauca_slice,cell_area_um2,3939.82
cauca_slice,core_area_um2,11656.4
cauca_slice,die_area_um2,12140.5
cauca_slice,excepted_endpoints,0
cauca_slice,exceptions,1
cauca_slice,hold_slack_ns,0.00223
cauca_slice,period_ns,1
cauca_slice,power_mw,44.3022
cauca_slice,setup_slack_ns,0.009949
cauca_slice,synth_cells,26089
cauca_slice,timed_endpoints,25668
cauca_slice,wire_length_um,246994
cauca_slice_eco,bench_fill_to_waiter_cycles,5
cauca_slice_eco,bench_poison_fill_to_waiter_cycles,5
cauca_slice_eco,bench_poison_staged_read_cycles,5
cauca_slice_eco,bench_response_gbps,16
cauca_slice_eco,bench_staged_read_cycles,5
cauca_slice_eco,cell_area_um2,4316.51
cauca_slice_eco,core_area_um2,11656.4
cauca_slice_eco,die_area_um2,12140.5
cauca_slice_eco,excepted_endpoints,0
cauca_slice_eco,exceptions,1
cauca_slice_eco,hold_slack_ns,0.004877
cauca_slice_eco,period_ns,1
cauca_slice_eco,power_mw,44.657
cauca_slice_eco,setup_slack_ns,0.007517
cauca_slice_eco,synth_cells,27123
cauca_slice_eco,timed_endpoints,27081
cauca_slice_eco,wire_length_um,285265
