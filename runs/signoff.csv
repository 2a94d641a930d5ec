name,figure,value
girvan_zc,bench_cycles,11747
girvan_zc,bench_evict_stream_sectors_per_kcycle,838
girvan_zc,bench_hit_sectors_per_kcycle,4000
girvan_zc,bench_mem_sectors_per_kcycle,596
girvan_zc,bench_miss_read_write_sectors_per_kcycle,518.6
girvan_zc,bench_miss_read_write_tiles_per_kcycle,43.2
girvan_zc,bench_miss_returns_per_kcycle,686
girvan_zc,bench_set_writes_empty_cycles,0
girvan_zc,bench_set_writes_sectors_per_kcycle,1000
girvan_zc,bench_victim_writes_empty_cycles,0
girvan_zc,bench_victim_writes_sectors_per_kcycle,1000
girvan_zc,bench_workload_hit_from_ns,1836
girvan_zc,bench_workload_hit_to_ns,5435
girvan_zc,bench_workload_miss_from_ns,5435
girvan_zc,bench_workload_miss_to_ns,10348
girvan_zc,bench_writeback_hit_stream_gap_cycles,0
girvan_zc,bench_writeback_sectors_per_kcycle,1000
girvan_zc,bench_writeback_stream_writes2_per_kcycle,500
girvan_zc,bench_writeback_stream_writes4_per_kcycle,375
girvan_zc,cell_area_um2,13198.9
girvan_zc,core_area_um2,48037.5
girvan_zc,die_area_um2,49045.8
girvan_zc,excepted_endpoints,680
girvan_zc,exceptions,15
girvan_zc,hold_slack_ns,0.005685
girvan_zc,max_delays_ns,15.8889
girvan_zc,period_ns,0.888889
girvan_zc,power_mw,112.1
girvan_zc,setup_slack_ns,0.04709
girvan_zc,synth_cells,59836
girvan_zc,timed_endpoints,90842
girvan_zc,wire_length_um,1.19384e+06
girvan_zc_1g25,bench_cycles,11758
girvan_zc_1g25,bench_evict_stream_sectors_per_kcycle,838
girvan_zc_1g25,bench_hit_sectors_per_kcycle,4000
girvan_zc_1g25,bench_mem_sectors_per_kcycle,594
girvan_zc_1g25,bench_miss_read_write_sectors_per_kcycle,518.8
girvan_zc_1g25,bench_miss_read_write_tiles_per_kcycle,43.2
girvan_zc_1g25,bench_miss_returns_per_kcycle,692.8
girvan_zc_1g25,bench_set_writes_empty_cycles,0
girvan_zc_1g25,bench_set_writes_sectors_per_kcycle,1000
girvan_zc_1g25,bench_victim_writes_empty_cycles,0
girvan_zc_1g25,bench_victim_writes_sectors_per_kcycle,1000
girvan_zc_1g25,bench_workload_hit_from_ns,1642
girvan_zc_1g25,bench_workload_hit_to_ns,4885
girvan_zc_1g25,bench_workload_miss_from_ns,4885
girvan_zc_1g25,bench_workload_miss_to_ns,9332
girvan_zc_1g25,bench_writeback_hit_stream_gap_cycles,0
girvan_zc_1g25,bench_writeback_sectors_per_kcycle,1000
girvan_zc_1g25,bench_writeback_stream_writes2_per_kcycle,500
girvan_zc_1g25,bench_writeback_stream_writes4_per_kcycle,375
girvan_zc_1g25,cell_area_um2,13313.1
girvan_zc_1g25,core_area_um2,48037.5
girvan_zc_1g25,die_area_um2,49045.8
girvan_zc_1g25,excepted_endpoints,680
girvan_zc_1g25,exceptions,15
girvan_zc_1g25,hold_slack_ns,0.005607
girvan_zc_1g25,max_delays_ns,15.8
girvan_zc_1g25,period_ns,0.8
girvan_zc_1g25,power_mw,123.954
girvan_zc_1g25,setup_slack_ns,0.019287
girvan_zc_1g25,synth_cells,59832
girvan_zc_1g25,timed_endpoints,90842
girvan_zc_1g25,wire_length_um,1.19221e+06
girvan_zc_eco,bench_cycles,11747
girvan_zc_eco,bench_evict_stream_sectors_per_kcycle,838
girvan_zc_eco,bench_hit_sectors_per_kcycle,4000
girvan_zc_eco,bench_mem_sectors_per_kcycle,596
girvan_zc_eco,bench_miss_read_write_sectors_per_kcycle,518.6
girvan_zc_eco,bench_miss_read_write_tiles_per_kcycle,43.2
girvan_zc_eco,bench_miss_returns_per_kcycle,686
girvan_zc_eco,bench_set_writes_empty_cycles,0
girvan_zc_eco,bench_set_writes_sectors_per_kcycle,1000
girvan_zc_eco,bench_victim_writes_empty_cycles,0
girvan_zc_eco,bench_victim_writes_sectors_per_kcycle,1000
girvan_zc_eco,bench_workload_hit_from_ns,1836
girvan_zc_eco,bench_workload_hit_to_ns,5435
girvan_zc_eco,bench_workload_miss_from_ns,5435
girvan_zc_eco,bench_workload_miss_to_ns,10348
girvan_zc_eco,bench_writeback_hit_stream_gap_cycles,0
girvan_zc_eco,bench_writeback_sectors_per_kcycle,1000
girvan_zc_eco,bench_writeback_stream_writes2_per_kcycle,500
girvan_zc_eco,bench_writeback_stream_writes4_per_kcycle,375
girvan_zc_eco,cell_area_um2,13206.2
girvan_zc_eco,core_area_um2,48037.5
girvan_zc_eco,die_area_um2,49045.8
girvan_zc_eco,eco_cells_added_moved,52
girvan_zc_eco,excepted_endpoints,680
girvan_zc_eco,exceptions,15
girvan_zc_eco,hold_slack_ns,0.005049
girvan_zc_eco,max_delays_ns,15.8889
girvan_zc_eco,period_ns,0.888889
girvan_zc_eco,power_mw,112.125
girvan_zc_eco,setup_slack_ns,0.04373
girvan_zc_eco,synth_cells,60079
girvan_zc_eco,timed_endpoints,90874
girvan_zc_eco,wire_length_um,1.19448e+06
girvan_zc_eco_metal,bench_cycles,11747
girvan_zc_eco_metal,bench_evict_stream_sectors_per_kcycle,838
girvan_zc_eco_metal,bench_hit_sectors_per_kcycle,4000
girvan_zc_eco_metal,bench_mem_sectors_per_kcycle,596
girvan_zc_eco_metal,bench_miss_read_write_sectors_per_kcycle,518.6
girvan_zc_eco_metal,bench_miss_read_write_tiles_per_kcycle,43.2
girvan_zc_eco_metal,bench_miss_returns_per_kcycle,686
girvan_zc_eco_metal,bench_set_writes_empty_cycles,0
girvan_zc_eco_metal,bench_set_writes_sectors_per_kcycle,1000
girvan_zc_eco_metal,bench_victim_writes_empty_cycles,0
girvan_zc_eco_metal,bench_victim_writes_sectors_per_kcycle,1000
girvan_zc_eco_metal,bench_workload_hit_from_ns,1836
girvan_zc_eco_metal,bench_workload_hit_to_ns,5435
girvan_zc_eco_metal,bench_workload_miss_from_ns,5435
girvan_zc_eco_metal,bench_workload_miss_to_ns,10348
girvan_zc_eco_metal,bench_writeback_hit_stream_gap_cycles,0
girvan_zc_eco_metal,bench_writeback_sectors_per_kcycle,1000
girvan_zc_eco_metal,bench_writeback_stream_writes2_per_kcycle,500
girvan_zc_eco_metal,bench_writeback_stream_writes4_per_kcycle,375
girvan_zc_eco_metal,cell_area_um2,13198.9
girvan_zc_eco_metal,core_area_um2,48037.5
girvan_zc_eco_metal,die_area_um2,49045.8
girvan_zc_eco_metal,eco_cells_added_moved,0
girvan_zc_eco_metal,excepted_endpoints,680
girvan_zc_eco_metal,exceptions,15
girvan_zc_eco_metal,hold_slack_ns,0.0059
girvan_zc_eco_metal,max_delays_ns,15.8889
girvan_zc_eco_metal,period_ns,0.888889
girvan_zc_eco_metal,power_mw,112.122
girvan_zc_eco_metal,setup_slack_ns,0.046932
girvan_zc_eco_metal,synth_cells,60079
girvan_zc_eco_metal,timed_endpoints,90874
girvan_zc_eco_metal,wire_length_um,1.19455e+06
