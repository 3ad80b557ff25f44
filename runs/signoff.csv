name,figure,value
bpe_tile,bench_tile_latency,12
bpe_tile,bench_tile_macs_per_cycle,11.81
bpe_tile,bench_workload_end_ns,985
bpe_tile,bench_workload_start_ns,11
bpe_tile,cell_area_um2,4752.69
bpe_tile,core_area_um2,7952.19
bpe_tile,die_area_um2,8370.11
bpe_tile,excepted_endpoints,0
bpe_tile,exceptions,2
bpe_tile,hold_slack_ns,0.004141
bpe_tile,period_ns,1.176
bpe_tile,power_mw,8.57342
bpe_tile,setup_slack_ns,0.033874
bpe_tile,synth_cells,33227
bpe_tile,timed_endpoints,16166
bpe_tile,wire_length_um,158238
