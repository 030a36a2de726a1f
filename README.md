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

![Routed layout of smmu_write, release 1.1 (runs 21 to 23)](doc/images/layout_small.png)

A larger picture of the routed layout is in `doc/images/layout.png`, and the
cells' placement density in `doc/images/density.png` (both drawn from the
layout of run 21, which runs 22 and 23 rebuilt unchanged). Release 1.2 keeps
every cell and base-layer shape of that layout and reroutes 24 of its nets.

## Targets and results

Figures are those of release 1.2 from run 27 (`runs/27_release.rst`), the
release run from a fresh clone, except where another source is named.
`doc/release-1.2.rst` sets them beside release 1.1's. The block is one flat
level, so its sign-off timing is the flat timing. SRAM timing and power rest
on the kit's typical-only SRAM views, so figures that touch the SRAMs are
estimates.

| Target | Required | Measured |
|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | +47.2 ps slack (func; release 1.1 +46.8 ps) |
| Hold, 8 ps uncertainty, every corner | met | +5.8 ps slack at FF (func and shift) |
| Ring clock 200 MHz, scan shift 100 MHz | met | 5 ns met in func; shift setup slack 3.93 ns, `scan_en` timed |
| Port budgets (egress 812 ps, read master and invalidation 560 ps, ingress 500 ps, ring 2.5 ns) | met from the mean clock arrival | met; port registers within 9.8 ps of the mean (limit 62.5 ps) |
| SLVT share of instances | at most 28% | 1.3% (project check) |
| Outline | 2:1 at 53% starting utilization, at most 42,520 um2 | die 145.728 x 291.60 um (42,494 um2), 53.3% |
| Orientations at the top level | R0, MX, MY and R180 | every pin on the platform's tracks and every M9 pin on one grid in all four (read-back of eight copies, runs 21 and 23) |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply straps on M8 and M9 |
| Static IR drop, 4 mW in each macro | 3% per rail (the block's share 2%) | 1.68% VDD, 1.34% VSS, each at its worst of eighteen bump alignments (run 21) |
| Cells | about 50,000 | 51,338 logic cells at `TRACKER_DEPTH` = 48 (51,492 with buffers and ties), and 768 spares in 64 groups |
| Spare cells | 1 to 2% of the logic, denser in control | 768 (1.5%): NAND2 128, NOR2 128, INV 128, AOI21 64, OAI21 64, XOR2 64, BUFx2 64, BUFx4 64, scan flip-flops 64; 13 used by release 1.2, 755 left; farthest logic cell from a spare of its kind left 22.4 um (control) and 30.3 um (data path) |
| Release 1.2 in metal only | no cell added, removed, resized or moved; base layers, pins and clock tree frozen | 0, 0, 0, 0; sign-off's frozen check 0 changes; 24 nets rerouted |
| Walk reads of the fixed sequence of misses, `CTRL.WALK_CACHE_OFF` at 0 / 1 | 16 / 72 | 16 / 72 (bench run walk_cache) |
| TLB-hit throughput | at least 0.99 beats a cycle | 1.00 (bench run workload) |
| Sync acknowledge after the last B | at most 6 cycles | 4 cycles (bench run sync) |
| Sync counter update | one cycle, with bypass | back-to-back completions and issues of one slot in bench run sync; counts carried across every bit in bench run counts |
| DRC | no class beyond a stock block's | 0 markers judged; 73,261 markers in rules that stock blocks also break |
| LVS | clean | pass (metal and vias traced to the cells' pins; ASAP7 has no LVS deck) |
| Line and branch coverage | at least 90% | 99.7% and 99.7% |
| Mutants killed | 26 of 30 drawn, 14 of 20 more in control | 29 of 30 and 17 of 20 in the default draw of both configurations (run 29); on release 1.2, 28 and 18 at `--seed 3`, 27 and 18 at `--seed 4`, and 24 and 19 at `--seed 2`, under the bar (survivors under State) |
| Power at 800 MHz, bench workload | | 88.6 mW, of which 68.0 mW in the macros (40 mW of it the limits' 4 mW a macro); by class in `runs/28_power_area.rst` |
| Global-route overflow at detailed routing | none | 0 (run 21) |
| Hold buffers | 2,000 to 4,000 (review finding R21) | 4,452 (run 21; 3,987 in release 1.0) |

## State

Release 1.2 is commit a3531ba with the documents that follow it
(`doc/release-1.2.rst`). It adds
`CTRL.WALK_CACHE_OFF`, which turns off the walker's use of the walk cache,
as a change in metal only on the routed layout of release 1.1. The RTL,
bench and model of release 1.1 stay as they are; the change is a set of
patches in `eco/walk_cache_off/` that `make` applies to a copy, a script on
the routed database (`make eco`) that rewires 13 spare cells and reroutes 24
nets, and a sign-off configuration of its own
(`signoff/smmu_write_eco1.toml`) with the same locked limits, a frozen check
against release 1.1's routed DEF and goals of its own. From a fresh clone
with an empty build folder (e29bb7f), `make signoff` gave SIGNOFF PASS for
both configurations, with the project's checks and both equivalence proofs
passing, and built the hand-off package of release 1.2 with its abstract
equal to release 1.1's (run 27, `runs/27_release.rst`). The release run
`signoff run signoff/smmu_write_eco1.toml --release`, in that clone after
the record was committed (a3531ba), gave SIGNOFF PASS. The change
and its run are in `runs/26_walk_cache_off_eco.rst`, and its review in
`doc/design_review.rst` (W1 to W9).

Since release 1.2, only the bench, the model, the specification and the
project's own steps have changed, so the routed layouts of both releases
stay byte for byte as they were (runs 28 and 29 rebuilt them). The
specification now states what a walk that ends in a fault leaves in the walk
cache, and the bench patch tests it and the faults before a walk at both
values of `CTRL.WALK_CACHE_OFF` (review finding W6). New bench tests catch
nine survivors of further mutant draws (run 29). The model's egress writes
carry the ingress write's length, which release 1.1's model got wrong. `make
equiv-eco-crossed` shows that the change's equivalence step does not pass
with a wrongly paired spare flop, and `make signoff` runs it. Run 28 measured
where release 1.2's power, area and hold buffers go (`make power-report`,
`make area-report`, `make hold-origin`), with ranked lists of changes that
would recover them, none built. From a clean clone of ce3d811 sign-off's
function checks passed on both configurations with unchanged figures, and
`make handoff-check` passed on the release 1.2 package in run 28.

Release 1.1 is commit 688abce (`doc/release-1.1.rst`, run 23), and release
1.0 is commit 325e202 (`doc/release-1.0.rst`, run 16). Release 1.1 added the
spare cells, the die of 145.728 um with pins and straps on grids that suit
every orientation, and the SRAM clocks on the tree. Sign-off passes in the
functional and scan-shift modes at the slow, typical and fast corners, with
extracted parasitics and 5% OCV; the project's own checks pass on both
layouts, and each routed netlist is proved equal to its RTL with scan held
off. `signoff/pending` is empty.

These are open or rest on assumptions:

- The SRAMs have typical-only timing views (derated by 10% on delay and on
  their hold checks), so the figures of paths, power and drop that touch them
  are estimates.
- The IR drop assumes the top level's bumps as 16 um pads in a checkerboard of
  VDD and VSS, rows 50 um apart. Eighteen alignments were run (run 21), not a
  full sweep, and neither bump resistance nor dynamic drop is modelled.
- The DRC deck ran on 90 of the die's 450 windows, as sign-off draws them.
- The die is 145.728 um wide for the track and strap grids (review finding
  P13), as the outline comment of the specification's limits now states. The
  die-area goal, which sign-off judges, is met.
- Release 1.2 uses 13 of the 768 spares. Its equivalence proof gives the
  spare flop the RTL register's name in the checker's copy of the netlist,
  since a register that never changes in random runs cannot be paired by
  behaviour (`tools/README.rst`). Its read-back joins the only net that
  carries "address not 0", whose driver lies 46.8 um from the spare group,
  beyond the plan's spare reach; those paths keep 327 ps of setup (review
  finding W2).
- Sign-off's mutant draw at `--seed 2` on release 1.2 catches 24 of 30 in
  the whole design, under the bar of 26 (run 29). Its six survivors can't
  be caught at the ports: `sram_ctx_256x128.sv:15` and
  `sram_cnt_64x64.sv:17` differ only with `test_mode` at 1;
  `secded_decode.sv:69` only for a three-bit error, which error injection
  can't make; `find_oldest.sv:25` (egress B match) is equivalent;
  `smmu_translate.sv:570` only adds context reads that nothing uses; and
  `smmu_registers.sv:73` shows only with a core reset shorter than four
  cycles. The draws at seeds 3 and 4 pass, and their survivors are listed
  with their reasons in `runs/29_mutant_draws.rst`. Four of those are
  judged to change no output by reasoning alone, without a proof.
- Hold buffers rose to 4,452 with the spare groups, above the 2,000 to 4,000
  that the review's finding R21 expected; hold is met at every corner. Run 28
  traced them: 3,522 delay registers that take an input port, 453 sit at
  SRAM inputs, 447 at scan inputs and 25 at the spare groups.
- The read-back abuts copies only north edge to north edge: the west, east
  and south edges carry pins, so side by side the copies stand in columns
  with channels between them (review finding P1).
- Four mutants survive the default draw, and none can be killed by a test:
  two change only the order of acknowledges due together, which the
  specification leaves free (proved with `make ack-order-proof`, run 17,
  which now also proves the like mutant of the `--seed 2` draw), and the
  ring's settle counter and the TLB's new-frame flag are equivalent
  (`doc/plan.rst`, Testbench).
- Sign-off's own RTL check compares 714 of 54,778 points by random cycles; the
  project's equivalence step proves the final netlist in full with scan off.
- Logic cells are 2.7% above the aim of 50,000; the rise of run 10 is a
  remapping by synthesis, not logic (`runs/10_cell_count.rst`).

The RTL is frozen at commit ebde19d; release 1.2 changes it only through
its patch in `eco/walk_cache_off/`. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test.

The project's own checks, run by `make signoff` after the sign-off command
on release 1.1's layout and again on release 1.2's, cover what the command
does not measure: a scan shift through all 17 chains,
a four-state run in which no control output is unknown after reset, the SLVT
share, the floorplan and scan targets of the placed design, the banned cells
in every stage's netlist and in the GDS, the port registers' clock arrival at
every corner, and the equivalence of the final netlist. Their tests, each seen
to fail on a bad input, run in `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking testbench, the four-state test, macro and clock-gate models |
| `model/` | the Python reference model and the Murphi protocol models (`make model`) |
| `formal/` | the proof of the sync acknowledges on `smmu_sync` (`make ack-order-proof`) |
| `doc/` | the specification (`plan.rst`), the port and register interface, the review table and integration notes |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | the restricted-library script, floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off stages |
| `checks/` | the project's own checks: banned cells, floorplan, four-state, SLVT share, scan shift |
| `signoff/` | the sign-off configurations of release 1.1's layout and of the release 1.2 change, their shared settings, the locked limits, the bump feed points and the list of open items (`pending`) |
| `eco/` | release 1.2's patches to the model, RTL and bench, its design file and the script that plans the change in metal |
| `runs/` | the table of layout runs, a record of each run that decided something, and the sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, router, simulator and equivalence tools, with their versions |
| `tests/` | tests of the project's own checks, with their inputs in `tests/cases/` |

## Building

The test command, which CI runs on a clean clone through `.ci/run`, is

    make ci

It runs the project's tests and the model's tests on the patched copy, the
sign-off command's bench, coverage and mutant checks, the bench of release
1.2 on its patched RTL (`signoff/smmu_write_eco1.toml`, lock, design and
bench), the flow through placement with the floorplan, banned-cell and
equivalence checks, and the early sign-off of the placed design. On a clean
clone of ce3d811 it took 15 minutes, beside two sign-off runs (run 29),
within the aim of 20.

`make signoff` rebuilds every result from a clean checkout to GDS, applies
release 1.2's change to release 1.1's layout (`make eco`), signs off both
layouts with the project's checks on each, builds the hand-off package of
release 1.2 in `build/handoff/` (RTL, constraints of both modes with
plain port budgets, the restricted-library script, netlist, abstract LEF,
GDS, Liberty at SS, TT and FF, SPEF, scan chains, integration notes and a
manifest; `make handoff` builds it alone and `make handoff-check` reads it
back), runs the sign-off command and the project's own checks, and reports the
insertion delay and skew of the clock trees at every register and SRAM.
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`. `make
eco-slack` gives the slack and wire of every net the change rerouted, before
and after, and `make equiv-eco` proves the change's netlist equal to its
patched RTL. `make power-report`, `make area-report` and `make hold-origin`
write the power, area and hold-buffer tables of release 1.2's layout to
`build/power/`, `build/area/` and `build/hold/`. `make
model` runs the protocol models and `make ack-order-proof` the acknowledge
proof outside CI, `make spare-reach` and `make spare-eco` the two trials of
a metal-only change with the spares on the routed layout, and `make
doc/images/layout.png doc/images/density.png` draws the pictures from the
routed DEF.

The project needs the installed `signoff` command, whose verdict is the
design's sign-off (only SIGNOFF PASS is signed off), the open tools OpenROAD,
KLayout, Verilator and ImageMagick, Python 3, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's synthesis, router,
simulator and equivalence tools, which `tools/README.rst` lists with their
versions and the steps each one runs. The acknowledge proof needs SymbiYosys
with Yosys and Yices, and the protocol models need rumur. Results go to
`build/`, which is not kept in the repository.
