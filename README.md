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

![Routed layout of smmu_write, release 1.4 (run 34)](doc/images/layout_small.png)

A larger picture of the routed layout is in `doc/images/layout.png`, and the
cells' placement density in `doc/images/density.png`, both drawn from the
routed DEF of run 34 by `make doc/images/layout.png doc/images/density.png`.

## Targets and results

Figures are those of release 1.4 from run 34 (`runs/34_release.rst`), the
release run from a fresh clone of 5211b4c, except where another source is
named. `doc/release-1.4.rst` sets them beside release 1.3's. The block is one
flat level, so its sign-off timing is the flat timing. SRAM timing and power
rest on the kit's typical-only SRAM views, so figures that touch the SRAMs
are estimates.

| Target | Required | Measured |
|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | +60.1 ps slack (func; release 1.3 +56.6 ps) |
| Hold, 8 ps uncertainty, every corner | met | +3.8 ps slack at FF (func and shift; release 1.3 +2.3 ps) |
| Ring clock 200 MHz, scan shift 100 MHz | met | 5 ns met in func; shift setup slack 4.05 ns, `scan_en` timed |
| Port budgets (egress 812 ps, read master and invalidation 560 ps, ingress 500 ps, ring 2.5 ns) | met from the mean clock arrival | met; port registers within 41.6 ps of the mean at SS (limit 62.5 ps), led on purpose to save hold buffers |
| SLVT share of instances | at most 28% | pass (project check) |
| Outline | 2:1 at 53% starting utilization, at most 42,520 um2 | die 145.728 x 291.60 um (42,494 um2), release 1.1's |
| Orientations at the top level | R0, MX, MY and R180 | abstract equal to release 1.1's (outline, 1,769 pins, layers; `make handoff-check`), whose read-back of eight copies passed in runs 21 and 23 |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply straps on M8 and M9 |
| Static IR drop, 4 mW in each macro | 3% per rail (the block's share 2%) | 1.02% VDD, 0.83% VSS |
| Cells | about 50,000 | 50,456 logic cells at `TRACKER_DEPTH` = 48, and 768 spares in 64 groups |
| Spare cells | 1 to 2% of the logic, denser in control | 768 (1.5%), all free: NAND2 128, NOR2 128, INV 128, AOI21 64, OAI21 64, XOR2 64, BUFx2 64, BUFx4 64, scan flip-flops 64 |
| Walk reads of the fixed sequence of misses, `CTRL.WALK_CACHE_OFF` at 0 / 1 | 16 / 72 | 16 / 72 (bench run walk_cache) |
| TLB-hit throughput | at least 0.99 beats a cycle | 1.00 (bench run workload), with the W output bank at seven entries |
| Sync acknowledge after the last B | at most 6 cycles | 4 cycles (bench run sync) |
| Sync counter update | one cycle, with bypass | back-to-back completions and issues of one slot in bench run sync; counts carried across every bit in bench run counts |
| DRC | no class beyond a stock block's | 0 markers judged; 74,344 markers in rules that stock blocks also break |
| LVS | clean | pass (metal and vias traced to the cells' pins; ASAP7 has no LVS deck) |
| Line and branch coverage | at least 90% | 99.69% and 99.66%, the same on the bench of run 38 |
| Mutants killed | 26 of 30 drawn, 14 of 20 more in control | 29 of 30 and 17 of 20 in the default draw; 27 and 19 at `--seed 2`, 28 and 18 at `--seed 3`, 30 and 18 at `--seed 4` (run 34), and the same counts on the bench of run 38 |
| Power at 800 MHz, bench workload (goal of release 1.4: at most 72 mW) | | 68.6 mW (release 1.3 88.6 mW), of which 40 mW is the limits' 4 mW a macro; 28.8 mW by the flow's own analysis, of which 11.6 mW in the SRAMs (estimate) |
| Standard-cell area (goal of release 1.4: at most 11,300 um2) | | 11,052.3 um2 (release 1.3 11,557.8 um2) |
| Hold buffers (project's ceiling of release 1.4: 3,000) | 2,000 to 4,000 (review finding R21) | 1,900 (release 1.3 4,667) |
| Global-route overflow at detailed routing | none | 0 |

## State

Release 1.4 is the released design. It has the function, outline and pins
of release 1.3 and draws
less power in less area. Each SRAM's clock is gated with the macro's own
enable in its wrapper, rarely changing registers have clock gates, the W
output bank has seven entries, the clock tree keeps the macros' lead with
the gates in their clocks and clocks the registers that take an input port
ahead of the mean, hold repair keeps no reserve at ends that already meet
its margin, and synthesis keeps the best of four draws. The SRAM saving
rests on the kit's views, which charge every clock edge whatever the
enable, and is an estimate: a compiled SRAM that gates its own array would
save less. The change to the plan was read by a reviewer with no part in it
(findings G1 to G10 in `doc/design_review.rst`).

From a fresh clone of 5211b4c with an empty build folder, `make signoff`
gave SIGNOFF PASS with the lock (limits and bench) judged, in the functional
and scan-shift modes at SS, TT and FF with extracted parasitics and 5% OCV,
and both goals met. The project's own checks passed, the final netlist was
proved equal to the RTL with scan held off, and the bench passed from a
random start (run 34). The release run `signoff run signoff/smmu_write.toml
--release`, in the same clone after the record was committed (7e5291b) and
the notes pulled (1d8c80b), gave SIGNOFF PASS with 29 checks passed, the lock
and the record among them, and `make handoff-check` passed with the abstract
equal to release 1.1's. Release 1.4 is commit 1d8c80b with the documents
that follow it (`doc/release-1.4.rst`). A first clone had passed sign-off
but failed the project's scan shift check, which found the TLB's new gate
cut off from `scan_en`; the RTL was fixed and the release built again.

The RTL is frozen at 7c6b4cf. After the freeze an RTL change needs a reason
from a report, a review finding or a failing test.

### The 1 GHz grade

A faster grade of the block, with the core clock at 1.0 ns and the same
function, outline and pins, is planned and not yet built. Its limits are
locked beside the 800 MHz ones (`signoff/smmu_write_1ghz.limits.toml`), and
its configuration (`signoff/smmu_write_1ghz.toml`, with `design_1ghz.json`)
differs from the release's in the limits, the bench's clock and the
constraints' core period: `constraints/func.sdc` takes the period from
`CORE_PERIOD_PS` and derives the port budgets, slew limit and crossing bound
from it, and `make CORE_PERIOD_PS=1000` builds at 1 GHz. Until the grade has
a layout, its configuration judges release 1.4's.

| Figure | Release 1.4 at 1.0 ns (run 35) | Unchanged RTL laid out at 1.0 ns (run 36) |
|---|---|---|
| Setup at SS / TT / FF | -189.9 / +70.8 / +122.0 ps, 401 endpoints fail at SS | +30.0 / +105.4 / +147.6 ps |
| Hold at FF | +3.8 ps | +4.1 ps |
| Port registers from the mean at SS (limit 50 ps) | 41.6 ps | 47.8 ps |
| Cell area | 11,052.3 um2 | 11,269.7 um2 |
| SLVT share | 1.3% | 5.5% |

Run 36 is a measurement, not the grade's layout: only sign-off's timing group
ran on it. The grade's plan (`doc/plan.rst`, The 1 GHz grade) gives the
budgets, the change at the cause of each failing class of run 35 with its
gain and cost, how every egress pin is taken within its 310 ps, the
latencies, the choice of a layout of its own, and the drop. A reviewer with
no part in it read it against the requirements and the grade's limits alone
(findings H1 to H5 in `doc/design_review.rst`), and the plan is corrected.

### The bench after release 1.4

The bench left the lock after release 1.4 and is to be locked again before
any RTL or layout change of the grade. On release 1.4's RTL it now catches a
consumer of each of the ten macros that takes read data a cycle late (review
finding G5), holds the scan-shift catches of the walk-cache and counter-array
wrappers at three seeds of its own choices (run 37), takes every wait and
bound from a figure of the interface specification (section Latencies and
bounds), passes two retimed copies with one more register stage, and runs
at either core period with the ring clock at varied phases. Every new check
was seen to fail on a broken copy (`make bench-broken`, run 38), and the
mutant draws and coverage are release 1.4's.

### Open items

Sign-off's open items, and those of the project's own checks (keys without a
colon), stand in `tb/pending`, one row each with its figure and cause.
It holds one row: the grade's configuration misses setup at SS on release
1.4's layout, by 189.9 ps, until the grade is built. The 800 MHz
configuration has no open item. Review findings that stay open are marked
in `doc/design_review.rst`, and mutant survivors are listed below with their
reasons.

These are open or rest on assumptions:

- The SRAMs have typical-only timing views (derated by 10% on delay and on
  their hold checks), so the figures of paths, power and drop that touch them
  are estimates.
- Behind its gate a macro's outputs keep the last read's data (review
  finding G5). The bench catches a consumer of any of the ten macros that
  takes read data a cycle late, with its existing traffic (run 38), but
  each broken copy reads the model's array by name, so the catch rests on
  the models holding their outputs as the kit's macros would.
- A macro's chip enable and its gate take the same signal, and the gated
  registers keep their load enables, so a mutant that widens either is equal
  to the design (finding G6); the seed-3 draw has one such survivor. The
  seed-2 draw's survivor at `sram_tlb_256x256.sv:29` writes a reserved bit of
  the TLB word, which nothing reads.
- The port registers lead the mean by up to 41.6 ps at SS against the 62.5 ps
  window, and a development layout reached 52.0 ps, so a change to the tree
  has about 10 ps of room there. The hold buffer count moved between 1,900
  and 3,388 over this release's layouts, with the tree that each got; hold
  is met by 3.8 ps at FF.
- The IR drop assumes the top level's bumps as 16 um pads in a checkerboard of
  VDD and VSS, rows 50 um apart. Eighteen alignments were run (run 21), not a
  full sweep, and neither bump resistance nor dynamic drop is modelled.
- The DRC deck ran on 90 of the die's 450 windows, as sign-off draws them.
- The die is 145.728 um wide for the track and strap grids (review finding
  P13), as the outline comment of the specification's limits states. The
  die-area goal, which sign-off judges, is met.
- The survivor of the seed-3 draw at `count_compare.sv:20` is proved equal
  only under the assumption that a waiting sync's completion count never
  passes its limit, which rests on reasoning. No test can kill it if that
  holds, since the two differ only where a count above 2^53 passes a limit. A proof of the
  assumption on `smmu_sync`, following one slot through both counter arrays
  and a model of the egress tracker, passed its base case, but its induction
  step did not finish in 25 minutes (run 37). The seed-4 survivor at
  `smmu_tlb.sv:163` is proved equal, with the pipeline's guarantee that its
  miter assumes (run 37).
- Four mutants survive the default draw, and none can be killed by a test:
  two change only the order of acknowledges due together, which the
  specification leaves free (proved with `make ack-order-proof`), and the
  ring's settle counter and the TLB's new-frame flag are equivalent
  (`doc/plan.rst`, Testbench).
- The unit-level macro checks run only in the project's build of the bench
  (`make bench`), since sign-off's bench may not look inside the block; on
  netlists and mutants only the rules that the ports show apply.
- The read-back abuts copies only north edge to north edge: the west, east
  and south edges carry pins, so side by side the copies stand in columns
  with channels between them (review finding P1).
- Sign-off's own RTL check compares 721 of 53,054 points by random cycles;
  the project's equivalence step proves the final netlist in full with scan
  off.

The project's own checks, run by `make signoff` after the sign-off command,
cover what the command does not measure: a scan shift through all 17 chains,
a four-state run in which no control output is unknown after reset, the SLVT
share, the hold buffers against the release's ceiling of 3,000, the
floorplan and scan targets of the placed and routed design, the
banned cells in every stage's netlist and in the GDS, the port registers'
clock arrival at every corner, the equivalence of the final netlist, the
project's bench build with the unit-level macro checks, the bench again from
random values in every register and memory, and the proofs of the
acknowledge order and of the mutant survivors. `make lint` fails on an
implicit net or an open port in the RTL. Their tests, each seen to
fail on a bad input, run in `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking testbench, the macro enable checks, the four-state test, macro and clock-gate models, and the runner of the broken copies of the RTL in `tests/cases/broken/` (`make bench-broken`) |
| `model/` | the Python reference model and the Murphi protocol models (`make model`) |
| `formal/` | the proof of the sync acknowledges on `smmu_sync` (`make ack-order-proof`) and the proofs of mutant survivors (`make mutant-proofs`) |
| `doc/` | the specification (`plan.rst`), the port and register interface, the review table, integration notes and the release notes |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | the restricted-library script, floorplan, power grid, scan, placement, clock tree, routing, metal-only change and hand-off stages |
| `checks/` | the project's own checks: banned cells, floorplan, four-state, SLVT share, scan shift, hold buffers and the abstract against release 1.1's |
| `signoff/` | the sign-off configurations of the release and of the 1 GHz grade, their shared settings, the locked limits of both, the bump feed points and the list of open items (`pending`) |
| `eco/` | the make rules of a metal-only change, used when one is named (`ECO_NAME`) |
| `runs/` | the table of layout runs, a record of each run that decided something, and the sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, router, simulator and equivalence tools, with their versions |
| `tests/` | tests of the project's own checks, with their inputs in `tests/cases/` |

## Building

The test command, which CI runs on a clean clone through `.ci/run`, is

    make ci

It runs the project's tests and the model's tests, the RTL lint, the
sign-off command's bench, coverage and mutant checks, the same command's
lock and bench under the 1 GHz grade's settings (the bench at 1.0 ns), the
project's build of the bench with the unit-level macro checks and the extra
seeds of the core_reset run, the flow through placement with the floorplan,
banned-cell and equivalence checks, and the early sign-off of the placed
design. These groups share no files and run side by side (`make -k -j 5`),
so a failing group fails CI after the others finish. On a clean clone of
daa3c02 with an empty home folder they took 12.4 minutes (run 38); sign-off's
compile of its mutant bench on one core sets the time. Bench builds on one
machine take turns, two at a time (`BENCH_BUILD_LOCK`).

Every make in one build folder must use the same `THREADS` (8 for the
releases), since the stage stamps include it.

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
`build/hold/`. `make slack-classes SIGNOFF_RUN=FOLDER` sorts every endpoint of a sign-off
run's timing by class of path, `make worst-paths` times the routed layout
again with that run's parasitics and lists the worst paths with their clock
latencies (`PATHS_PERIOD_PS=1000` at the grade's period), and `make
placed-repair` repairs the placed design with ideal clocks as a measurement.
`make bench-broken` applies each patch of `tests/cases/broken/` to a copy of
the project and holds the bench to the failure, or the pass, that the patch
names. `make model` runs the protocol models, `make spare-reach` and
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
