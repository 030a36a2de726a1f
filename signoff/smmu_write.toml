include = ["signoff/smmu_write.limits.toml", "signoff/smmu_write.common.toml"]
design = "design.json"

[files]
synth = "build/synth/smmu_write.v"
def = "build/pnr/final.def"
gds = "build/pnr/smmu_write.gds"
