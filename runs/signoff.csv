name,figure,value
btr_tile,bench_pass_cycles,67
btr_tile,bench_rows_per_pass,48
btr_tile,cell_area_um2,3635.48
btr_tile,core_area_um2,6044.58
btr_tile,die_area_um2,6415.2
btr_tile,excepted_endpoints,0
btr_tile,exceptions,3
btr_tile,hold_slack_ns,0.00717
btr_tile,period_ns,0.666667
btr_tile,power_mw,18.3883
btr_tile,setup_slack_ns,0.017282
btr_tile,synth_cells,19362
btr_tile,timed_endpoints,23180
btr_tile,wire_length_um,120150
