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
model = ["tb/macros/macro_bench.sv", "tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/macro_bench.sv", "tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/macro_bench.sv", "tb/macros/fakeregfile_64x64.sv"]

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
# Bumps of the top level: 16 um pads in a checkerboard of VDD and VSS, rows
# 50 um apart, each rail's bumps 51.84 um apart across. A bump feeds the M9
# straps of its rail under the pad, at three points along each. The block's
# place under the bumps is not known, so each rail is fed at the alignment
# that gave it the largest drop of those that run 11 measured.
# written by signoff/bump_sources.py
# VDD bumps shifted by 29.16 um in x and 0.00 um in y
# VSS bumps shifted by 29.16 um in x and 25.00 um in y
sources.VDD = [
  ["M9", 37.72, 19.00], ["M9", 37.72, 25.00], ["M9", 37.72, 31.00], ["M9", 44.20, 19.00],
  ["M9", 44.20, 25.00], ["M9", 44.20, 31.00], ["M9", 89.56, 19.00], ["M9", 89.56, 25.00],
  ["M9", 89.56, 31.00], ["M9", 96.04, 19.00], ["M9", 96.04, 25.00], ["M9", 96.04, 31.00],
  ["M9", 141.40, 19.00], ["M9", 141.40, 25.00], ["M9", 141.40, 31.00], ["M9", 11.80, 69.00],
  ["M9", 11.80, 75.00], ["M9", 11.80, 81.00], ["M9", 18.28, 69.00], ["M9", 18.28, 75.00],
  ["M9", 18.28, 81.00], ["M9", 63.64, 69.00], ["M9", 63.64, 75.00], ["M9", 63.64, 81.00],
  ["M9", 70.12, 69.00], ["M9", 70.12, 75.00], ["M9", 70.12, 81.00], ["M9", 115.48, 69.00],
  ["M9", 115.48, 75.00], ["M9", 115.48, 81.00], ["M9", 121.96, 69.00], ["M9", 121.96, 75.00],
  ["M9", 121.96, 81.00], ["M9", 37.72, 119.00], ["M9", 37.72, 125.00], ["M9", 37.72, 131.00],
  ["M9", 44.20, 119.00], ["M9", 44.20, 125.00], ["M9", 44.20, 131.00], ["M9", 89.56, 119.00],
  ["M9", 89.56, 125.00], ["M9", 89.56, 131.00], ["M9", 96.04, 119.00], ["M9", 96.04, 125.00],
  ["M9", 96.04, 131.00], ["M9", 141.40, 119.00], ["M9", 141.40, 125.00], ["M9", 141.40, 131.00],
  ["M9", 11.80, 169.00], ["M9", 11.80, 175.00], ["M9", 11.80, 181.00], ["M9", 18.28, 169.00],
  ["M9", 18.28, 175.00], ["M9", 18.28, 181.00], ["M9", 63.64, 169.00], ["M9", 63.64, 175.00],
  ["M9", 63.64, 181.00], ["M9", 70.12, 169.00], ["M9", 70.12, 175.00], ["M9", 70.12, 181.00],
  ["M9", 115.48, 169.00], ["M9", 115.48, 175.00], ["M9", 115.48, 181.00], ["M9", 121.96, 169.00],
  ["M9", 121.96, 175.00], ["M9", 121.96, 181.00], ["M9", 37.72, 219.00], ["M9", 37.72, 225.00],
  ["M9", 37.72, 231.00], ["M9", 44.20, 219.00], ["M9", 44.20, 225.00], ["M9", 44.20, 231.00],
  ["M9", 89.56, 219.00], ["M9", 89.56, 225.00], ["M9", 89.56, 231.00], ["M9", 96.04, 219.00],
  ["M9", 96.04, 225.00], ["M9", 96.04, 231.00], ["M9", 141.40, 219.00], ["M9", 141.40, 225.00],
  ["M9", 141.40, 231.00], ["M9", 11.80, 269.00], ["M9", 11.80, 275.00], ["M9", 11.80, 281.00],
  ["M9", 18.28, 269.00], ["M9", 18.28, 275.00], ["M9", 18.28, 281.00], ["M9", 63.64, 269.00],
  ["M9", 63.64, 275.00], ["M9", 63.64, 281.00], ["M9", 70.12, 269.00], ["M9", 70.12, 275.00],
  ["M9", 70.12, 281.00], ["M9", 115.48, 269.00], ["M9", 115.48, 275.00], ["M9", 115.48, 281.00],
  ["M9", 121.96, 269.00], ["M9", 121.96, 275.00], ["M9", 121.96, 281.00],
]
sources.VSS = [
  ["M9", 34.48, 6.00], ["M9", 40.96, 6.00], ["M9", 86.32, 6.00], ["M9", 92.80, 6.00],
  ["M9", 138.16, 6.00], ["M9", 144.64, 6.00], ["M9", 8.56, 44.00], ["M9", 8.56, 50.00],
  ["M9", 8.56, 56.00], ["M9", 15.04, 44.00], ["M9", 15.04, 50.00], ["M9", 15.04, 56.00],
  ["M9", 60.40, 44.00], ["M9", 60.40, 50.00], ["M9", 60.40, 56.00], ["M9", 66.88, 44.00],
  ["M9", 66.88, 50.00], ["M9", 66.88, 56.00], ["M9", 112.24, 44.00], ["M9", 112.24, 50.00],
  ["M9", 112.24, 56.00], ["M9", 118.72, 44.00], ["M9", 118.72, 50.00], ["M9", 118.72, 56.00],
  ["M9", 34.48, 94.00], ["M9", 34.48, 100.00], ["M9", 34.48, 106.00], ["M9", 40.96, 94.00],
  ["M9", 40.96, 100.00], ["M9", 40.96, 106.00], ["M9", 86.32, 94.00], ["M9", 86.32, 100.00],
  ["M9", 86.32, 106.00], ["M9", 92.80, 94.00], ["M9", 92.80, 100.00], ["M9", 92.80, 106.00],
  ["M9", 138.16, 94.00], ["M9", 138.16, 100.00], ["M9", 138.16, 106.00], ["M9", 144.64, 94.00],
  ["M9", 144.64, 100.00], ["M9", 144.64, 106.00], ["M9", 8.56, 144.00], ["M9", 8.56, 150.00],
  ["M9", 8.56, 156.00], ["M9", 15.04, 144.00], ["M9", 15.04, 150.00], ["M9", 15.04, 156.00],
  ["M9", 60.40, 144.00], ["M9", 60.40, 150.00], ["M9", 60.40, 156.00], ["M9", 66.88, 144.00],
  ["M9", 66.88, 150.00], ["M9", 66.88, 156.00], ["M9", 112.24, 144.00], ["M9", 112.24, 150.00],
  ["M9", 112.24, 156.00], ["M9", 118.72, 144.00], ["M9", 118.72, 150.00], ["M9", 118.72, 156.00],
  ["M9", 34.48, 194.00], ["M9", 34.48, 200.00], ["M9", 34.48, 206.00], ["M9", 40.96, 194.00],
  ["M9", 40.96, 200.00], ["M9", 40.96, 206.00], ["M9", 86.32, 194.00], ["M9", 86.32, 200.00],
  ["M9", 86.32, 206.00], ["M9", 92.80, 194.00], ["M9", 92.80, 200.00], ["M9", 92.80, 206.00],
  ["M9", 138.16, 194.00], ["M9", 138.16, 200.00], ["M9", 138.16, 206.00], ["M9", 144.64, 194.00],
  ["M9", 144.64, 200.00], ["M9", 144.64, 206.00], ["M9", 8.56, 244.00], ["M9", 8.56, 250.00],
  ["M9", 8.56, 256.00], ["M9", 15.04, 244.00], ["M9", 15.04, 250.00], ["M9", 15.04, 256.00],
  ["M9", 60.40, 244.00], ["M9", 60.40, 250.00], ["M9", 60.40, 256.00], ["M9", 66.88, 244.00],
  ["M9", 66.88, 250.00], ["M9", 66.88, 256.00], ["M9", 112.24, 244.00], ["M9", 112.24, 250.00],
  ["M9", 112.24, 256.00], ["M9", 118.72, 244.00], ["M9", 118.72, 250.00], ["M9", 118.72, 256.00],
]
