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
