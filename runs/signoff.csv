name,figure,value
dcoh,bench_back_invalidates_per_cycle,1
dcoh,bench_host_to_memory_cycles,12
dcoh,bench_requests_per_cycle,2
dcoh,bench_slice_lookup_cycles,32
dcoh,bench_tracker_peak,7
dcoh,cell_area_um2,4928.97
dcoh,core_area_um2,251478
dcoh,die_area_um2,253764
dcoh,excepted_endpoints,3044
dcoh,exceptions,16
dcoh,hold_slack_ns,0.005034
dcoh,max_delays_ns,33.528
dcoh,period_ns,1.176
dcoh,power_mw,260.246
dcoh,setup_slack_ns,0.129371
dcoh,synth_cells,20112
dcoh,timed_endpoints,42534
dcoh,wire_length_um,737354
dcoh_1ghz,bench_back_invalidates_per_cycle,1
dcoh_1ghz,bench_host_to_memory_cycles,12
dcoh_1ghz,bench_requests_per_cycle,2
dcoh_1ghz,bench_slice_lookup_cycles,32
dcoh_1ghz,bench_tracker_peak,7
dcoh_1ghz,cell_area_um2,4928.97
dcoh_1ghz,core_area_um2,251478
dcoh_1ghz,die_area_um2,253764
dcoh_1ghz,excepted_endpoints,3044
dcoh_1ghz,exceptions,16
dcoh_1ghz,hold_slack_ns,0.005034
dcoh_1ghz,max_delays_ns,33
dcoh_1ghz,period_ns,1
dcoh_1ghz,power_mw,304.25
dcoh_1ghz,setup_slack_ns,0.025474
dcoh_1ghz,synth_cells,20112
dcoh_1ghz,timed_endpoints,42534
dcoh_1ghz,wire_length_um,737354
dcoh_eco,bench_back_invalidates_per_cycle,1
dcoh_eco,bench_host_to_memory_cycles,12
dcoh_eco,bench_requests_per_cycle,2
dcoh_eco,bench_slice_lookup_cycles,32
dcoh_eco,bench_tracker_peak,7
dcoh_eco,cell_area_um2,4800.98
dcoh_eco,core_area_um2,251478
dcoh_eco,die_area_um2,253764
dcoh_eco,excepted_endpoints,3030
dcoh_eco,exceptions,15
dcoh_eco,hold_slack_ns,0.008228
dcoh_eco,max_delays_ns,33.528
dcoh_eco,period_ns,1.176
dcoh_eco,power_mw,253.326
dcoh_eco,setup_slack_ns,0.092675
dcoh_eco,synth_cells,20597
dcoh_eco,timed_endpoints,42521
dcoh_eco,wire_length_um,755284
dcoh_slice,bench_back_invalidates_per_cycle,1
dcoh_slice,bench_host_to_memory_cycles,12
dcoh_slice,bench_requests_per_cycle,2
dcoh_slice,bench_slice_lookup_cycles,32
dcoh_slice,bench_tracker_peak,7
dcoh_slice,cell_area_um2,7446.3
dcoh_slice,core_area_um2,25290.5
dcoh_slice,die_area_um2,25814.1
dcoh_slice,excepted_endpoints,2424
dcoh_slice,exceptions,10
dcoh_slice,hold_slack_ns,0.004848
dcoh_slice,max_delays_ns,11.176
dcoh_slice,period_ns,1.176
dcoh_slice,power_mw,31.5606
dcoh_slice,setup_slack_ns,0.153601
dcoh_slice,synth_cells,34707
dcoh_slice,timed_endpoints,60622
dcoh_slice,wire_length_um,360975
dcoh_slice_1ghz,bench_back_invalidates_per_cycle,1
dcoh_slice_1ghz,bench_host_to_memory_cycles,12
dcoh_slice_1ghz,bench_requests_per_cycle,2
dcoh_slice_1ghz,bench_slice_lookup_cycles,32
dcoh_slice_1ghz,bench_tracker_peak,7
dcoh_slice_1ghz,cell_area_um2,7446.3
dcoh_slice_1ghz,core_area_um2,25290.5
dcoh_slice_1ghz,die_area_um2,25814.1
dcoh_slice_1ghz,excepted_endpoints,2424
dcoh_slice_1ghz,exceptions,10
dcoh_slice_1ghz,hold_slack_ns,0.004848
dcoh_slice_1ghz,max_delays_ns,11
dcoh_slice_1ghz,period_ns,1
dcoh_slice_1ghz,power_mw,36.9165
dcoh_slice_1ghz,setup_slack_ns,0.054286
dcoh_slice_1ghz,synth_cells,34707
dcoh_slice_1ghz,timed_endpoints,60622
dcoh_slice_1ghz,wire_length_um,360975
dcoh_slice_eco,bench_back_invalidates_per_cycle,1
dcoh_slice_eco,bench_host_to_memory_cycles,12
dcoh_slice_eco,bench_requests_per_cycle,2
dcoh_slice_eco,bench_slice_lookup_cycles,32
dcoh_slice_eco,bench_tracker_peak,7
dcoh_slice_eco,cell_area_um2,7301.97
dcoh_slice_eco,core_area_um2,25290.5
dcoh_slice_eco,die_area_um2,25814.1
dcoh_slice_eco,excepted_endpoints,2390
dcoh_slice_eco,exceptions,10
dcoh_slice_eco,hold_slack_ns,0.006733
dcoh_slice_eco,max_delays_ns,11.176
dcoh_slice_eco,period_ns,1.176
dcoh_slice_eco,power_mw,30.7713
dcoh_slice_eco,setup_slack_ns,0.026481
dcoh_slice_eco,synth_cells,33834
dcoh_slice_eco,timed_endpoints,59779
dcoh_slice_eco,wire_length_um,350886
