include = ["signoff/smmu_write_1ghz.limits.toml", "signoff/smmu_write.common.toml"]
design = "design_1ghz.json"

# The grade has no layout of its own yet, so its settings judge the
# release's layout, built by make from the same checkout.
[files]
synth = "build/synth/smmu_write.v"
def = "build/pnr/final.def"
gds = "build/pnr/smmu_write.gds"

# The core period of the constraints is the grade's (1000 ps at 1 GHz).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
