# Release 1.2: CTRL.WALK_CACHE_OFF, made in metal only with the spare cells
# on the routed layout of release 1.1
include = ["signoff/smmu_write.limits.toml", "signoff/smmu_write.common.toml"]
design = "eco/walk_cache_off/design.json"

[files]
synth = "build/eco/synth/smmu_write.v"
def = "build/pnr/eco1.def"
gds = "build/pnr/eco1.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 1.2 changes metal only: spare cells of release 1.1 are rewired, and no cell, pin or clock branch of its layout may change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 24
max = 24

# read counts of the fixed sequence of misses in the interface
# specification, section Caching
[[goal]]
figure = "bench_walk_reads_cache_on"
min = 16
max = 16

[[goal]]
figure = "bench_walk_reads_cache_off"
min = 72
max = 72
