name,figure,value
girvan_zc,bench_cycles,13374
girvan_zc,bench_hit_sectors_per_kcycle,4000
girvan_zc,bench_mem_sectors_per_kcycle,489
girvan_zc,bench_workload_hit_from_ns,2178
girvan_zc,bench_workload_hit_to_ns,5777
girvan_zc,bench_workload_miss_from_ns,5777
girvan_zc,bench_workload_miss_to_ns,11789
girvan_zc,cell_area_um2,12947.2
girvan_zc,core_area_um2,48037.5
girvan_zc,die_area_um2,49045.8
girvan_zc,excepted_endpoints,680
girvan_zc,exceptions,15
girvan_zc,hold_slack_ns,0.009053
girvan_zc,max_delays_ns,15.8889
girvan_zc,period_ns,0.888889
girvan_zc,power_mw,109.726
girvan_zc,setup_slack_ns,0.048634
girvan_zc,synth_cells,58703
girvan_zc,timed_endpoints,85376
girvan_zc,wire_length_um,1.12259e+06
