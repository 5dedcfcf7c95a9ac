name,figure,value
dcf_tile,bench_cycles,2550
dcf_tile,bench_latency_cycles,34
dcf_tile,bench_samples_per_cycle,8
dcf_tile,cell_area_um2,3250.77
dcf_tile,core_area_um2,4908.68
dcf_tile,die_area_um2,5255.33
dcf_tile,excepted_endpoints,517
dcf_tile,exceptions,3
dcf_tile,hold_slack_ns,0.009879
dcf_tile,period_ns,0.904224
dcf_tile,power_mw,11.458
dcf_tile,setup_slack_ns,0.012445
dcf_tile,synth_cells,23618
dcf_tile,timed_endpoints,9386
dcf_tile,wire_length_um,95063.7
recorder_dcf,bench_cycles,2550
recorder_dcf,bench_latency_cycles,34
recorder_dcf,bench_samples_per_cycle,8
recorder_dcf,cell_area_um2,2961.13
recorder_dcf,core_area_um2,97315.6
recorder_dcf,die_area_um2,98681.2
recorder_dcf,excepted_endpoints,578
recorder_dcf,exceptions,14
recorder_dcf,hold_slack_ns,0.002352
recorder_dcf,max_delays_ns,12.7127
recorder_dcf,period_ns,0.904224
recorder_dcf,power_mw,129.449
recorder_dcf,setup_slack_ns,0.013002
recorder_dcf,synth_cells,17154
recorder_dcf,timed_endpoints,17888
recorder_dcf,wire_length_um,223572
