name,figure,value
crb_slice,bench_bank_msps,8000
crb_slice,bench_march_cycles,1367
crb_slice,bench_port_latency_cycles,11
crb_slice,bench_traffic_end_ns,5437
crb_slice,bench_traffic_start_ns,2436
crb_slice,cell_area_um2,5207.28
crb_slice,core_area_um2,9116.87
crb_slice,die_area_um2,9534.45
crb_slice,excepted_endpoints,0
crb_slice,exceptions,7
crb_slice,hold_slack_ns,0.016146
crb_slice,period_ns,1
crb_slice,power_mw,42.5949
crb_slice,setup_slack_ns,0.041777
crb_slice,synth_cells,29214
crb_slice,timed_endpoints,35917
crb_slice,wire_length_um,148906
