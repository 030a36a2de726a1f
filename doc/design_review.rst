=============
Design review
=============

The plan was reviewed twice, each time by reading the requirements and the
plan alone, with nothing run. The first review found R1 to
R22, the second, after those fixes, found S1 to S6. Each finding came with a
concrete failing case, and the plan and *smmu_write interface* were fixed
before the RTL. The design as described in *smmu_write: stage-2 write
translation block* includes every fix below.

The last column names the run or check that is to cover each finding. Bench
runs are named by their plusargs (workload, random, sync, ecc, core_reset,
ring_reset, directed). The entries are filled in with the case name as each
test lands, and none of them says that a test passes. Results are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sync reaches T3 in the cycle its slot's last completion is written.
       It reads the old count, waits in the sync table, and no later update
       of its slot ever comes, so it is never acknowledged.
     - serious
     - "Outstanding" is decided from the tracker's slot fields in flops. The
       count is compared as at least the snapshot, at insertion with that
       cycle's update bypassed, and at every update.
     - model check (counter pipeline), bench run sync (sync in the cycle
       of the last completion)
   * - R2
     - Back-to-back 4-beat hits. Each row read delivers two beats but only
       one is used before the next access reloads the macro output, so the
       egress gets at most 0.67 beats a cycle.
     - serious
     - The other half row is held in a clock-gated 640-bit register and
       decoded in the next cycle.
     - bench run workload (``hit_beats_per_cycle`` at least 0.99, macro
       models that drive noise except after a read)
   * - R3
     - A 2 MB block is used at two pages, which sit in two TLB sets. One
       address invalidation and a sync clear one set only, and a write to
       the other page still hits after the acknowledge.
     - serious
     - Each way records its level, and a per-slot flag marks slots that may
       hold blocks. An address invalidation of such a VMID sweeps every set
       and matches each entry at its own level.
     - bench run directed (2 MB and 1 GB blocks, several pages, one
       invalidation and a sync, every page walks again)
   * - R4
     - A core reset alone in mid-traffic leaves half-sent bursts and
       late responses on the core links that cannot be told from new
       traffic.
     - serious
     - ``rst_core_n`` is the ARESETn of the four core links, so their
       partners reset with the core. Pending syncs are dropped.
     - bench run core_reset (links reset alongside, ring traffic throughout,
       access in the first cycle after)
   * - R5
     - A VMID's walk-cache entry survives when its slot goes to a new VMID
       without an invalidation, and the new VMID's walk uses the old table.
     - serious
     - A context fill that changes a slot's VMID clears the walk cache.
     - bench run directed (slot reuse without invalidation)
   * - R6
     - A ring context invalidation finds the valid bit clear while a fill
       for that stream is in flight, and the fill then installs the old
       context.
     - serious
     - The context invalidation enters T0 as an operation and its ring
       access is answered at T3.
     - bench run directed (context invalidation during a slow fill)
   * - R7
     - TLB, CTX and WC do not fit in the north half of the second column,
       side by side or stacked.
     - serious
     - All three are stacked at x 66.75 to 100 from the north edge down to
       y 70, and the counters, tracker and egress AW and B logic move to the
       south-east.
     - floorplan check (inside the core, no overlap, orientation, halos),
       placement run
   * - R8
     - With 1-beat writes and a long walk, a new even beat takes a free slot
       whose row partner has not left yet, and its half-row write destroys
       that beat.
     - serious
     - Buffer space is allocated by rows.
     - bench run directed (1-beat writes, long walks, full buffer, egress
       back-pressure, all data checked)
   * - R9
     - The last covered write's egress B arrives while ``ing_bready`` is low,
       and the acknowledge waits for the ingress B channel.
     - serious
     - Separate completion and ingress-B pointers on the tracker.
     - bench run sync (``ing_bready`` held low)
   * - R10
     - A write faults at T3 before its beats arrive, and its B is sent
       before its WLAST.
     - serious
     - A faulted entry is done only once its last beat has been dropped.
     - bench run random (assertion that no B precedes its last beat),
       bench run directed (AW well ahead of W)
   * - R11
     - The timing table left out flop overhead and uncertainty on the port
       paths.
     - moderate
     - Budgets restated as about 1,020 ps a cycle, 398 ps at the egress,
       710 ps at the ingress, 650 ps at the read master and message port.
     - placement run (SS timing, worst path of each group)
   * - R12
     - A write behind a context miss has captured its context read, the
       fill reloads the macro output, and the write resumes with stale data.
     - moderate
     - After a fill or walk, every younger operation is squashed and the
       pipeline restarts from the missed one at T0.
     - bench run directed (two writes of one stream, the first missing)
   * - R13
     - A TLB fill writes one way and, with no write mask, overwrites the
       other.
     - moderate
     - The set word from T2 is kept and the merged set written back.
     - bench run directed (two IPAs of one set used in turn, each walked
       once)
   * - R14
     - With 1-beat writes every cycle the AW queue never empties and a sync
       never enters T0.
     - moderate
     - A waiting message takes the next T0 slot.
     - bench run sync (sync under continuous 1-beat writes)
   * - R15
     - ``egr_wready`` falls for one cycle and a same-cycle stall cannot reach
       the buffer read 230 um away within the port budget.
     - moderate
     - A W output bank at the east edge with credits to the read side.
       The pin registers are now as in S2.
     - bench run random (egress back-pressure), placement run
       (``egr_wready`` paths)
   * - R16
     - Two issues of one slot in consecutive cycles write the same count,
       and a sync behind them takes too small a snapshot.
     - moderate
     - Bypass issue after issue, snapshot after issue and completion after
       completion.
     - model check (counter pipeline), bench run sync (back-to-back
       issues of one slot, then a sync)
   * - R17
     - A slow write of one VM delays a sync of another VM, because
       completions were counted in tracker order.
     - moderate
     - At first kept as stated contention. It no longer arises, because
       the fix of S3 counts each completion as its B arrives.
     - bench run sync (contended and uncontended latency reported apart)
   * - R18
     - Four syncs of one VMID are satisfied by one B, and the single
       acknowledge port sends them in four cycles.
     - moderate
     - Another acknowledge due in the same cycle is contention, and the sync
       table holds the waiting acknowledges.
     - bench run sync (several syncs of one VMID)
   * - R19
     - A ring reset in mid-handshake leaves the core half raising an old
       acknowledge, which completes the first access after the reset.
     - moderate
     - Each side's reset state is synchronized into the other, the core half
       returns to idle, and the ring half waits for it. Completed by S5.
     - bench run ring_reset (reset at each phase, access in the first cycle
       after)
   * - R20
     - The east-west data crossing was routed on M5 to M7, but only M6 is
       horizontal over a macro.
     - moderate
     - Crossing budgeted on M6, about 2,400 tracks free of power vias over
       the buffer column against 800 wires.
     - placement run (global-route congestion map)
   * - R21
     - Every macro input needs about 50 ps of hold, and the library has no
       hold cells.
     - moderate
     - 2,000 to 4,000 BUFx2-class buffers budgeted. The clock gates of the
       input registers take their clock higher up the tree, within the
       port-register window.
     - run 08 (3,618 hold buffers, 6,097 in run 07)
   * - R22
     - Writes streaming into a 2 MB block miss the TLB at every page and each
       miss takes three dependent reads, below the port's rate.
     - moderate
     - The walk cache also holds level-1 and level-2 block descriptors.
     - bench run directed (streaming into a 2 MB block, reads counted a
       page)
   * - S1
     - VMID 7 holds block entries on slot 3, loses the slot and later gets
       slot 12, whose flag is clear. An address invalidation for VMID 7 then
       rewrites one set and misses the block entries in others.
     - serious
     - Sweep every set when either the current slot's flag or a lost-slot
       flag is set. The lost-slot flag clears only when the whole TLB is
       cleared.
     - bench run directed (block entries, slot loss and reuse, address
       invalidation, sync, every page walks again)
   * - S2
     - Outputs straight from flops whose readies only reach other flops
       cannot keep AXI's handshake. The block learns of an acceptance one
       cycle late and either repeats or loses a beat. A skid mux before the
       577 pins would make them mux-driven.
     - serious
     - ``egr_wready`` and ``egr_awready`` drive the load enables of the
       output flops directly, through buffers along the east edge within the
       398 ps input budget, with the next beat held beside them. The load
       enables are the enables of the clock gates of those registers.
     - bench run random (egress back-pressure, each beat sent once and in
       order), placement run (ready tree timing)
   * - S3
     - B responses return out of order. The completion pointer then steps
       over a run of done entries one a cycle, and the acknowledge comes
       later than six cycles after the last B.
     - serious
     - Each completion is counted when its B arrives. If the write is
       younger than a waiting sync of its slot, that sync's snapshot is
       incremented too.
     - model check (counter pipeline), bench run sync (out-of-order B,
       ``sync_ack_cycles``)
   * - S4
     - With ``ing_bready`` stalled, the tracker fills and the next write
       waits at T3 for an entry, which blocks every sync and invalidation
       behind it.
     - serious
     - A write enters T0 only after reserving its tracker entry and egress
       AW queue entry, kept through replay.
     - bench run sync (``ing_bready`` low until the tracker is full, then
       invalidations and syncs)
   * - S5
     - After a ring reset the core half reports idle while a context
       invalidation is still in the pipeline, and its acknowledge later
       completes the first new access.
     - moderate
     - The core half reports idle only when its accepted operation has
       retired, with the acknowledge suppressed. Payload flops have no
       reset and hold until then.
     - bench run ring_reset (reset during a context invalidation, access in
       the first cycle after)
   * - S6
     - A message arriving every cycle always takes T0 ahead of the AW queue,
       and writes never enter.
     - moderate
     - After each message or register operation the next T0 slot goes to a
       waiting write, which reaches T3 (with replays) before another
       message enters.
     - bench run sync (continuous messages and writes, both progress)

Closure findings
================

After the first sign-off (run 08), the constraints, flow and run records were
read again as a block owner reads them at hand-off, with nothing run. L1 to L9
are what that read found, and the last column names the run or check that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - L1
     - The limits gained the outline as a goal (at most 42,520 um2) and name
       the ring chain's scan pair as timed on ``clk_ring``.
     - minor
     - The project's copy of the limits follows them.
     - sign-off check lock; goal die_area_um2 (run 15)
   * - L2
     - Three layout options were the router's own, not OpenROAD's, and one
       made routing depend on wall-clock time.
     - moderate
     - The scan-enable tree comes from the shift mode, routing has no time
       limit, and the ECO puts its hold margin into the uncertainty.
     - run 14
   * - L3
     - ``scan_en`` was held in both modes, so its tree was timed in none;
       repair and the ECO read only ``func``; the SDCs set no design rules.
     - moderate
     - Shift times ``scan_en`` as an input. Repair, ECO and the final report
       read both modes. Both SDCs set a 250 ps slew limit.
     - run 14; sign-off checks slack and electrical in shift
   * - L4
     - Clock gates and SRAM clocks were moved up the tree on estimated wires,
       and port registers sat 45.7 ps from the mean against 62.5 ps.
     - moderate
     - Gate moves dropped, SRAM moves kept, each by a routed comparison. The
       clock report checks the port registers at every corner.
     - run 14; clock report in ``make signoff``
   * - L5
     - The flow's extraction read up to 6.6 ps more hold than sign-off's, and
       the SRAMs' hold needs rest on typical views.
     - serious
     - The ECO times on OpenROAD's extraction, as sign-off does. SRAM hold
       checks are derated by 10%.
     - runs 12 and 14
   * - L6
     - Detailed routing started with 26 overflowed edges.
     - moderate
     - M6, the only horizontal layer over the SRAMs, keeps no reserve. The
       stage stops on any overflow.
     - run 14
   * - L7
     - The drop of 1.43% rested on one bump alignment.
     - moderate
     - Drop shown at the pattern shifted by half its pitch and with the feed
       from the M9 pins; sign-off judges the worst alignment.
     - run 11
   * - L8
     - Seven mutants survived without a test, the routed netlist was proved
       equal only in part, and 728 extra cells had no cause.
     - moderate
     - Counts run and macro access checks; equivalence of the final
       netlist in ``make signoff``; the rise traced to a remapping.
     - bench run counts; routed equivalence record; run 10
   * - L9
     - Several figures in the README had no run behind them.
     - minor
     - Sign-off recorded at the head, and every figure names its run.
     - run 15

Findings on release 1.0
=======================

After release 1.0 the survivors of the sign-off mutant check, the build
scripts and the release documents were read against the specification and the
repository's rules. F1 to F6 are what that found. F3 changes the
specification, because verification showed that the plan fixed an order that
neither the interface nor the RTL keeps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F1
     - SRAM clocks: flow/clock_tree.tcl takes SRAM clock pins off the tree and
       adds buffers afterwards, chosen by a score on estimated wires, so the
       tree builder neither plans nor honours the SRAM arrivals (finding L4
       asked for that).
     - moderate
     - The SRAM clock pins stay on the tree, which clocks each one 60 ps ahead
       of the registers by a clock-tree-path delay in a run-time copy of its
       Liberty view. Against the taps: 3,758 hold buffers for 3,987, none at
       an SRAM pin, setup into the SRAMs +140.9 ps for +48.4, port registers
       within 16.8 ps of the mean. The macro clustering options and pin
       latencies did not move the SRAMs. The ECO now repairs slew behind the
       held ``test_mode``, which the router's timer did not see. On the
       release 1.1 layout the SRAMs arrive 47 to 63 ps ahead at SS and the
       port registers within 9.8 ps of the mean at every corner.
     - run 19; sign-off slack, clocks and electrical on its layout; run 22
   * - F2
     - Timing models: the model-against-flat comparison of run 13 was made on
       run 08's layout, not the released one.
     - minor
     - Comparison repeated on the released layout. The models are within
       5.2 ps of flat timing, widest at 14 ring inputs whose pin wire the
       model lumps onto the pin, and within 0.8 ps on every ``clk_core``
       port. On the release 1.1 layout the models are within 6.3 ps of flat
       timing, all ports beyond 1 ps on ``clk_ring``, and within 0.9 ps on
       every ``clk_core`` port; the integration notes cite that run.
     - runs 18 and 21; ``make handoff-check``
   * - F3
     - Acknowledge order: the plan said that due acknowledges leave oldest
       first, while the interface left their order free and the RTL takes
       the sync-table entries in turn. Sign-off mutants 21 and 100 change
       only that order and survive the bench.
     - minor
     - Specification change: acknowledges due together leave one a cycle in
       a free order, and each waits at most three cycles for the others.
       Every acknowledge carries its own tag and nothing at the port depends
       on the order, so the plan follows the interface and the RTL rather
       than adding an age order to the arbiter.
     - run 17 (RTL and both mutants proved; a dropped acknowledge and a gap
       after each acknowledge fail)
   * - F4
     - Synthesis read the restricted library from build/lib whatever the
       build folder was, so a build elsewhere failed at its first Liberty
       read or used another build's library. The banned-cell targets had the
       same default.
     - minor
     - Synthesis and the banned-cell targets take the library folder of the
       build that make gives, and so does the banned-cell step after routing.
     - make synth into another build folder with build/ empty, failing
       before the fix and passing after it; the default build gives the
       same netlist; the layout flow's banned-cell step also takes the
       build's library from release 1.1 on
   * - F5
     - Run records quoted the equivalence checker's verdict and a make line
       that names it (runs 15 and 16), the router's warning of run 04 and a
       repair message of run 08, and named router-only options (runs 02 and
       14), all outside the tools folder.
     - minor
     - The records describe those lines in their own words. The lines and
       options stand in *Tool log excerpts* and in *Tools*, section Router
       options.
     - search of the README, the release notes and every run record for the
       tools' names, options and messages
   * - F6
     - The release notes gave the mutant bars as 85% and 70%. Sign-off asks
       for 26 of 30 drawn mutants over all modules and 14 of 20 more in
       control logic.
     - minor
     - The notes give those counts against the 29 of 30 and 17 of 20 caught.
     - run 16 (release run's mutant check)

Review of the release 1.1 floorplan
===================================

Release 1.1 adds spare cells and changes the outline, pins and M9 straps so
that the block can be placed in all four orientations. The changed plan was
read once more against the requirements alone, with nothing run, hunting
faults that a concrete case shows. P1 to P13 are what that read found. The
review took the platform's track pattern as given.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Copies abutting side by side, or south edge to south edge, put pins
       of different nets face to face (924 east pins of an R0 copy against
       the east pins of an MY copy), which shorts them and leaves the top no
       way in. Only the north edge has no pins.
     - serious
     - Copies abut north edge to north edge only (R0 under MX, MY under
       R180, and the mixed pairs). Every other seam is a channel whose width
       is a multiple of 6.336 um, so that the copies stay on one M9 grid and
       on the track grid. The plan and the integration notes give the rule.
     - run 21 (eight copies, two in each orientation, in north-to-north
       pairs with channels between the columns)
   * - P2
     - A macro flush with the core's north or south edge has its origin on
       the 0.048 um grid, which puts its M4 pins 12 nm off the block's moved
       M4 tracks.
     - moderate
     - Every macro's origin lies at 0.012 um modulo 0.048 um, so a flush
       macro sits 0.036 um inside the edge, within its halo. The floorplan
       check holds every macro's pins to the block's M4 tracks.
     - floorplan check (placed and routed); run 21
   * - P3
     - The dont_touch mark on the spares refuses the pin reconnections that
       the scan stitch and a later metal-only change must make.
     - moderate
     - The stitch lifts the mark on each spare flop and restores it in the
       same step. A metal-only change lifts it only on the spares and tie
       nets that it rewires, then restores it.
     - CI flow through placement; floorplan check (each spare flop between
       two chain elements); scan shift simulation; run 24 (a logic inverter
       handed over to a spare in metal only, signed off with the base layers
       frozen)
   * - P4
     - With the mark on during hold repair, a spare's scan input could miss
       hold in shift and stay unrepaired.
     - moderate
     - The spare flops lose the mark for hold repair only, so a buffer can
       go on the chain net into the scan input. FIXED status and the check
       hold their place, master and tie.
     - shift hold at the spare scan inputs at FF (worst +10.3 ps on the
       first merged layout, with no buffer); floorplan check; sign-off hold
       in shift
   * - P5
     - Every spare flop was on ``clk_core``, so a state bit for the ring node
       would have mixed clocks on a chain.
     - moderate
     - Two more groups have their flop on ``clk_ring``, sited beside the
       densest ring registers and stitched into the ring chain.
     - floorplan check (spare flops by clock, registers within reach of
       each); scan shift simulation of the ring chain
   * - P6
     - At the core edges only one group lies within reach, so a fix there
       that needs more than one group's cells cannot be made.
     - moderate
     - The plan states the capacity at the edges (one or two groups). The
       check reports the fewest groups within reach of any control cell and
       fails at none.
     - floorplan check
   * - P7
     - In a hierarchy the drop limit is shared between the levels, and the
       plan held the block alone to 3%.
     - moderate
     - The block takes 2% of the 3% and the top 1%, which the plan and the
       integration notes state. Sign-off holds the block to the
       specification's 3%, and the project's figure is compared with its 2%
       share in the run record.
     - sign-off IR (recorded run of release 1.1)
   * - P8
     - The reach was figured at 2.2 ps/um where the wire costs 2.42 ps/um,
       so 50 ps buys 20.7 um, not 24 um.
     - minor
     - Reaches of 20.7 um (control) and 28.9 um (data) in the generator's
       seam fill, check limits of 24.7 and 32.9 um.
     - floorplan check (placed and routed)
   * - P9
     - The check's rule "every input on its tie" contradicted the spare
       flop's scan, enable and clock connections.
     - minor
     - The rule is stated pin by pin and coded that way.
     - floorplan check and its tests on bad inputs
   * - P10
     - The plan claimed that the spares could build the review's counter
       fixes, one of which needs a 64-bit mux.
     - minor
     - The spares cover one-bit control fixes of up to about three groups.
       The 64-bit count paths need base layers, so their tests must pass
       before the base layers are frozen.
     - bench run counts; counter-model counterexample tests
   * - P11
     - The worst bump alignment was found on release 1.0's strap pitch, and
       on the new pitch the bumps no longer fall at one phase of the straps.
     - minor
     - The alignment sweep is repeated on the new grid and sign-off is fed
       at each rail's worst alignment found.
     - run 21
   * - P12
     - One tie cell drives 21 inputs, and the tie nets are kept from repair.
     - minor
     - Neither Liberty nor the SDC limits fanout. Sign-off's slew and load
       check applies and passes, so one tie a group is kept.
     - sign-off electrical check
   * - P13
     - The outline of the specification's limits is 145.80 x 291.60 um, and
       release 1.1 makes the die 145.728 um wide. An exact 2:1 die is not
       possible on the track and strap grids.
     - minor
     - The core stays 143.64 x 287.28 um, exactly 2:1, and the die is
       2.001:1 within the area goal. The width change is stated in the plan,
       and the outline comment of the specification's limits now gives
       145.728 x 291.60 um.
     - sign-off goal die_area_um2

Review of release 1.2
=====================

Release 1.2 adds ``CTRL.WALK_CACHE_OFF`` in metal alone. The changed
specification and the plan's section on the change were read against the
requirements alone, before any layout work, with nothing run and no RTL,
bench or script read. W1 to W9 are what that read found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The fixed sequence of misses held no 1 GB block, so a design that
       gated only the level-2 hit gave the goals' 14 and 56 reads, as did one
       that stopped fills while the bit was set.
     - major
     - Eight pages of one 1 GB block join the sequence (16 and 72 reads).
       A separate case fills entries with the bit set and uses them after it
       is cleared.
     - sign-off goals bench_walk_reads_cache_on and _off; bench run
       walk_cache
   * - W2
     - The only "address not 0" net starts 46.8 um from group 39, beyond the
       spare reach, and the budget table left out five of the ten existing
       nets that the change loads.
     - major
     - The plan states the branch and its load (about 55 ps against 349 ps
       of setup) and gives every rerouted net a row.
     - run 26 (slack through every rerouted net, before and after)
   * - W3
     - The budgets counted two gate levels as 40 ps, where Timing budgets
       gives 50 ps a level, and the read-back gains two levels, not one. The
       level-1 valid bit is then the tightest touched path, at about +60 ps.
       The hold of paths from the spare flop was not derived.
     - minor
     - Budgets at 50 ps a level, the read-back at two levels, the hold of
       the new paths estimated and taken from the run.
     - run 26; sign-off slack
   * - W4
     - The floorplan check's spare rules (inputs on the tie, outputs open,
       flop output to one scan input) fail on the 13 spares the change uses.
     - minor
     - The check takes the change's edit list and holds each rewired pin to
       the net it names, every other spare to the original rules.
     - floorplan check of the change's layout, and its tests on bad inputs
   * - W5
     - "Same translation, fault and response either way" is false when a
       level-1 read returns SLVERR, or a table changed without an
       invalidation: the walk with the bit set reads what a hit skips.
     - minor
     - The specification limits the statement to the caching rules and
       OKAY reads, gives the SLVERR case, and allows either outcome for a
       walk that overlaps the register write.
     - bench run walk_cache (SLVERR on a level-1 read at both settings)
   * - W6
     - Nothing said whether an IPA outside the start level's range makes
       descriptor reads with the bit set.
     - note
     - The specification states that a write that faults before its walk
       makes no descriptor read either way.
     - bench run walk_cache (out-of-range IPA; since run 29 also a stream
       beyond the table and ``ing_awaddr[63:48]`` not 0, at both settings)
   * - W7
     - Nothing said by when a ``CTRL`` write cut by a ring reset has
       settled.
     - note
     - It is settled before the first access after the ring reset is
       answered.
     - bench run walk_cache_reset
   * - W8
     - Software that writes ``CTRL`` = 0xFFFF_FFFF now turns the walk cache
       off, and ``ID`` does not tell release 1.2 from 1.1.
     - note
     - Software writes reserved bits as 0 and finds the bit by writing and
       reading it back. Both are stated in Registers and in the integration
       notes.
     - bench run walk_cache (read-back)
   * - W9
     - The change's sign-off named neither the scan shift nor the
       four-state run on its netlist, nor a check that the block with the
       bit at 0 still behaves as release 1.1.
     - note
     - The project's checks run on the change's layout, and sign-off's
       gate-level run takes every bench test of release 1.1, unchanged, on
       the change's netlist with the bit at 0.
     - checks on the change's layout; sign-off gatesim (run 26)

Review of release 1.4
=====================

Release 1.4 gates every SRAM's clock with the macro's enable, gates a few
rarely changing registers, sizes the macros' gates up and clocks the
registers that take an input port one tree level early. The changed plan
(sections Memories, Macro enables, Test modes, Clock tree and Timing
budgets) was read against the requirements and the kit's views alone, with
no RTL, bench, script or run. G1 to G10 are what that read found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The enable budget at a macro's gate used 60 ps of setup, where
       ICGx8DC needs 114 to 131 ps at SS. The enables keep about 830 ps
       after their register, not 890, and the TLB sweep write's enable,
       which starts at the TLB's own read data, was not budgeted.
     - major
     - The plan gives the budget with the gate's setup (933 ps from the
       clock, a cost of about 110 ps) and adds the sweep enable (about
       200 ps left).
     - sign-off setup at SS in func mode (run 33)
   * - G2
     - The W input register's odd beat reaches 576 write-data inputs of
       DB0 to DB4 through wires alone, so its lead comes off their hold,
       which the plan put at the macros' lead less 23 ps at FF.
     - major
     - None in the design. The macros lead the register mean by 37 to
       53 ps at FF, and no SRAM input had a hold buffer in any layout of
       this release. The plan states the case.
     - runs 33 and 34 (hold buffers by endpoint, clock arrivals at FF)
   * - G3
     - The plan gave the port-skew window both as 30 ps and as 62.5 ps, and
       a fixed leaf delay of 35 ps at SS, where the kit's leaf buffers give
       up to 77 ps.
     - major
     - The plan states the window once (62.5 ps of the mean over all the
       clock's registers). Each group climbs only as far as keeps its
       earliest register within 40 ps of the mean at SS, measured on the
       tree. A fixed second level was tried and dropped for breaking the
       window.
     - runs 33 and 34 (41.6 / 31.2 / 25.8 ps at SS / TT / FF); sign-off
       clocks check
   * - G4
     - Moving a leaf's registers onto its parent net adds about 25 fF
       there, which breaks the 60 ps clock slew at a BUFx4 parent and
       delays the parent's other leaves.
     - major
     - The registers stay on their leaf. The leaf buffer (or a copy of it)
       is driven from the net above its parent, which adds one buffer
       input there.
     - run 34 (worst clock slew 39.0 ps at TT); sign-off clocks and
       electrical checks
   * - G5
     - Behind a gate the models' outputs keep the last read data, and a
       register file's read clock has no idle edge at all, so a consumer
       that took read data a cycle late would pass the bench.
     - major
     - None in release 1.4, whose bench was locked. After the release the
       bench was shown to catch a late consumer of each of the ten macros
       with its existing traffic, so none was added, and the models keep
       the gated macro's behaviour at their pins.
     - the broken copies ``late_read_*`` of ``tests/cases/broken/``
       (``make bench-broken``, run 38)
   * - G6
     - The wrappers drive the chip enable and the gate from one signal, and
       the gated registers keep their load enables, so a mutant that opens
       a gate always, or holds a chip enable high, changes nothing a test
       can see.
     - major
     - None. Such a mutant is functionally equal to the design, and one
       that the draws leave alive is listed with its reason.
     - sign-off mutant draws (run 34)
   * - G7
     - A gate whose reset term came from another reset signal than its
       register's would miss a one-cycle reset.
     - minor
     - The gate's reset term is the register's own reset signal
       (``rst_core_n`` as the unit receives it), which the plan now says.
     - equivalence of the final netlist to the RTL; bench run core_reset
   * - G8
     - The TLB's replacement bits change on every hit, so the reviewer
       judged their gate not worth its power.
     - minor
     - None. One gate serves all 256 bits and is enabled on 17.9% of the
       cycles of the workload.
     - run 33 (power table)
   * - G9
     - The heads of the scan chains qualified by their scan input, so their
       data inputs lost setup for nothing.
     - minor
     - Only data inputs count. 861 registers lead, and no chain head.
     - run 33
   * - G10
     - The gate's delay was made up at SS, but a macro whose lead was 24 ps
       at FF could keep too little for hold there.
     - minor
     - None needed. The macros lead the register mean by 37 to 53 ps at FF
       in the release's layout (24 to 53 ps in the first trial), and no SRAM
       input has a hold buffer.
     - runs 33 and 34 (clock report); sign-off hold at FF

The read also found that the register files have a write mask, which the
counter logic ties high, and that the macros have 2,082 inputs that are not
clocks, not 2,084. The plan is corrected.

Review of the 1 GHz grade
=========================

The grade's plan (section The 1 GHz grade of the plan) was read against the
requirements and the grade's limits alone, with no RTL, bench, script or
run, and worked through case by case. The budgets, the egress pin paths, the
port-register window, the 5-cycle acknowledge and the slot lookup at T2 held.
H1 to H5 are what the read found. The grade was then built with one of the
planned changes (the egress readies), so H1, H2 and H4 concern changes that
stay out, and their fixes are kept in the plan for a later grade. H6 to H11
come from a second read, of the tree steps that the grade's layout added to
the plan (driver copies for port-register gates, the gated-branch check, the
pre-route port check and the M7 reserve), worked through on the layouts of
run 41 with the tree logs and the clock reports.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With CNT0 read for every write at T3, a write that faults there still
       reads its slot (count 10) and writes nothing. A sync of the slot at
       T3 in the next cycle takes the "snapshot after issue" bypass, so its
       snapshot is 11, which the completion count never reaches: the sync
       is never acknowledged. A good write in its place would write 12.
     - major
     - Every CNT0 bypass choice takes the registered "write without fault"
       bit that enables the write. The macro-enable table and the bench's
       rules allow the extra reads, and the counter model's T3 gets faulted
       writes and syncs with no slot.
     - not built: the speculative read moves CNT0's read cycle, which the
       locked bench holds, and the grade met the class without it (run 41);
       the fix stays in the plan
   * - H2
     - The pipelined B match kept only the match requests. A B of ID 4 with
       OKAY is granted in the cycle when the next B (ID 9, SLVERR) is in
       the B register, and the response gate writes SLVERR into the first
       write's entry. The CNT1 read also moves to three cycles after the
       B, which breaks the bench's port rule of two cycles and the counter
       model's pipeline.
     - major
     - The response and a valid bit are registered with the requests (51
       flops). The macro-enable table, the bench's rule and the counter
       model take three cycles, with the model passing at 5 and failing at
       4.
     - not built: the pipelined match moves CNT1's read to three cycles
       after the B, which the locked bench holds at two, and the grade met
       the class without it (run 41); the fix stays in the plan
   * - H3
     - At 1 GHz each macro draws 5 mW and the logic 1.25 times as much, so
       the worst drop of 1.68% on VDD becomes about 2.1%, over the block's
       2% share of the 3% in the integration notes.
     - major
     - The grade runs the eighteen bump alignments with its own power, and
       the split is agreed again with the top level or the M8 straps over
       CNT0 and CNT1 are widened, with the M9 pins unchanged.
     - sign-off's drop check under the grade's limits (1.27% VDD, 0.98%
       VSS, run 40) and the alignment sweep, ``make GRADE=1ghz ir-sweep``
       (run 41)
   * - H4
     - The plan said both that the 800 MHz part keeps release 1.4 with
       nothing to sign off again and that the grade's RTL replaces it.
       With the SEC-DED stage in one shared RTL, the 800 MHz part would
       gain 640 flops, an eighth bank entry and a cycle of W latency, and
       miss its area goal by about 290 um2.
     - major
     - The 800 MHz part stays release 1.4 until the grade's RTL is signed
       off at 800 MHz. The SEC-DED stage and ``WBANK_DEPTH`` become
       parameters set for each grade.
     - one RTL for both grades without the SEC-DED stage; the locked bench
       at 1.25 and 1.0 ns, the mutant draws, and sign-off of both grades'
       layouts (run 41)
   * - H5
     - By the plan's own estimate the TLB sweep step's write enable, which
       starts at the TLB's read data, needs 770 ps against 730 ps at 1 GHz.
     - minor
     - None in the RTL, because run 36 met every class. The plan names the
       path, and the grade's run record checks it.
     - ``make worst-paths`` on the grade's layout: +62.0 ps to the TLB's
       gate enable from the held address, +134.9 ps from the read data
       (run 40)
   * - H6
     - The driver copy is also given to gates that the leaf step already
       lifted, and is kept for any gain. At 800 MHz the AW input gate gets
       a copy of a level-5 buffer for 1.6 ps, and at 1 GHz the data gate's
       copy gains 1.3 ps, less than the 2 to 11 ps by which predictions
       miss.
     - minor
     - Skip gates and drivers that the leaf step moved, and keep a copy
       only for a gain of at least 5 ps. Not made in this release, whose
       layouts met every limit.
     - the tree log lines in run 41
   * - H7
     - The tree predicts leads against a mean that includes the ring
       clock's registers and is taken before any move. The clock report
       measures after repair against the core registers' mean. Measured
       leads came 2.0 to 2.5 ps above the prediction, so a group accepted
       at 29.6 ps can fail the report.
     - minor
     - Take the tree's mean from core-clock registers only and measure
       again after the moves, or stop the climb 3 ps short. Not made in this
       release. A leaf copy also runs faster than the loaded leaf whose
       delay the prediction keeps: on the 800 MHz layout of run 42 one
       came 8.2 ps above its prediction and fails the report by 4.5 ps
       (``clock_report`` in ``tb/pending``). The 1 GHz margin is 7.7 ps.
     - ``make clock-report`` on both grades (runs 41 and 42)
   * - H8
     - The gated-branch step takes a gate for a port gate by its first
       register. The 1 GHz data gate, 115 of 120 registers on ports, is
       judged as a data branch because its first register is not.
     - minor
     - Use the port step's own test (three quarters on ports), or skip the
       gates that the port step handled. Not made; the gate is early, so
       the step leaves it.
     - the tree log (159 gates compared at 1 GHz, 158 at 800 MHz)
   * - H9
     - The gated-branch step compares means at SS only, against registers
       that may themselves be gated, and never looks at hold out of the
       branch at FF. A branch 12 ps late with a 20 ps level above would be
       moved to 8 ps early, taking about 12 ps of hold from its paths at FF.
       At 800 MHz seven gates stay 10.1 to 11.4 ps late, and the step fails
       on nothing.
     - minor
     - Decide on the slack into and out of the branch at SS and FF, restrict
       the fed registers to ungated ones, and fail above a bound such as
       25 ps. Not made; no gate was moved on either grade.
     - the tree log; sign-off hold on both grades (run 41)
   * - H10
     - The plan's tree figures were those of release 1.4's RTL, not of the
       layouts built from the release's RTL.
     - minor
     - The plan gives both, naming runs 40 and 41.
     - runs 40 and 41
   * - H11
     - The tree's summary line counts neither the gate loop's registers
       nor its copies apart from the leaf copies.
     - minor
     - Count each loop apart. Not made in this release, since the line
       feeds no check.
     - the tree log
