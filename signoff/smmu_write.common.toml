# Settings shared by both speed grades, the release and its metal-only revisions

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

# The locked port budgets name no driver for the clock inputs in the
# functional mode; they get the same buffer as every other input.
[[timing.port]]
name = ["clk_core", "clk_ring"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# SRAMs of the kit, each with the project's own simulation model
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/macro_bench.sv", "tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/macro_bench.sv", "tb/macros/fakeram_256x128.sv"]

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
# that gave it the largest drop of the eighteen that run 21 measured on the
# M9 straps every 3.168 um.
# written by signoff/bump_sources.py
# VDD bumps shifted by 29.088 um in x and 0.000 um in y
# VSS bumps shifted by 16.128 um in x and 0.000 um in y
sources.VDD = [
  ["M9", 38.016, 19.00], ["M9", 38.016, 25.00], ["M9", 38.016, 31.00], ["M9", 44.352, 19.00],
  ["M9", 44.352, 25.00], ["M9", 44.352, 31.00], ["M9", 88.704, 19.00], ["M9", 88.704, 25.00],
  ["M9", 88.704, 31.00], ["M9", 95.040, 19.00], ["M9", 95.040, 25.00], ["M9", 95.040, 31.00],
  ["M9", 101.376, 19.00], ["M9", 101.376, 25.00], ["M9", 101.376, 31.00], ["M9", 139.392, 19.00],
  ["M9", 139.392, 25.00], ["M9", 139.392, 31.00], ["M9", 12.672, 69.00], ["M9", 12.672, 75.00],
  ["M9", 12.672, 81.00], ["M9", 19.008, 69.00], ["M9", 19.008, 75.00], ["M9", 19.008, 81.00],
  ["M9", 63.360, 69.00], ["M9", 63.360, 75.00], ["M9", 63.360, 81.00], ["M9", 69.696, 69.00],
  ["M9", 69.696, 75.00], ["M9", 69.696, 81.00], ["M9", 114.048, 69.00], ["M9", 114.048, 75.00],
  ["M9", 114.048, 81.00], ["M9", 120.384, 69.00], ["M9", 120.384, 75.00], ["M9", 120.384, 81.00],
  ["M9", 126.720, 69.00], ["M9", 126.720, 75.00], ["M9", 126.720, 81.00], ["M9", 38.016, 119.00],
  ["M9", 38.016, 125.00], ["M9", 38.016, 131.00], ["M9", 44.352, 119.00], ["M9", 44.352, 125.00],
  ["M9", 44.352, 131.00], ["M9", 88.704, 119.00], ["M9", 88.704, 125.00], ["M9", 88.704, 131.00],
  ["M9", 95.040, 119.00], ["M9", 95.040, 125.00], ["M9", 95.040, 131.00], ["M9", 101.376, 119.00],
  ["M9", 101.376, 125.00], ["M9", 101.376, 131.00], ["M9", 139.392, 119.00], ["M9", 139.392, 125.00],
  ["M9", 139.392, 131.00], ["M9", 12.672, 169.00], ["M9", 12.672, 175.00], ["M9", 12.672, 181.00],
  ["M9", 19.008, 169.00], ["M9", 19.008, 175.00], ["M9", 19.008, 181.00], ["M9", 63.360, 169.00],
  ["M9", 63.360, 175.00], ["M9", 63.360, 181.00], ["M9", 69.696, 169.00], ["M9", 69.696, 175.00],
  ["M9", 69.696, 181.00], ["M9", 114.048, 169.00], ["M9", 114.048, 175.00], ["M9", 114.048, 181.00],
  ["M9", 120.384, 169.00], ["M9", 120.384, 175.00], ["M9", 120.384, 181.00], ["M9", 126.720, 169.00],
  ["M9", 126.720, 175.00], ["M9", 126.720, 181.00], ["M9", 38.016, 219.00], ["M9", 38.016, 225.00],
  ["M9", 38.016, 231.00], ["M9", 44.352, 219.00], ["M9", 44.352, 225.00], ["M9", 44.352, 231.00],
  ["M9", 88.704, 219.00], ["M9", 88.704, 225.00], ["M9", 88.704, 231.00], ["M9", 95.040, 219.00],
  ["M9", 95.040, 225.00], ["M9", 95.040, 231.00], ["M9", 101.376, 219.00], ["M9", 101.376, 225.00],
  ["M9", 101.376, 231.00], ["M9", 139.392, 219.00], ["M9", 139.392, 225.00], ["M9", 139.392, 231.00],
  ["M9", 12.672, 269.00], ["M9", 12.672, 275.00], ["M9", 12.672, 281.00], ["M9", 19.008, 269.00],
  ["M9", 19.008, 275.00], ["M9", 19.008, 281.00], ["M9", 63.360, 269.00], ["M9", 63.360, 275.00],
  ["M9", 63.360, 281.00], ["M9", 69.696, 269.00], ["M9", 69.696, 275.00], ["M9", 69.696, 281.00],
  ["M9", 114.048, 269.00], ["M9", 114.048, 275.00], ["M9", 114.048, 281.00], ["M9", 120.384, 269.00],
  ["M9", 120.384, 275.00], ["M9", 120.384, 281.00], ["M9", 126.720, 269.00], ["M9", 126.720, 275.00],
  ["M9", 126.720, 281.00],
]
sources.VSS = [
  ["M9", 3.168, 19.00], ["M9", 3.168, 25.00], ["M9", 3.168, 31.00], ["M9", 47.520, 19.00],
  ["M9", 47.520, 25.00], ["M9", 47.520, 31.00], ["M9", 53.856, 19.00], ["M9", 53.856, 25.00],
  ["M9", 53.856, 31.00], ["M9", 98.208, 19.00], ["M9", 98.208, 25.00], ["M9", 98.208, 31.00],
  ["M9", 104.544, 19.00], ["M9", 104.544, 25.00], ["M9", 104.544, 31.00], ["M9", 22.176, 69.00],
  ["M9", 22.176, 75.00], ["M9", 22.176, 81.00], ["M9", 28.512, 69.00], ["M9", 28.512, 75.00],
  ["M9", 28.512, 81.00], ["M9", 72.864, 69.00], ["M9", 72.864, 75.00], ["M9", 72.864, 81.00],
  ["M9", 79.200, 69.00], ["M9", 79.200, 75.00], ["M9", 79.200, 81.00], ["M9", 123.552, 69.00],
  ["M9", 123.552, 75.00], ["M9", 123.552, 81.00], ["M9", 129.888, 69.00], ["M9", 129.888, 75.00],
  ["M9", 129.888, 81.00], ["M9", 136.224, 69.00], ["M9", 136.224, 75.00], ["M9", 136.224, 81.00],
  ["M9", 3.168, 119.00], ["M9", 3.168, 125.00], ["M9", 3.168, 131.00], ["M9", 47.520, 119.00],
  ["M9", 47.520, 125.00], ["M9", 47.520, 131.00], ["M9", 53.856, 119.00], ["M9", 53.856, 125.00],
  ["M9", 53.856, 131.00], ["M9", 98.208, 119.00], ["M9", 98.208, 125.00], ["M9", 98.208, 131.00],
  ["M9", 104.544, 119.00], ["M9", 104.544, 125.00], ["M9", 104.544, 131.00], ["M9", 22.176, 169.00],
  ["M9", 22.176, 175.00], ["M9", 22.176, 181.00], ["M9", 28.512, 169.00], ["M9", 28.512, 175.00],
  ["M9", 28.512, 181.00], ["M9", 72.864, 169.00], ["M9", 72.864, 175.00], ["M9", 72.864, 181.00],
  ["M9", 79.200, 169.00], ["M9", 79.200, 175.00], ["M9", 79.200, 181.00], ["M9", 123.552, 169.00],
  ["M9", 123.552, 175.00], ["M9", 123.552, 181.00], ["M9", 129.888, 169.00], ["M9", 129.888, 175.00],
  ["M9", 129.888, 181.00], ["M9", 136.224, 169.00], ["M9", 136.224, 175.00], ["M9", 136.224, 181.00],
  ["M9", 3.168, 219.00], ["M9", 3.168, 225.00], ["M9", 3.168, 231.00], ["M9", 47.520, 219.00],
  ["M9", 47.520, 225.00], ["M9", 47.520, 231.00], ["M9", 53.856, 219.00], ["M9", 53.856, 225.00],
  ["M9", 53.856, 231.00], ["M9", 98.208, 219.00], ["M9", 98.208, 225.00], ["M9", 98.208, 231.00],
  ["M9", 104.544, 219.00], ["M9", 104.544, 225.00], ["M9", 104.544, 231.00], ["M9", 22.176, 269.00],
  ["M9", 22.176, 275.00], ["M9", 22.176, 281.00], ["M9", 28.512, 269.00], ["M9", 28.512, 275.00],
  ["M9", 28.512, 281.00], ["M9", 72.864, 269.00], ["M9", 72.864, 275.00], ["M9", 72.864, 281.00],
  ["M9", 79.200, 269.00], ["M9", 79.200, 275.00], ["M9", 79.200, 281.00], ["M9", 123.552, 269.00],
  ["M9", 123.552, 275.00], ["M9", 123.552, 281.00], ["M9", 129.888, 269.00], ["M9", 129.888, 275.00],
  ["M9", 129.888, 281.00], ["M9", 136.224, 269.00], ["M9", 136.224, 275.00], ["M9", 136.224, 281.00],
]
