include = "signoff/smmu_write.limits.toml"
design = "design.json"

[files]
synth = "build/synth/smmu_write.v"
def = "build/pnr/final.def"
gds = "build/pnr/smmu_write.gds"

# The locked port budgets name no driver for the clock inputs in the
# functional mode; they get the same buffer as every other input.
[[timing.port]]
name = ["clk_core", "clk_ring"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs of the kit, each with the project's own simulation model
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, so the RTL and the synthesized netlist have the ports but no chains"

# Ports that the links keep for their AXI names
[[allow]]
what = "constant_output"
names = ["rdm_arcache", "rdm_arprot"]
reason = "descriptor and context reads always go out as normal write-back data reads of an unprivileged non-secure master"

[[allow]]
what = "unread_input"
names = ["ing_wlast", "rdm_rlast"]
reason = "write bursts are counted by AWLEN, and every read is a single 16-byte beat"

[[allow]]
what = "unread_input"
names = ["rdm_rdata[66]", "rdm_rdata[67]", "rdm_rdata[68]", "rdm_rdata[69]", "rdm_rdata[70]", "rdm_rdata[72]", "rdm_rdata[73]", "rdm_rdata[75]"]
reason = "descriptor bits 2 to 6, 8, 9 and 11 (memory attributes, S2AP[0], shareability) take no part in a stage-2 write translation, and in the upper half of a beat nothing else reads them"

# Register access from the ring: a four-phase request and acknowledge through
# two-flop synchronizers, with the payload held while the request is high
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.reg_req$*"]
reason = "request of the register handshake, from clk_ring into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.reg_ack$*"]
reason = "acknowledge of the register handshake, from clk_core into clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.reg_req_write$*", "u_ring.reg_req_addr*", "u_ring.reg_req_wdata*"]
reason = "request payload, held by the ring node from before the request rises until the acknowledge is seen, and read in clk_core only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.reg_ack_status*", "u_registers.reg_ack_rdata*"]
reason = "response payload, held by the core from before the acknowledge rises until the request falls, and read in clk_ring only once the synchronized acknowledge has risen"

# Each domain's reset state, seen by the other half of the handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_in_reset$*"]
reason = "ring reset state into clk_core, so the core half returns to idle after a ring reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_in_reset$*"]
reason = "core reset and initialization state into clk_ring, so ring accesses are answered as unavailable"

[power]
mode = "func"
# Bumps of the top level, taken as a checkerboard of VDD and VSS about 26 um
# apart across and 50 um up, each on an M9 strap of its rail. The straps of
# VDD lie at x = 5.32 + 6.48 k um and those of VSS at x = 2.08 + 6.48 k um.
sources.VDD = [
  ["M9", 11.80, 25.0], ["M9", 63.64, 25.0], ["M9", 115.48, 25.0],
  ["M9", 37.72, 75.0], ["M9", 89.56, 75.0], ["M9", 141.40, 75.0],
  ["M9", 11.80, 125.0], ["M9", 63.64, 125.0], ["M9", 115.48, 125.0],
  ["M9", 37.72, 175.0], ["M9", 89.56, 175.0], ["M9", 141.40, 175.0],
  ["M9", 11.80, 225.0], ["M9", 63.64, 225.0], ["M9", 115.48, 225.0],
  ["M9", 37.72, 275.0], ["M9", 89.56, 275.0], ["M9", 141.40, 275.0],
]
sources.VSS = [
  ["M9", 34.48, 25.0], ["M9", 86.32, 25.0], ["M9", 138.16, 25.0],
  ["M9", 8.56, 75.0], ["M9", 60.40, 75.0], ["M9", 112.24, 75.0],
  ["M9", 34.48, 125.0], ["M9", 86.32, 125.0], ["M9", 138.16, 125.0],
  ["M9", 8.56, 175.0], ["M9", 60.40, 175.0], ["M9", 112.24, 175.0],
  ["M9", 34.48, 225.0], ["M9", 86.32, 225.0], ["M9", 138.16, 225.0],
  ["M9", 8.56, 275.0], ["M9", 60.40, 275.0], ["M9", 112.24, 275.0],
]
