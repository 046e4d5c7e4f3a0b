name,figure,value
crb_slice,bench_bank_msps,8000
crb_slice,bench_march_cycles,1367
crb_slice,bench_port_latency_cycles,11
crb_slice,bench_traffic_end_ns,5437
crb_slice,bench_traffic_start_ns,2436
crb_slice,cell_area_um2,4881.91
crb_slice,core_area_um2,10220.1
crb_slice,die_area_um2,10640.5
crb_slice,excepted_endpoints,0
crb_slice,exceptions,6
crb_slice,hold_slack_ns,0.008691
crb_slice,period_ns,1
crb_slice,power_mw,18.9593
crb_slice,setup_slack_ns,0.037099
crb_slice,synth_cells,29352
crb_slice,timed_endpoints,41938
crb_slice,wire_length_um,155377
crb_slice_1100mhz,bench_bank_msps,8811
crb_slice_1100mhz,bench_march_cycles,1367
crb_slice_1100mhz,bench_port_latency_cycles,11
crb_slice_1100mhz,bench_traffic_end_ns,5161
crb_slice_1100mhz,bench_traffic_start_ns,2436
crb_slice_1100mhz,cell_area_um2,4920.87
crb_slice_1100mhz,core_area_um2,10345.3
crb_slice_1100mhz,die_area_um2,10768.6
crb_slice_1100mhz,excepted_endpoints,0
crb_slice_1100mhz,exceptions,6
crb_slice_1100mhz,hold_slack_ns,0.010272
crb_slice_1100mhz,period_ns,0.908
crb_slice_1100mhz,power_mw,20.6785
crb_slice_1100mhz,setup_slack_ns,0.036296
crb_slice_1100mhz,synth_cells,29826
crb_slice_1100mhz,timed_endpoints,41938
crb_slice_1100mhz,wire_length_um,157774
crb_slice_eco,bench_bank_msps,8000
crb_slice_eco,bench_march_cycles,1367
crb_slice_eco,bench_port_latency_cycles,11
crb_slice_eco,bench_traffic_end_ns,5437
crb_slice_eco,bench_traffic_start_ns,2436
crb_slice_eco,cell_area_um2,4881.91
crb_slice_eco,core_area_um2,10220.1
crb_slice_eco,die_area_um2,10640.5
crb_slice_eco,excepted_endpoints,0
crb_slice_eco,exceptions,6
crb_slice_eco,hold_slack_ns,0.008691
crb_slice_eco,period_ns,1
crb_slice_eco,power_mw,18.9593
crb_slice_eco,setup_slack_ns,0.037099
crb_slice_eco,synth_cells,29057
crb_slice_eco,timed_endpoints,41938
crb_slice_eco,wire_length_um,155391
crb_top,bench_bank_msps,8000
crb_top,bench_march_cycles,1367
crb_top,bench_port_latency_cycles,11
crb_top,bench_traffic_end_ns,5437
crb_top,bench_traffic_start_ns,2436
crb_top,cell_area_um2,2750.85
crb_top,core_area_um2,105896
crb_top,die_area_um2,109593
crb_top,excepted_endpoints,356
crb_top,exceptions,12
crb_top,hold_slack_ns,0.011066
crb_top,max_delays_ns,1
crb_top,period_ns,1
crb_top,power_mw,159.959
crb_top,setup_slack_ns,0.089056
crb_top,synth_cells,13983
crb_top,timed_endpoints,26273
crb_top,wire_length_um,354706
crb_top_1100mhz,bench_bank_msps,8811
crb_top_1100mhz,bench_march_cycles,1367
crb_top_1100mhz,bench_port_latency_cycles,11
crb_top_1100mhz,bench_traffic_end_ns,5161
crb_top_1100mhz,bench_traffic_start_ns,2436
crb_top_1100mhz,cell_area_um2,2754.15
crb_top_1100mhz,core_area_um2,107001
crb_top_1100mhz,die_area_um2,110724
crb_top_1100mhz,excepted_endpoints,388
crb_top_1100mhz,exceptions,12
crb_top_1100mhz,hold_slack_ns,0.013202
crb_top_1100mhz,max_delays_ns,0.908
crb_top_1100mhz,period_ns,0.908
crb_top_1100mhz,power_mw,174.377
crb_top_1100mhz,setup_slack_ns,0.037831
crb_top_1100mhz,synth_cells,14004
crb_top_1100mhz,timed_endpoints,26285
crb_top_1100mhz,wire_length_um,347293
crb_top_eco,bench_bank_msps,8000
crb_top_eco,bench_march_cycles,1367
crb_top_eco,bench_port_latency_cycles,11
crb_top_eco,bench_traffic_end_ns,5437
crb_top_eco,bench_traffic_start_ns,2436
crb_top_eco,cell_area_um2,2715.2
crb_top_eco,core_area_um2,105896
crb_top_eco,die_area_um2,109593
crb_top_eco,excepted_endpoints,372
crb_top_eco,exceptions,12
crb_top_eco,hold_slack_ns,0.00129
crb_top_eco,max_delays_ns,1
crb_top_eco,period_ns,1
crb_top_eco,power_mw,159.698
crb_top_eco,setup_slack_ns,0.099988
crb_top_eco,synth_cells,14188
crb_top_eco,timed_endpoints,26251
crb_top_eco,wire_length_um,350753
