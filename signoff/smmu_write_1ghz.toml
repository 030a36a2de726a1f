include = ["signoff/smmu_write_1ghz.limits.toml", "signoff/smmu_write.common.toml"]
design = "design_1ghz.json"

# The grade's own layout, built by make GRADE=1ghz from the same RTL
[files]
synth = "build/1ghz/synth/smmu_write.v"
def = "build/1ghz/pnr/final.def"
gds = "build/1ghz/pnr/smmu_write.gds"

# The core period of the constraints is the grade's (1000 ps at 1 GHz).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 1.4's power goal taken to the grade's clock, and the area of the
# unchanged RTL laid out at 1.0 ns (run 36) with room for the egress change
[[goal]]
figure = "power_mw"
max = 90

[[goal]]
figure = "cell_area_um2"
max = 11400
