name,figure,value
smmu_write,bench_cycles,6892
smmu_write,bench_hit_beats_per_cycle,1
smmu_write,bench_sync_ack_cycles,4
smmu_write,bench_walk_reads_cache_off,72
smmu_write,bench_walk_reads_cache_on,16
smmu_write,cell_area_um2,11084.4
smmu_write,core_area_um2,41264.9
smmu_write,die_area_um2,42494.3
smmu_write,excepted_endpoints,1284
smmu_write,exceptions,11
smmu_write,hold_slack_ns,0.00336
smmu_write,max_delays_ns,11.25
smmu_write,period_ns,1.25
smmu_write,power_mw,68.589
smmu_write,setup_slack_ns,0.095751
smmu_write,synth_cells,50765
smmu_write,timed_endpoints,87135
smmu_write,wire_length_um,622381
smmu_write_1ghz,bench_cycles,6903
smmu_write_1ghz,bench_hit_beats_per_cycle,1
smmu_write_1ghz,bench_sync_ack_cycles,4
smmu_write_1ghz,bench_walk_reads_cache_off,72
smmu_write_1ghz,bench_walk_reads_cache_on,16
smmu_write_1ghz,cell_area_um2,11311.9
smmu_write_1ghz,core_area_um2,41264.9
smmu_write_1ghz,die_area_um2,42494.3
smmu_write_1ghz,excepted_endpoints,1284
smmu_write_1ghz,exceptions,11
smmu_write_1ghz,hold_slack_ns,0.003816
smmu_write_1ghz,max_delays_ns,11
smmu_write_1ghz,period_ns,1
smmu_write_1ghz,power_mw,86.0679
smmu_write_1ghz,setup_slack_ns,0.015184
smmu_write_1ghz,synth_cells,50782
smmu_write_1ghz,timed_endpoints,87135
smmu_write_1ghz,wire_length_um,616386
