name,figure,value
dcoh,bench_back_invalidates_per_cycle,1
dcoh,bench_host_to_memory_cycles,12
dcoh,bench_requests_per_cycle,2
dcoh,bench_slice_lookup_cycles,32
dcoh,bench_tracker_peak,7
dcoh,cell_area_um2,4800.98
dcoh,core_area_um2,251478
dcoh,die_area_um2,253764
dcoh,excepted_endpoints,3030
dcoh,exceptions,15
dcoh,hold_slack_ns,0.008228
dcoh,max_delays_ns,33.528
dcoh,period_ns,1.176
dcoh,power_mw,253.728
dcoh,setup_slack_ns,0.09266
dcoh,synth_cells,20597
dcoh,timed_endpoints,42521
dcoh,wire_length_um,755284
dcoh_slice,bench_back_invalidates_per_cycle,1
dcoh_slice,bench_host_to_memory_cycles,12
dcoh_slice,bench_requests_per_cycle,2
dcoh_slice,bench_slice_lookup_cycles,32
dcoh_slice,bench_tracker_peak,7
dcoh_slice,cell_area_um2,7230.83
dcoh_slice,core_area_um2,25290.5
dcoh_slice,die_area_um2,25814.1
dcoh_slice,excepted_endpoints,2390
dcoh_slice,exceptions,10
dcoh_slice,hold_slack_ns,0.006743
dcoh_slice,max_delays_ns,11.176
dcoh_slice,period_ns,1.176
dcoh_slice,power_mw,30.8086
dcoh_slice,setup_slack_ns,0.075519
dcoh_slice,synth_cells,32844
dcoh_slice,timed_endpoints,59779
dcoh_slice,wire_length_um,346225
