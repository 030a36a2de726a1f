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
# straps of its rail under the pad, at three points along each.
# written by signoff/bump_sources.py
sources.VDD = [
  ["M9", 5.32, 19.00], ["M9", 5.32, 25.00], ["M9", 5.32, 31.00], ["M9", 11.80, 19.00],
  ["M9", 11.80, 25.00], ["M9", 11.80, 31.00], ["M9", 18.28, 19.00], ["M9", 18.28, 25.00],
  ["M9", 18.28, 31.00], ["M9", 57.16, 19.00], ["M9", 57.16, 25.00], ["M9", 57.16, 31.00],
  ["M9", 63.64, 19.00], ["M9", 63.64, 25.00], ["M9", 63.64, 31.00], ["M9", 70.12, 19.00],
  ["M9", 70.12, 25.00], ["M9", 70.12, 31.00], ["M9", 109.00, 19.00], ["M9", 109.00, 25.00],
  ["M9", 109.00, 31.00], ["M9", 115.48, 19.00], ["M9", 115.48, 25.00], ["M9", 115.48, 31.00],
  ["M9", 121.96, 19.00], ["M9", 121.96, 25.00], ["M9", 121.96, 31.00], ["M9", 31.24, 69.00],
  ["M9", 31.24, 75.00], ["M9", 31.24, 81.00], ["M9", 37.72, 69.00], ["M9", 37.72, 75.00],
  ["M9", 37.72, 81.00], ["M9", 44.20, 69.00], ["M9", 44.20, 75.00], ["M9", 44.20, 81.00],
  ["M9", 83.08, 69.00], ["M9", 83.08, 75.00], ["M9", 83.08, 81.00], ["M9", 89.56, 69.00],
  ["M9", 89.56, 75.00], ["M9", 89.56, 81.00], ["M9", 96.04, 69.00], ["M9", 96.04, 75.00],
  ["M9", 96.04, 81.00], ["M9", 134.92, 69.00], ["M9", 134.92, 75.00], ["M9", 134.92, 81.00],
  ["M9", 141.40, 69.00], ["M9", 141.40, 75.00], ["M9", 141.40, 81.00], ["M9", 5.32, 119.00],
  ["M9", 5.32, 125.00], ["M9", 5.32, 131.00], ["M9", 11.80, 119.00], ["M9", 11.80, 125.00],
  ["M9", 11.80, 131.00], ["M9", 18.28, 119.00], ["M9", 18.28, 125.00], ["M9", 18.28, 131.00],
  ["M9", 57.16, 119.00], ["M9", 57.16, 125.00], ["M9", 57.16, 131.00], ["M9", 63.64, 119.00],
  ["M9", 63.64, 125.00], ["M9", 63.64, 131.00], ["M9", 70.12, 119.00], ["M9", 70.12, 125.00],
  ["M9", 70.12, 131.00], ["M9", 109.00, 119.00], ["M9", 109.00, 125.00], ["M9", 109.00, 131.00],
  ["M9", 115.48, 119.00], ["M9", 115.48, 125.00], ["M9", 115.48, 131.00], ["M9", 121.96, 119.00],
  ["M9", 121.96, 125.00], ["M9", 121.96, 131.00], ["M9", 31.24, 169.00], ["M9", 31.24, 175.00],
  ["M9", 31.24, 181.00], ["M9", 37.72, 169.00], ["M9", 37.72, 175.00], ["M9", 37.72, 181.00],
  ["M9", 44.20, 169.00], ["M9", 44.20, 175.00], ["M9", 44.20, 181.00], ["M9", 83.08, 169.00],
  ["M9", 83.08, 175.00], ["M9", 83.08, 181.00], ["M9", 89.56, 169.00], ["M9", 89.56, 175.00],
  ["M9", 89.56, 181.00], ["M9", 96.04, 169.00], ["M9", 96.04, 175.00], ["M9", 96.04, 181.00],
  ["M9", 134.92, 169.00], ["M9", 134.92, 175.00], ["M9", 134.92, 181.00], ["M9", 141.40, 169.00],
  ["M9", 141.40, 175.00], ["M9", 141.40, 181.00], ["M9", 5.32, 219.00], ["M9", 5.32, 225.00],
  ["M9", 5.32, 231.00], ["M9", 11.80, 219.00], ["M9", 11.80, 225.00], ["M9", 11.80, 231.00],
  ["M9", 18.28, 219.00], ["M9", 18.28, 225.00], ["M9", 18.28, 231.00], ["M9", 57.16, 219.00],
  ["M9", 57.16, 225.00], ["M9", 57.16, 231.00], ["M9", 63.64, 219.00], ["M9", 63.64, 225.00],
  ["M9", 63.64, 231.00], ["M9", 70.12, 219.00], ["M9", 70.12, 225.00], ["M9", 70.12, 231.00],
  ["M9", 109.00, 219.00], ["M9", 109.00, 225.00], ["M9", 109.00, 231.00], ["M9", 115.48, 219.00],
  ["M9", 115.48, 225.00], ["M9", 115.48, 231.00], ["M9", 121.96, 219.00], ["M9", 121.96, 225.00],
  ["M9", 121.96, 231.00], ["M9", 31.24, 269.00], ["M9", 31.24, 275.00], ["M9", 31.24, 281.00],
  ["M9", 37.72, 269.00], ["M9", 37.72, 275.00], ["M9", 37.72, 281.00], ["M9", 44.20, 269.00],
  ["M9", 44.20, 275.00], ["M9", 44.20, 281.00], ["M9", 83.08, 269.00], ["M9", 83.08, 275.00],
  ["M9", 83.08, 281.00], ["M9", 89.56, 269.00], ["M9", 89.56, 275.00], ["M9", 89.56, 281.00],
  ["M9", 96.04, 269.00], ["M9", 96.04, 275.00], ["M9", 96.04, 281.00], ["M9", 134.92, 269.00],
  ["M9", 134.92, 275.00], ["M9", 134.92, 281.00], ["M9", 141.40, 269.00], ["M9", 141.40, 275.00],
  ["M9", 141.40, 281.00],
]
sources.VSS = [
  ["M9", 28.00, 19.00], ["M9", 28.00, 25.00], ["M9", 28.00, 31.00], ["M9", 34.48, 19.00],
  ["M9", 34.48, 25.00], ["M9", 34.48, 31.00], ["M9", 40.96, 19.00], ["M9", 40.96, 25.00],
  ["M9", 40.96, 31.00], ["M9", 79.84, 19.00], ["M9", 79.84, 25.00], ["M9", 79.84, 31.00],
  ["M9", 86.32, 19.00], ["M9", 86.32, 25.00], ["M9", 86.32, 31.00], ["M9", 92.80, 19.00],
  ["M9", 92.80, 25.00], ["M9", 92.80, 31.00], ["M9", 131.68, 19.00], ["M9", 131.68, 25.00],
  ["M9", 131.68, 31.00], ["M9", 138.16, 19.00], ["M9", 138.16, 25.00], ["M9", 138.16, 31.00],
  ["M9", 144.64, 19.00], ["M9", 144.64, 25.00], ["M9", 144.64, 31.00], ["M9", 2.08, 69.00],
  ["M9", 2.08, 75.00], ["M9", 2.08, 81.00], ["M9", 8.56, 69.00], ["M9", 8.56, 75.00],
  ["M9", 8.56, 81.00], ["M9", 15.04, 69.00], ["M9", 15.04, 75.00], ["M9", 15.04, 81.00],
  ["M9", 53.92, 69.00], ["M9", 53.92, 75.00], ["M9", 53.92, 81.00], ["M9", 60.40, 69.00],
  ["M9", 60.40, 75.00], ["M9", 60.40, 81.00], ["M9", 66.88, 69.00], ["M9", 66.88, 75.00],
  ["M9", 66.88, 81.00], ["M9", 105.76, 69.00], ["M9", 105.76, 75.00], ["M9", 105.76, 81.00],
  ["M9", 112.24, 69.00], ["M9", 112.24, 75.00], ["M9", 112.24, 81.00], ["M9", 118.72, 69.00],
  ["M9", 118.72, 75.00], ["M9", 118.72, 81.00], ["M9", 28.00, 119.00], ["M9", 28.00, 125.00],
  ["M9", 28.00, 131.00], ["M9", 34.48, 119.00], ["M9", 34.48, 125.00], ["M9", 34.48, 131.00],
  ["M9", 40.96, 119.00], ["M9", 40.96, 125.00], ["M9", 40.96, 131.00], ["M9", 79.84, 119.00],
  ["M9", 79.84, 125.00], ["M9", 79.84, 131.00], ["M9", 86.32, 119.00], ["M9", 86.32, 125.00],
  ["M9", 86.32, 131.00], ["M9", 92.80, 119.00], ["M9", 92.80, 125.00], ["M9", 92.80, 131.00],
  ["M9", 131.68, 119.00], ["M9", 131.68, 125.00], ["M9", 131.68, 131.00], ["M9", 138.16, 119.00],
  ["M9", 138.16, 125.00], ["M9", 138.16, 131.00], ["M9", 144.64, 119.00], ["M9", 144.64, 125.00],
  ["M9", 144.64, 131.00], ["M9", 2.08, 169.00], ["M9", 2.08, 175.00], ["M9", 2.08, 181.00],
  ["M9", 8.56, 169.00], ["M9", 8.56, 175.00], ["M9", 8.56, 181.00], ["M9", 15.04, 169.00],
  ["M9", 15.04, 175.00], ["M9", 15.04, 181.00], ["M9", 53.92, 169.00], ["M9", 53.92, 175.00],
  ["M9", 53.92, 181.00], ["M9", 60.40, 169.00], ["M9", 60.40, 175.00], ["M9", 60.40, 181.00],
  ["M9", 66.88, 169.00], ["M9", 66.88, 175.00], ["M9", 66.88, 181.00], ["M9", 105.76, 169.00],
  ["M9", 105.76, 175.00], ["M9", 105.76, 181.00], ["M9", 112.24, 169.00], ["M9", 112.24, 175.00],
  ["M9", 112.24, 181.00], ["M9", 118.72, 169.00], ["M9", 118.72, 175.00], ["M9", 118.72, 181.00],
  ["M9", 28.00, 219.00], ["M9", 28.00, 225.00], ["M9", 28.00, 231.00], ["M9", 34.48, 219.00],
  ["M9", 34.48, 225.00], ["M9", 34.48, 231.00], ["M9", 40.96, 219.00], ["M9", 40.96, 225.00],
  ["M9", 40.96, 231.00], ["M9", 79.84, 219.00], ["M9", 79.84, 225.00], ["M9", 79.84, 231.00],
  ["M9", 86.32, 219.00], ["M9", 86.32, 225.00], ["M9", 86.32, 231.00], ["M9", 92.80, 219.00],
  ["M9", 92.80, 225.00], ["M9", 92.80, 231.00], ["M9", 131.68, 219.00], ["M9", 131.68, 225.00],
  ["M9", 131.68, 231.00], ["M9", 138.16, 219.00], ["M9", 138.16, 225.00], ["M9", 138.16, 231.00],
  ["M9", 144.64, 219.00], ["M9", 144.64, 225.00], ["M9", 144.64, 231.00], ["M9", 2.08, 269.00],
  ["M9", 2.08, 275.00], ["M9", 2.08, 281.00], ["M9", 8.56, 269.00], ["M9", 8.56, 275.00],
  ["M9", 8.56, 281.00], ["M9", 15.04, 269.00], ["M9", 15.04, 275.00], ["M9", 15.04, 281.00],
  ["M9", 53.92, 269.00], ["M9", 53.92, 275.00], ["M9", 53.92, 281.00], ["M9", 60.40, 269.00],
  ["M9", 60.40, 275.00], ["M9", 60.40, 281.00], ["M9", 66.88, 269.00], ["M9", 66.88, 275.00],
  ["M9", 66.88, 281.00], ["M9", 105.76, 269.00], ["M9", 105.76, 275.00], ["M9", 105.76, 281.00],
  ["M9", 112.24, 269.00], ["M9", 112.24, 275.00], ["M9", 112.24, 281.00], ["M9", 118.72, 269.00],
  ["M9", 118.72, 275.00], ["M9", 118.72, 281.00],
]
