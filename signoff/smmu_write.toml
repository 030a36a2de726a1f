include = ["signoff/smmu_write.limits.toml", "signoff/smmu_write.common.toml"]
design = "design.json"

[files]
synth = "build/synth/smmu_write.v"
def = "build/pnr/final.def"
gds = "build/pnr/smmu_write.gds"

# read counts of the fixed sequence of misses in the interface
# specification, section Caching (bench run walk_cache)
[[goal]]
figure = "bench_walk_reads_cache_on"
min = 16
max = 16

[[goal]]
figure = "bench_walk_reads_cache_off"
min = 72
max = 72

# power and area of release 1.4, against 88.6 mW and 11,557.8 um2 of release 1.3
[[goal]]
figure = "power_mw"
max = 72

[[goal]]
figure = "cell_area_um2"
max = 11300
