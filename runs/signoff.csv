name,figure,value
dcoh_slice,bench_back_invalidates_per_cycle,1
dcoh_slice,bench_host_to_memory_cycles,12
dcoh_slice,bench_requests_per_cycle,2
dcoh_slice,bench_tracker_peak,15
dcoh_slice,cell_area_um2,7331.67
dcoh_slice,core_area_um2,25290.5
dcoh_slice,die_area_um2,25814.1
dcoh_slice,excepted_endpoints,3295
dcoh_slice,exceptions,12
dcoh_slice,hold_slack_ns,0.006812
dcoh_slice,max_delays_ns,11.176
dcoh_slice,period_ns,1.176
dcoh_slice,power_mw,29.5944
dcoh_slice,setup_slack_ns,0.088991
dcoh_slice,synth_cells,31784
dcoh_slice,timed_endpoints,56871
dcoh_slice,wire_length_um,339746
