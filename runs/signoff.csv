name,figure,value
dcf_tile,bench_cycles,2550
dcf_tile,bench_latency_cycles,34
dcf_tile,bench_samples_per_cycle,8
dcf_tile,cell_area_um2,3165.03
dcf_tile,core_area_um2,4597.02
dcf_tile,die_area_um2,4926.87
dcf_tile,excepted_endpoints,517
dcf_tile,exceptions,3
dcf_tile,hold_slack_ns,0.009822
dcf_tile,period_ns,0.904224
dcf_tile,power_mw,11.3015
dcf_tile,setup_slack_ns,0.00842
dcf_tile,synth_cells,23618
dcf_tile,timed_endpoints,9386
dcf_tile,wire_length_um,92850.8
recorder_dcf,bench_cycles,2550
recorder_dcf,bench_latency_cycles,34
recorder_dcf,bench_samples_per_cycle,8
recorder_dcf,cell_area_um2,3036.08
recorder_dcf,core_area_um2,91112.2
recorder_dcf,die_area_um2,92440.5
recorder_dcf,excepted_endpoints,33
recorder_dcf,exceptions,11
recorder_dcf,hold_slack_ns,0.008284
recorder_dcf,max_delays_ns,12.7127
recorder_dcf,period_ns,0.904224
recorder_dcf,power_mw,128.136
recorder_dcf,setup_slack_ns,0.007404
recorder_dcf,synth_cells,16924
recorder_dcf,timed_endpoints,17732
recorder_dcf,wire_length_um,213756
