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

![Routed layout of smmu_write, release 1.3 (run 31)](doc/images/layout_small.png)

A larger picture of the routed layout is in `doc/images/layout.png`, and the
cells' placement density in `doc/images/density.png`, both drawn from the
routed DEF of run 31 by `make doc/images/layout.png doc/images/density.png`.

## Targets and results

Figures are those of release 1.3 from run 31 (`runs/31_release.rst`), the
release run from a fresh clone of 75efd6d, except where another source is
named. `doc/release-1.3.rst` sets them beside release 1.2's. The block is one
flat level, so its sign-off timing is the flat timing. SRAM timing and power
rest on the kit's typical-only SRAM views, so figures that touch the SRAMs
are estimates.

| Target | Required | Measured |
|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | +56.6 ps slack (func; release 1.2 +47.2 ps) |
| Hold, 8 ps uncertainty, every corner | met | +2.3 ps slack at FF (func and shift; release 1.2 +5.8 ps) |
| Ring clock 200 MHz, scan shift 100 MHz | met | 5 ns met in func; shift setup slack 4.10 ns, `scan_en` timed |
| Port budgets (egress 812 ps, read master and invalidation 560 ps, ingress 500 ps, ring 2.5 ns) | met from the mean clock arrival | met; port registers within 10.6 ps of the mean at SS (limit 62.5 ps) |
| SLVT share of instances | at most 28% | pass (project check); 919 SLVT cells of 66,783 placed (1.4%, `make area-report`) |
| Outline | 2:1 at 53% starting utilization, at most 42,520 um2 | die 145.728 x 291.60 um (42,494 um2), 53.4%, release 1.1's |
| Orientations at the top level | R0, MX, MY and R180 | abstract equal to release 1.1's (outline, 1,769 pins, layers; `make handoff-check`), whose read-back of eight copies passed in runs 21 and 23 |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply straps on M8 and M9 |
| Static IR drop, 4 mW in each macro | 3% per rail (the block's share 2%) | 1.68% VDD, 1.34% VSS |
| Cells | about 50,000 | 51,433 logic cells at `TRACKER_DEPTH` = 48 (51,598 with buffers and ties), and 768 spares in 64 groups |
| Spare cells | 1 to 2% of the logic, denser in control | 768 (1.5%), all free: NAND2 128, NOR2 128, INV 128, AOI21 64, OAI21 64, XOR2 64, BUFx2 64, BUFx4 64, scan flip-flops 64 |
| Walk reads of the fixed sequence of misses, `CTRL.WALK_CACHE_OFF` at 0 / 1 | 16 / 72 | 16 / 72 (bench run walk_cache) |
| TLB-hit throughput | at least 0.99 beats a cycle | 1.00 (bench run workload) |
| Sync acknowledge after the last B | at most 6 cycles | 4 cycles (bench run sync) |
| Sync counter update | one cycle, with bypass | back-to-back completions and issues of one slot in bench run sync; counts carried across every bit in bench run counts |
| DRC | no class beyond a stock block's | 0 markers judged; 73,096 markers in rules that stock blocks also break |
| LVS | clean | pass (metal and vias traced to the cells' pins; ASAP7 has no LVS deck) |
| Line and branch coverage | at least 90% | 99.7% and 99.7% |
| Mutants killed | 26 of 30 drawn, 14 of 20 more in control | 29 of 30 and 17 of 20 in the default draw (run 31); 27 and 19 at `--seed 2`, 29 and 18 at `--seed 3`, 30 and 18 at `--seed 4` (run 30) |
| Power at 800 MHz, bench workload | | 88.6 mW, of which 67.9 mW in the macros (40 mW of it the limits' 4 mW a macro); 48.8 mW by the flow's own analysis, by class in `runs/31_release.rst` |
| Global-route overflow at detailed routing | none | 0 |
| Hold buffers | 2,000 to 4,000 (review finding R21) | 4,667 (release 1.2 4,452) |

## State

Release 1.3 is commit 7e9c2e9 (the layout's inputs are those of 75efd6d) with
the documents that follow it
(`doc/release-1.3.rst`). Its RTL is release 1.2's patched RTL, with
`CTRL.WALK_CACHE_OFF` written in it, and it is laid out again from synthesis
on release 1.1's floorplan with the flow of release 1.1 unchanged. From a
fresh clone with an empty build folder, `make signoff` gave SIGNOFF PASS in
the functional and scan-shift modes at SS, TT and FF, with extracted
parasitics and 5% OCV; the project's own checks passed, the final netlist
was proved equal to the RTL with scan held off, and the hand-off package
passed `make handoff-check` with its abstract equal to release 1.1's. The
release run `signoff run signoff/smmu_write.toml --release`, in the same
clone after the record was committed (7e9c2e9), gave SIGNOFF PASS with 29
checks passed, the lock and the record among them (run 31). A first release
run was stopped when a hand-off check at another thread count rebuilt the
layout under it; the layout was rebuilt byte for byte and the run repeated.
The sign-off open items stand in `tb/pending`, which is locked with the bench, and the project's own in `checks/pending`.

The bench now checks scan shift entered in the middle of traffic, errors of
three or more bits in the data buffer, and every macro's enables against the
events that the specification allows (run 30). Each new check failed on a
broken copy of the RTL before it passed on the real one. `make
mutant-proofs` proves three survivors of the draws equal to the RTL.

The RTL is frozen at commit 575f746. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test.

Earlier releases stay buildable from their commits: release 1.2 is a3531ba
(`doc/release-1.2.rst`, run 27; its change was a metal-only edit of
release 1.1's layout with its patches in `eco/walk_cache_off/`, and its own
configuration `signoff/smmu_write_eco1.toml`), release 1.1 is 688abce
(`doc/release-1.1.rst`, run 23) and release 1.0 is 325e202
(`doc/release-1.0.rst`, run 16). To build one, clone the project, check out
the commit with an empty `build/`, and run `make signoff THREADS=8`, which at
a3531ba builds and signs off both release 1.1's layout and release 1.2's
change. Clone it into a folder that is not beside the project: the locked
RTL is now release 1.3's, so sign-off's lock check fails on the older RTL
where it applies, and outside the project it is not applicable, as in the
release runs of those releases. Each release's README gives its own
figures.

These are open or rest on assumptions:

- The SRAMs have typical-only timing views (derated by 10% on delay and on
  their hold checks), so the figures of paths, power and drop that touch them
  are estimates.
- The IR drop assumes the top level's bumps as 16 um pads in a checkerboard of
  VDD and VSS, rows 50 um apart. Eighteen alignments were run (run 21), not a
  full sweep, and neither bump resistance nor dynamic drop is modelled.
- The DRC deck ran on 90 of the die's 450 windows, as sign-off draws them.
- The die is 145.728 um wide for the track and strap grids (review finding
  P13), as the outline comment of the specification's limits states. The
  die-area goal, which sign-off judges, is met.
- Hold buffers are 4,667, above the 2,000 to 4,000 that the review's finding
  R21 expected; hold is met at every corner, by 2.3 ps at FF. `make
  hold-origin` traces 3,540 of them to registers that take an input port
  (2,392 behind `ing_wdata` alone), 622 to scan inputs and 393 to SRAM
  inputs.
- Every mutant draw run meets the bars (run 30). Of the survivors that a test
  could reach, the seed-2 draw's `sram_cnt_64x64.sv:17` adds issue-count
  reads in scan shift only, which the shift windows of the core_reset run
  did not meet in that simulation, and `smmu_translate.sv:505` (seed 3) and
  `smmu_ring.sv:177` (seed 4) change only timing or outcomes that the
  specification leaves free. The seeded draws ran on the bench of 273b412,
  before a fix to the ecc run's flip lookup that does not change a run from
  a zero start.
- The survivor of the seed-3 draw at `count_compare.sv:20` is proved equal
  only under an assumption on its inputs, which rests on reasoning, and the
  survivor of the seed-4 draw at `smmu_tlb.sv:152` is reasoning only, since
  its proof ran out of time (run 30).
- Four mutants survive the default draw, and none can be killed by a test:
  two change only the order of acknowledges due together, which the
  specification leaves free (proved with `make ack-order-proof`), and the
  ring's settle counter and the TLB's new-frame flag are equivalent
  (`doc/plan.rst`, Testbench). The acknowledge proof of run 17 did not leave
  the counter reads free as it meant to; since run 30 it does, and it still
  proves.
- The unit-level macro checks run only in the project's build of the bench
  (`make bench`), since sign-off's bench may not look inside the block; on
  netlists and mutants only the rules that the ports show apply.
- The catches of the walk-cache and counter-array wrappers in scan shift last
  only one to five cycles of the shift, so a change to the core_reset run can
  lose them.
- The read-back abuts copies only north edge to north edge: the west, east
  and south edges carry pins, so side by side the copies stand in columns
  with channels between them (review finding P1).
- Sign-off's own RTL check compares 717 of 54,781 points by random cycles;
  the project's equivalence step proves the final netlist in full with scan
  off.
- Logic cells are 2.9% above the aim of 50,000; the rise of run 10 is a
  remapping by synthesis, not logic (`runs/10_cell_count.rst`).

The project's own checks, run by `make signoff` after the sign-off command,
cover what the command does not measure: a scan shift through all 17 chains,
a four-state run in which no control output is unknown after reset, the SLVT
share, the floorplan and scan targets of the placed and routed design, the
banned cells in every stage's netlist and in the GDS, the port registers'
clock arrival at every corner, the equivalence of the final netlist, the
project's bench build with the unit-level macro checks, and the proofs of
the acknowledge order and of the mutant survivors. Their tests, each seen to
fail on a bad input, run in `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking testbench, the macro enable checks, the four-state test, macro and clock-gate models |
| `model/` | the Python reference model and the Murphi protocol models (`make model`) |
| `formal/` | the proof of the sync acknowledges on `smmu_sync` (`make ack-order-proof`) and the proofs of mutant survivors (`make mutant-proofs`) |
| `doc/` | the specification (`plan.rst`), the port and register interface, the review table, integration notes and the release notes |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | the restricted-library script, floorplan, power grid, scan, placement, clock tree, routing, metal-only change and hand-off stages |
| `checks/` | the project's own checks: banned cells, floorplan, four-state, SLVT share, scan shift, the abstract against release 1.1's |
| `signoff/` | the sign-off configuration, its shared settings, the locked limits, the bump feed points and the list of open items (`pending`) |
| `eco/` | the make rules of a metal-only change, used when one is named (`ECO_NAME`) |
| `runs/` | the table of layout runs, a record of each run that decided something, and the sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, router, simulator and equivalence tools, with their versions |
| `tests/` | tests of the project's own checks, with their inputs in `tests/cases/` |

## Building

The test command, which CI runs on a clean clone through `.ci/run`, is

    make ci

It runs the project's tests and the model's tests, the sign-off command's
bench, coverage and mutant checks, the project's build of the bench with the
unit-level macro checks, the flow through placement with the floorplan,
banned-cell and equivalence checks, and the early sign-off of the placed
design. On a clean clone of 7e9c2e9 with an empty home folder it passed in
30 minutes, on a machine busy with the release run of run 31 and its checks.
That is over the aim of 20 minutes; the second build of the bench, which
the unit-level macro checks need, is new in this release and the largest
addition.

`make signoff` rebuilds every result from a clean checkout to GDS, builds
the hand-off package in `build/handoff/` (RTL, constraints of both modes with
plain port budgets, the restricted-library script, netlist, abstract LEF,
GDS, Liberty at SS, TT and FF, SPEF, scan chains, integration notes and a
manifest; `make handoff` builds it alone and `make handoff-check` reads it
back and holds the abstract to release 1.1's), runs the sign-off command and
the project's own checks and proofs, and reports the insertion delay and
skew of the clock trees at every register and SRAM. `make signoff
SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`. `make power-report`,
`make area-report` and `make hold-origin` write the power, area and
hold-buffer tables of the routed layout to `build/power/`, `build/area/` and
`build/hold/`. `make model` runs the protocol models, `make spare-reach` and
`make spare-eco` the two trials of a metal-only change with the spares on the
routed layout, and `make doc/images/layout.png doc/images/density.png` draws
the pictures from the routed DEF.

The project needs the installed `signoff` command, whose verdict is the
design's sign-off (only SIGNOFF PASS is signed off), the open tools OpenROAD,
KLayout, Verilator and ImageMagick, Python 3, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's synthesis, router,
simulator and equivalence tools, which `tools/README.rst` lists with their
versions and the steps each one runs. The proofs need SymbiYosys with Yosys
and Yices, and the protocol models need rumur. Results go to `build/`, which
is not kept in the repository.
