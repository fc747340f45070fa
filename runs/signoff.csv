name,figure,value
rata_wge,bench_cycles_per_block,2054
rata_wge,bench_cycles_per_block_padded,2056
rata_wge,bench_cycles_per_block_padded12,2059
rata_wge,bench_cycles_per_block_padded75,2135
rata_wge,bench_cycles_per_block_short,2068
rata_wge,cell_area_um2,4947.78
rata_wge,core_area_um2,154588
rata_wge,die_area_um2,156396
rata_wge,excepted_endpoints,314
rata_wge,exceptions,16
rata_wge,hold_slack_ns,0.00875
rata_wge,max_delays_ns,11.111
rata_wge,period_ns,1.111
rata_wge,power_mw,427.678
rata_wge,setup_slack_ns,0.013162
rata_wge,synth_cells,22566
rata_wge,timed_endpoints,23288
rata_wge,wire_length_um,520809
rata_wge_eco1,bench_cycles_per_block,2054
rata_wge_eco1,bench_cycles_per_block_padded,2056
rata_wge_eco1,bench_cycles_per_block_short,2068
rata_wge_eco1,cell_area_um2,4920.5
rata_wge_eco1,core_area_um2,154588
rata_wge_eco1,die_area_um2,156396
rata_wge_eco1,excepted_endpoints,318
rata_wge_eco1,exceptions,16
rata_wge_eco1,hold_slack_ns,0.009051
rata_wge_eco1,max_delays_ns,11.111
rata_wge_eco1,period_ns,1.111
rata_wge_eco1,power_mw,427.688
rata_wge_eco1,setup_slack_ns,0.006909
rata_wge_eco1,synth_cells,22430
rata_wge_eco1,timed_endpoints,23290
rata_wge_eco1,wire_length_um,531984
wge_part,bench_cycles_per_block,2054
wge_part,bench_cycles_per_block_padded,2056
wge_part,bench_cycles_per_block_padded12,2059
wge_part,bench_cycles_per_block_padded75,2135
wge_part,bench_cycles_per_block_short,2068
wge_part,cell_area_um2,4090.26
wge_part,core_area_um2,10983.8
wge_part,die_area_um2,11413
wge_part,excepted_endpoints,12
wge_part,exceptions,8
wge_part,hold_slack_ns,0.005623
wge_part,max_delays_ns,11.111
wge_part,period_ns,1.111
wge_part,power_mw,51.5715
wge_part,setup_slack_ns,0.023191
wge_part,synth_cells,27527
wge_part,timed_endpoints,18772
wge_part,wire_length_um,170885
