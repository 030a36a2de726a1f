# smmu_write

`smmu_write` is the stage-2 write translation path of a server SMMU, one per
x8 PCIe Gen5 root port. Posted writes from devices assigned to virtual
machines arrive on a 512-bit AXI4 write slave with an intermediate physical
address and a stream ID. The block finds the stream's context, translates the
address through a two-way TLB or a four-level stage-2 walk, checks the data by
SEC-DED in its write buffer, and sends the write on a 512-bit AXI4 write master
in arrival order. Invalidations and syncs arrive on a message port, and a sync
is acknowledged once every write translated before it has completed. Registers
sit on a ring at 200 MHz. The block is closed on ASAP7 at 800 MHz with a
restricted cell list, about 50,000 cells and ten SRAM macros, placed flat.

![Routed layout of smmu_write, run 08](doc/images/layout.png)

## Targets and results

Figures are from run 08 (`runs/08_hold_and_stacks.rst`), the full sign-off
run on the routed layout built by `make signoff` from commit 57b715f, except
where another source is named. The block is one flat level, so its sign-off
timing is the flat timing. SRAM timing and power rest on the kit's typical-only
SRAM views, so figures that touch the SRAMs are estimates.

| Target | Required | Measured |
|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | +75.6 ps slack (func) |
| Hold at FF, 8 ps uncertainty | met | +4.6 ps slack (func), +4.6 ps (shift) |
| Ring clock 200 MHz, scan shift 100 MHz | met | 5 ns met in func; shift setup slack 4.19 ns |
| Port budgets (egress 812 ps, read master and invalidation 560 ps, ingress 500 ps, ring 2.5 ns) | met from the mean clock arrival | met; port registers within 45.7 ps of the mean |
| SLVT share of instances | at most 28% | 2.7% (project check, run 08) |
| Outline | 2:1 at 53% starting utilization | die 145.80 x 291.60 um (42,515 um2), 53.3% |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply straps on M8 and M9 |
| Static IR drop, 4 mW in each macro | 3% per rail | 1.43% (10.0 mV) |
| Cells | about 50,000 | 51,613 logic cells at `TRACKER_DEPTH` = 48 |
| TLB-hit throughput | at least 0.99 beats a cycle | 1.00 (bench run workload) |
| Sync acknowledge after the last B | at most 6 cycles | 4 cycles (bench run sync) |
| Sync counter update | one cycle, with bypass | back-to-back completions and issues of one slot in bench run sync; worst uncontended acknowledge 4 cycles |
| DRC | no class beyond a stock block's | 0 markers judged; 74,239 markers in rules that stock blocks also break |
| LVS | clean | pass (metal and vias traced to the cells' pins; ASAP7 has no LVS deck) |
| Line and branch coverage | at least 90% | 99.7% and 99.7% |
| Mutants killed | | 86.7% of all, 80.0% of control (survivors under State) |
| Power at 800 MHz, bench workload | | 89.8 mW, of which 67.9 mW in the macros |
| Hold buffers (review finding R21) | 2,000 to 4,000 | 3,618 |

## State

The block is signed off. The full sign-off run of run 08, on the layout that
`make signoff` built from 57b715f, gave SIGNOFF PASS in the functional and
scan-shift modes at the slow, typical and fast corners, with extracted
parasitics and 5% OCV, and the project's own checks passed. `signoff/pending`
is empty, and `runs/signoff.csv` holds that run's figures. A second run of
the command on the same build, without recording, passed all 29 checks, the
record check among them.

These are open or rest on assumptions:

- The SRAMs have typical-only timing views (derated by 10%), so the figures of
  paths, power and drop that touch them are estimates.
- The IR drop assumes the top level's bumps as 16 um pads in a checkerboard of
  VDD and VSS, rows 50 um apart (`signoff/bump_sources.py`).
- The DRC deck ran on 90 of the die's 450 windows, as sign-off draws them.
- Eight mutants survive: high bits of the 64-bit counters, the TLB SRAM enable
  held on, the order of the acknowledge arbiter (which the specification
  leaves free), an extra walk-cache read, the TLB's new-frame flag and the
  ring's settle counter. The settle-counter mutant is equivalent (the count
  still reaches 2 after two cycles). No better test has been written for the
  others yet.
- The routed netlist equals the RTL by sign-off's check with scan off; 691 of
  its 54,721 compare points rest on random cycles.
- The last RTL change raised the count to 51,613 logic cells, 3.2% above the
  aim of 50,000.
- The flow's extraction read up to 6.6 ps more hold than sign-off's at one
  SRAM input; the ECO stage keeps 10 ps in hand for that gap.

The RTL is frozen at commit ebde19d, with the die outline of 145.80 x
291.60 um (42,515 um2) at 53.3% starting utilization. After the freeze an RTL
change needs a reason from a report, a review finding or a failing test.

The project's own checks, run by `make signoff` after the sign-off command,
cover what the command does not measure: a scan shift through all 17 chains,
a four-state run in which no control output is unknown after reset, the SLVT
share, the floorplan and scan targets of the placed design, and the banned
cells in every stage's netlist and in the GDS. Their tests, each seen to fail
on a bad input, run in `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking testbench, the four-state test, macro and clock-gate models |
| `model/` | the Python reference model and the Murphi protocol models (`make model`) |
| `doc/` | the specification (`plan.rst`), the port and register interface, the review table and integration notes |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | the restricted-library script, floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off stages |
| `checks/` | the project's own checks: banned cells, floorplan, four-state, SLVT share, scan shift |
| `signoff/` | the sign-off configuration, the locked limits, the bump feed points and the list of open items (`pending`) |
| `runs/` | the table of layout runs, a record of each run that decided something, and the sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, router, simulator and equivalence tools, with their versions |
| `tests/` | tests of the project's own checks, with their inputs in `tests/cases/` |

## Building

The test command, which CI runs on a clean clone through `.ci/run`, is

    make ci

It runs the project's tests, the sign-off command's bench, coverage and mutant
checks, the flow through placement with the floorplan, banned-cell and
equivalence checks, and the early sign-off of the placed design.

`make signoff` rebuilds every result from a clean checkout to GDS, writes the
hand-off views (abstract LEF, a Liberty model for each corner, netlist, SPEF,
GDS and both modes' SDC) to `build/views/`, runs the sign-off command and
the project's own checks, and reports the insertion delay and skew of the
clock trees at every register and SRAM. `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`. `make model` runs the protocol models outside CI, and
`make doc/images/layout.png` draws the picture above from the routed DEF.

The project needs the installed `signoff` command, whose verdict is the
design's sign-off (only SIGNOFF PASS is signed off), the open tools OpenROAD,
KLayout, Verilator and ImageMagick, Python 3, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's synthesis, router,
simulator and equivalence tools, which `tools/README.rst` lists with their
versions and the steps each one runs. Results go to `build/`, which is not
kept in the repository.
