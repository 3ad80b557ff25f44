name,figure,value
bpe_tile,bench_tile_latency,12
bpe_tile,bench_tile_macs_per_cycle,11.81
bpe_tile,bench_workload_end_ns,985
bpe_tile,bench_workload_start_ns,11
bpe_tile,cell_area_um2,4349.24
bpe_tile,core_area_um2,7155.95
bpe_tile,die_area_um2,7552.7
bpe_tile,excepted_endpoints,0
bpe_tile,exceptions,2
bpe_tile,hold_slack_ns,0.00718
bpe_tile,period_ns,1.176
bpe_tile,power_mw,7.82377
bpe_tile,setup_slack_ns,0.03995
bpe_tile,synth_cells,30130
bpe_tile,timed_endpoints,14824
bpe_tile,wire_length_um,160523
bpe_top,bench_macs_per_cycle,94.74
bpe_top,bench_workload_from_ns,1296.54
bpe_top,bench_workload_to_ns,2820.64
bpe_top,cell_area_um2,3879.23
bpe_top,core_area_um2,121559
bpe_top,die_area_um2,124043
bpe_top,excepted_endpoints,374
bpe_top,exceptions,10
bpe_top,hold_slack_ns,0.008447
bpe_top,max_delays_ns,1.176
bpe_top,period_ns,1.176
bpe_top,power_mw,145.52
bpe_top,setup_slack_ns,0.047841
bpe_top,synth_cells,11439
bpe_top,timed_endpoints,31292
bpe_top,wire_length_um,798461
bpe_top_eco,bench_macs_per_cycle,94.74
bpe_top_eco,bench_workload_from_ns,1296.54
bpe_top_eco,bench_workload_to_ns,2820.64
bpe_top_eco,cell_area_um2,3842.72
bpe_top_eco,core_area_um2,121559
bpe_top_eco,die_area_um2,124043
bpe_top_eco,excepted_endpoints,374
bpe_top_eco,exceptions,10
bpe_top_eco,hold_slack_ns,0.009312
bpe_top_eco,max_delays_ns,1.176
bpe_top_eco,period_ns,1.176
bpe_top_eco,power_mw,144.826
bpe_top_eco,setup_slack_ns,0.033462
bpe_top_eco,synth_cells,11420
bpe_top_eco,timed_endpoints,31286
bpe_top_eco,wire_length_um,791293
