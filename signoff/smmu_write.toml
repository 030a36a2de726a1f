include = ["signoff/smmu_write.limits.toml", "signoff/smmu_write.common.toml"]
design = "design.json"

[files]
synth = "build/synth/smmu_write.v"
def = "build/pnr/final.def"
gds = "build/pnr/smmu_write.gds"

# The core period of the constraints is the grade's (1250 ps at 800 MHz).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power and area of release 1.4, against 88.6 mW and 11,557.8 um2 of release 1.3
[[goal]]
figure = "power_mw"
max = 72

[[goal]]
figure = "cell_area_um2"
max = 11300
