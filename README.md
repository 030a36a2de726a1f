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
restricted cell list, about 50,000 cells and ten SRAM macros, placed flat,
and as a second speed grade at 1 GHz from the same RTL.

![Routed layout of smmu_write at 800 MHz, release 1.5 (run 42)](doc/images/layout_small.png)
![Routed layout of the 1 GHz grade, release 1.5 (run 42)](doc/images/layout_small_1ghz.png)

The 800 MHz part (left) and the 1 GHz grade (right). Larger pictures are in
`doc/images/layout.png` and `doc/images/layout_1ghz.png`, and the cells'
placement density in `doc/images/density.png` and
`doc/images/density_1ghz.png`, all drawn from the routed DEFs of run 42
(commit 4e64448) by `make doc/images/layout.png doc/images/density.png` and
the same with `GRADE=1ghz`.


## Targets and results

Figures are those of release 1.5 from run 42
(`runs/42_sram_setup_derate.rst`), the sign-off run from a fresh clone of
4e64448, except where another source is named. `doc/release-1.5.rst` sets both grades beside release 1.4. The block
is one flat level, so its sign-off timing is the flat timing. SRAM timing
and power rest on the kit's typical-only SRAM views, so figures that touch
the SRAMs are estimates.

| Target | Required (800 MHz / 1 GHz) | 800 MHz | 1 GHz |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns / 1.0 ns | +95.8 ps slack (func) | +15.2 ps slack (func) |
| Hold, 8 ps uncertainty, every corner | met | +3.4 ps at FF (func and shift) | +3.8 ps at FF (func and shift) |
| SRAM inputs, setup against 55 ps (50 ps and the 10% derate of typical-only views) | met | +149.7 ps at SS (`make macro-setup`) | +44.7 ps at SS |
| Ring clock 200 MHz, scan shift 100 MHz | met | met; shift setup slack 4.03 ns, `scan_en` timed | met; shift setup slack 3.88 ns |
| Port budgets outside (egress, read master and invalidation, ingress) | 812, 560, 500 ps / 650, 448, 400 ps | met from the mean clock arrival | met from the mean clock arrival |
| Port registers from the mean at SS | within 62.5 ps / 50 ps | 45.5 ps | 31.5 ps |
| SLVT share of instances | at most 28% | 3.2% (project check) | 4.3% (project check) |
| Outline | 2:1 at 53% starting utilization, at most 42,520 um2 | die 145.728 x 291.60 um (42,494 um2), release 1.1's | the same |
| Orientations at the top level | R0, MX, MY and R180 | abstract equal to release 1.1's (`make handoff-check`) | the same |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, straps on M8 and M9 | the same |
| Static IR drop, 4 mW / 5 mW in each macro | 3% per rail (the block's share 2%) | 1.02% VDD, 0.78% VSS | 1.27% VDD, 0.98% VSS |
| Cells | about 50,000 | 50,626 logic cells, 768 spares in 64 groups | 50,603 logic cells, 768 spares |
| Walk reads of the fixed sequence of misses, `CTRL.WALK_CACHE_OFF` at 0 / 1 | 16 / 72 | 16 / 72 | 16 / 72 |
| TLB-hit throughput | at least 0.99 beats a cycle | 1.00 (bench run workload) | 1.00 |
| Sync acknowledge after the last B | at most 6 cycles | 4 cycles (bench run sync) | 4 cycles |
| DRC | no class beyond a stock block's | 0 markers judged | 0 markers judged |
| LVS | clean | pass (metal and vias traced to the cells' pins; ASAP7 has no LVS deck) | pass |
| Line and branch coverage | at least 90% | 99.70% and 99.67% | 99.70% and 99.67% |
| Mutants killed | 26 of 30 drawn, 14 of 20 more in control | 29 of 30 and 17 of 20 (default draw); 27 and 19 at `--seed 2`, 28 and 18 at `--seed 3`, 30 and 18 at `--seed 4` on the changed RTL | 29 of 30 and 17 of 20 |
| Power, bench workload (goals 72 mW / 90 mW) | | 68.59 mW, of which 40 mW is the limits' 4 mW a macro | 86.07 mW, of which 50 mW is the limits' 5 mW a macro |
| Standard-cell area (goals 11,300 / 11,400 um2) | | 11,084.4 um2 | 11,311.9 um2 |
| Hold buffers (project's ceiling 3,000) | 2,000 to 4,000 (review finding R21) | 2,736 | 2,649 |
| Global-route overflow at detailed routing | none | 0 | 0 |

## State

Release 1.5 is the released design: the 800 MHz part and the 1 GHz grade,
built from one RTL and one flow. The constraints derate the SRAMs' setup
checks by 10%, as they derate their hold checks, so every macro input is
checked against 55 ps. Synthesis reads the same constraints, so both
layouts were built again (run 42). From a fresh clone of 4e64448 with an
empty build folder, both grades gave SIGNOFF PASS with the lock (limits and
bench) judged, in the functional and scan-shift modes at SS, TT and FF with
extracted parasitics and 5% OCV, and with their goals met. Each final
netlist was proved equal to the RTL with scan held off, and the project's
own checks passed for both grades except two: the 800 MHz clock report
before routing (below), and the drop sweep over eighteen bump alignments,
which was not run to the end. With the records committed,
`signoff run ... --release` passed under both configurations, and
`make handoff-check` passed for both packages with each abstract equal to
release 1.1's. Release 1.4 remains buildable from
its commit, 1d8c80b, and release 1.5's layouts of run 41, which checked the
SRAMs' setup against 50 ps, from 9f2bedb.

The RTL differs from release 1.4's in one place: the egress readies reach
only load enables, gate enables and 2:1 selects of values already in flops
(b7adc38), the plan's rule for egress inputs, because the egress-input class
was the worst at 1 GHz (runs 36 and 40). The three changes of the grade's
plan that would move cycles (the CNT0 retiming, the pipelined B match and
the SEC-DED register stage) were not built: the locked bench holds the
cycles at the ports and of every macro access, and the grade met every class
without them. The bench is locked as it stood after run 38.

The grade builds in `build/1ghz/` with `make GRADE=1ghz`. Its tree holds the
port registers within 30 ps of the mean before routing (40 ps at 800 MHz),
gives a port-register gate that cannot climb a whole level a copy of its
driver, and moves any gated branch that lands over 10 ps after the registers
that it feeds (none did). The plan's section The 1 GHz grade gives the
budgets and what was built, and `doc/integration.rst` says which package,
constraints and timing models belong to each grade. A review of the tree
steps against the requirements gave findings H6 to H11.

### Open items

Open items of sign-off and of the project's own checks (keys without a
colon, a grade's ending in `@1ghz`) stand in `tb/pending`, one row each with
its figure and cause. It holds three rows:

- `clock_report`: on the 800 MHz layout the port register
  `u_sync.pin_message[24]` sits 44.5 ps from the mean at SS after the clock
  tree and after repair, over the tree's own 40 ps limit before routing, so
  `make clock-report`, and with it `make signoff`, fails. The tree predicted
  36.3 ps: the register hangs on a driver copy (a BUFx8 that drives four
  registers), and the prediction keeps the delay of the loaded leaf that the
  copy replaces. After routing it is 45.5 ps from the mean, inside sign-off's
  62.5 ps.
- `ir_sweep` and `ir_sweep@1ghz`: the eighteen-alignment drop sweep
  (`make ir-sweep`) was not run to the end on either grade, since each case
  is a sign-off power and IR run of about 35 minutes and 6.7 GB.

Review findings that stay open are marked in `doc/design_review.rst`.

These are open or rest on assumptions:

- The SRAMs have typical-only timing views (derated by 10% on delay and on
  their setup and hold checks), so the figures of paths, power and drop that
  touch them are estimates.
- Behind its gate a macro's outputs keep the last read's data (review
  finding G5). The bench catches a consumer of any of the ten macros that
  takes read data a cycle late (run 38), but each broken copy reads the
  model's array by name, so the catch rests on the models holding their
  outputs as the kit's macros would. The integration notes state it.
- A macro's chip enable and its gate take the same signal, and the gated
  registers keep their load enables, so a mutant that widens either is equal
  to the design (finding G6). The seed-2 draw's survivor at
  `sram_tlb_256x256.sv:29` writes a reserved bit of the TLB word, which
  nothing reads.
- Hold at FF is met by 3.4 ps at 800 MHz (`rdm_rdata[44]` into the walker's
  read data) and 3.8 ps at 1 GHz (a scan path in the W bank), under the 4 ps
  that the flow's hold repair aims at. A top that times the block flat may
  read hold a few ps worse than the block alone, so it should time these
  paths with the block's parasitics.
- The egress change gave the grade about 4 ps: its egress-input class is
  still the worst at SS (+15.2 ps, `egr_awready` into the AW output gate's
  enable), since most of the path is the input's buffers along the east
  strip and the flop's setup, not the logic that the change removed. The
  layout of run 41, with the SRAMs' setup checked against 50 ps, met it by
  33.8 ps: the rebuilt netlist and layout differ throughout, not on this
  path alone. Synthesis
  also folds the pop back into the flops' enables, so the rule holds in the
  RTL but not structurally in the netlist.
- The port registers at 1 GHz are 22.3 ps from the mean after repair, 7.7 ps
  inside the 30 ps limit, and the tree predicts leads against a mean that
  includes the ring's registers (finding H7). The driver copies are kept for
  gains as small as 1.3 ps (finding H6).
- The survivor of the seed-3 draw at `count_compare.sv:20` is proved equal
  under the assumption that a waiting sync's completion count never passes
  its limit, and `make mutant-proofs` now proves that assumption at the
  tracker's depth of 48 (run 39). One proof runs on `smmu_sync` for each sync
  entry and uses counts of one slot's writes, one on `smmu_egress` shows
  that every completion reported is of a live write, written without a fault
  and not reported before, with the slot it was issued with, and one on
  `smmu_sync` shows that a completion is classed older or younger than a sync
  by its real age. The counting step that joins the tracker's facts about
  single entries to the sync unit's counts is reasoning. The reservation's
  free tracker entry and the data buffer's dropping of faulted entries only
  are assumed. The seed-4 survivor at `smmu_tlb.sv:163` is proved equal,
  with the pipeline's guarantee that its miter assumes (run 37).
- Four mutants survive the default draw, and none can be killed by a test:
  two change only the order of acknowledges due together, which the
  specification leaves free (proved with `make ack-order-proof`), and the
  ring's settle counter and the TLB's new-frame flag are equivalent
  (`doc/plan.rst`, Testbench).
- The unit-level macro checks run only in the project's build of the bench
  (`make bench`), since sign-off's bench may not look inside the block; on
  netlists and mutants only the rules that the ports show apply.
- The IR drop assumes the top level's bumps as 16 um pads in a checkerboard
  of VDD and VSS, rows 50 um apart, and neither bump resistance nor dynamic
  drop is modelled.
- The DRC deck ran on 90 of the die's 450 windows, as sign-off draws them.
- The die is 145.728 um wide for the track and strap grids (review finding
  P13), as the outline comment of the specification's limits states. The
  die-area goal, which sign-off judges, is met.
- The read-back abuts copies only north edge to north edge: the west, east
  and south edges carry pins, so side by side the copies stand in columns
  with channels between them (review finding P1).

The project's own checks, run by `make signoff` after the sign-off command
for each grade, cover what the command does not measure: a scan shift
through all 17 chains, a four-state run in which no control output is
unknown after reset, the SLVT share against 28%, the hold buffers against
the ceiling of 3,000, the floorplan and scan targets and the utilization of
the placed and routed design, the banned cells in every stage's netlist and
in the GDS, the port registers' clock arrival at every corner (before
routing against the tree's own limit), the drop sweep over eighteen bump
alignments against the block's 2% share, the equivalence of the final
netlist, the bench again from random values in every register and memory at
the grade's period, and, with the 800 MHz part, the project's bench build
with the unit-level macro checks and the proofs of the acknowledge order and
of the mutant survivors. `make lint` fails on an implicit net or an open
port in the RTL. Their tests, each seen to fail on a bad input, run in
`make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking testbench (locked), the macro enable checks, the four-state test, macro and clock-gate models, the runner of the broken copies of the RTL in `tests/cases/broken/` (`make bench-broken`), and the list of open items (`pending`) |
| `model/` | the Python reference model and the Murphi protocol models (`make model`) |
| `formal/` | the proof of the sync acknowledges on `smmu_sync` (`make ack-order-proof`) and the proofs of mutant survivors (`make mutant-proofs`) |
| `doc/` | the specification (`plan.rst`), the port and register interface, the review table, integration notes and the release notes |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | the restricted-library script, floorplan, power grid, scan, placement, clock tree, routing, metal-only change and hand-off stages |
| `checks/` | the project's own checks: banned cells, floorplan, four-state, SLVT share, scan shift, hold buffers, the drop sweep over bump alignments and the abstract against release 1.1's |
| `signoff/` | the sign-off configurations of the 800 MHz part and of the 1 GHz grade, their shared settings, the locked limits of both and the bump feed points |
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
seeds of the core_reset run, and the flow of each grade through placement
with the floorplan, banned-cell and equivalence checks and the early
sign-off of the placed design under that grade's configuration. These
groups share no files and run side by side (`make -k -j 6`), so a failing
group fails CI after the others finish. On a clean clone of ef33e1c with an
empty home folder they took 20.4 minutes (run 42). Bench builds on one
machine take turns, two at a time (`BENCH_BUILD_LOCK`).

Every make in one build folder must use the same `THREADS` (8 for the
releases), since the stage stamps include it.

`make signoff` rebuilds every result of both grades from a clean checkout
to GDS, the 800 MHz part in `build/` and the 1 GHz grade in `build/1ghz/`,
side by side on CPUs of their own, builds each grade's hand-off package
(`build/handoff/` and `build/1ghz/handoff/`: RTL, constraints of both modes
resolved at the grade's period, the restricted-library script, netlist,
abstract LEF, GDS, Liberty at SS, TT and FF, SPEF, scan chains, integration
notes and a manifest; `make handoff` builds it alone and `make handoff-check`
reads it back and holds the abstract to release 1.1's), and then, one grade
after the other, runs the sign-off command and the project's own checks and
proofs (`make signoff-grade`, with `GRADE=1ghz` for the grade). Any target
takes `GRADE=1ghz` to act on the grade. `make signoff
SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, and `make ir-sweep`
runs the drop sweep alone (`IR_SWEEP_JOBS` cases at a time).
`make power-report`,
`make area-report` and `make hold-origin` write the power, area and
hold-buffer tables of the routed layout to `build/power/`, `build/area/` and
`build/hold/`. `make slack-classes SIGNOFF_RUN=FOLDER` sorts every endpoint of a sign-off
run's timing by class of path, `make worst-paths` times the routed layout
again with that run's parasitics and lists the worst paths with their clock
latencies (`PATHS_PERIOD_PS` at another period, `PATHS_FROM` and `PATHS_TO`
for chosen paths), `make macro-setup SIGNOFF_RUN=FOLDER` gives the worst
setup slack at the SRAM inputs at each corner and times the worst path
again, and `make placed-repair` repairs the placed design with ideal clocks as a measurement.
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
