name,figure,value
btr_tile,bench_pass_cycles,67
btr_tile,bench_rows_per_pass,48
btr_tile,bench_toggle_end_ns,1080.25
btr_tile,bench_toggle_start_ns,7.326
btr_tile,cell_area_um2,3635.48
btr_tile,core_area_um2,6044.58
btr_tile,die_area_um2,6415.2
btr_tile,excepted_endpoints,0
btr_tile,exceptions,3
btr_tile,hold_slack_ns,0.00717
btr_tile,period_ns,0.666667
btr_tile,power_mw,18.5949
btr_tile,setup_slack_ns,0.017282
btr_tile,synth_cells,19362
btr_tile,timed_endpoints,23180
btr_tile,wire_length_um,120150
btr_top,bench_flush_alloc_end_ns,666.7
btr_top,bench_flush_alloc_start_ns,634.7
btr_top,bench_rows_per_pass,48
btr_top,bench_run_cycles,223
btr_top,bench_sof_latency_cycles,7
btr_top,cell_area_um2,12075.1
btr_top,core_area_um2,120880
btr_top,die_area_um2,121168
btr_top,excepted_endpoints,600
btr_top,exceptions,15
btr_top,hold_slack_ns,0.009253
btr_top,max_delays_ns,1.666
btr_top,period_ns,0.666667
btr_top,power_mw,256.851
btr_top,run_cycles_over_target,-1
btr_top,setup_slack_ns,0.024517
btr_top,synth_cells,55688
btr_top,timed_endpoints,101616
btr_top,wire_length_um,736936
