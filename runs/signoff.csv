name,figure,value
smmu_write,bench_cycles,6867
smmu_write,bench_hit_beats_per_cycle,1
smmu_write,bench_sync_ack_cycles,4
smmu_write,cell_area_um2,11574.2
smmu_write,core_area_um2,41264.9
smmu_write,die_area_um2,42494.3
smmu_write,excepted_endpoints,1280
smmu_write,exceptions,11
smmu_write,hold_slack_ns,0.005785
smmu_write,max_delays_ns,11.25
smmu_write,period_ns,1.25
smmu_write,power_mw,88.6181
smmu_write,setup_slack_ns,0.046777
smmu_write,synth_cells,51492
smmu_write,timed_endpoints,92541
smmu_write,wire_length_um,641075
smmu_write_eco1,bench_cycles,6867
smmu_write_eco1,bench_hit_beats_per_cycle,1
smmu_write_eco1,bench_sync_ack_cycles,4
smmu_write_eco1,bench_walk_reads_cache_off,72
smmu_write_eco1,bench_walk_reads_cache_on,16
smmu_write_eco1,cell_area_um2,11574.2
smmu_write_eco1,core_area_um2,41264.9
smmu_write_eco1,die_area_um2,42494.3
smmu_write_eco1,excepted_endpoints,1284
smmu_write_eco1,exceptions,11
smmu_write_eco1,hold_slack_ns,0.005785
smmu_write_eco1,max_delays_ns,11.25
smmu_write_eco1,period_ns,1.25
smmu_write_eco1,power_mw,88.6183
smmu_write_eco1,setup_slack_ns,0.047227
smmu_write_eco1,synth_cells,51598
smmu_write_eco1,timed_endpoints,92543
smmu_write_eco1,wire_length_um,641334
