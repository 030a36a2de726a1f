The bench completed on the rolled-in RTL
========================================

Release 1.3 starts from one RTL with ``CTRL.WALK_CACHE_OFF`` in it (commit
575f746, equal file for file to release 1.2's patched RTL). The draws of run
29 left survivors that no run could reach: no run ever set ``test_mode``,
error injection flipped at most two bits, and nothing looked at macro reads
that no output uses. Run 30 added those checks to the bench, from the
specification, and proved or reasoned out the survivors that are equivalent.
The RTL did not change, and no new check found a fault in it, so
``signoff/pending`` stays empty.

Every new check was first seen to fail on a broken copy of the RTL, kept
outside the repository. The sign-off runs named below ran on this machine
from the working tree of the commits given.

Specification and tests
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Specification
     - Test
   * - Scan shift in traffic
     - *smmu_write interface*, Resets, Scan shift: traffic in flight is lost,
       no macro is enabled while ``test_mode`` is 1, and both resets, held
       four cycles of their own clock after ``test_mode`` and ``scan_en``
       fall, bring the block back as after power-on.
     - Run core_reset enters shift twice in traffic (400 and 300 cycles),
       with every input toggling, checks every cycle that no macro model
       counts an enable, then checks a write, a sync and a ``STATUS`` read
       in the first cycle after the resets, and translated writes and an
       address invalidation after them.
   * - Errors of three or more bits
     - *smmu_write interface*, Errors of three or more bits: an odd error
       whose syndrome is 79 or less is taken for a single error (a named
       payload bit is flipped too), one above 79 is uncorrectable.
     - Run ecc stores three kinds of three-bit error in the data-buffer
       model, by content match at write time, and checks the egress beat,
       strobes, response and both counters.
   * - Macro enables
     - *smmu_write: stage-2 write translation block*, Memories, Macro
       enables: the events on which each of the ten macros may be read and
       written, and nothing in any other cycle.
     - The project's bench build holds every macro to the table in every run
       (``tb/macro_access_check.sv``, bound into the units). Sign-off's bench
       may not look inside the block, so it runs the rules that the ports
       show (``tb/macro_pin_check.sv``): no context read while the read
       master is busy, no completion-count read without an egress B two
       cycles before.

The first version bound the pin rules into the macro models. Sign-off's
design check refused it (``fail bench/inside: 8 places where the bench
reaches inside the design: tb/macro_access_check.sv:114 bind
fakeram_256x128 ...``), so the models now count their reads and the rules
sit at the testbench top.

Seen to fail
------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Broken copy
     - First failing line
   * - ``sram_db_64x256.sv:15``, ``ce & ~test_mode`` to ``ce``
     - ``ERROR cycle 18185: data buffer (DB0 to DB4) enabled with test_mode
       at 1`` (core_reset)
   * - ``sram_ctx_256x128.sv:15``, the same
     - ``ERROR cycle 18185: context array (CTX) enabled with test_mode at 1``
   * - ``sram_cnt_64x64.sv:17``, ``re & ~test_mode`` to ``re``
     - ``ERROR cycle 18185: counter arrays (CNT0, CNT1) enabled with
       test_mode at 1``
   * - ``sram_wc_256x64.sv:15``, the same as the data buffer
     - ``ERROR cycle 20108: walk cache (WC) enabled with test_mode at 1``
   * - ``secded_decode.sv:69``, ``parity_error & ~position_valid`` to
       ``~parity_error & ~position_valid``
     - ``ERROR cycle 48228: egress W of write 2131 beat 0: poisoned beat
       with strobes ffffffffffffffff`` (ecc)
   * - ``smmu_translate.sv:570``, ``issue &`` to ``1'b1 &`` in
       ``lookup_read``
     - ``[589000] %Error: macro_pin_check.sv:62: ... MACRO CTX read while
       the read master is busy`` (random-2, sign-off's bench files only)
   * - ``smmu_context.sv:123``, ``lookup_read | fill_write`` to ``1'b1 |
       fill_write``
     - the same line at 589000 ns
   * - ``sram_cnt_64x64.sv:22``, ``.ren_in(read_enable)`` to
       ``.ren_in(1'b1)``
     - ``[3000] %Error: macro_pin_check.sv:65: ... MACRO CNT1 read with no
       egress B two cycles before``

Eleven more broken copies, each adding one read or write of a macro
outside its events, failed the unit-level checks of the project's bench
build with lines such as ``MACRO TLB written outside its events``
(directed) and ``MACRO WC read outside its events``. Four of them
(TLB sweep write, data-buffer half-row write, CNT0 sync read and CNT0 write)
fail only in the directed run.

The catches of the counter-array and walk-cache wrappers last only 2 to 5
cycles and 1 cycle of the shift, because the context array returns noise in
shift and translation stalls. They depend on when shift starts, so a later
change to the core_reset run can lose them.

Proofs
------

``make mutant-proofs`` (``formal/formal.mk``) proves each mutated unit equal
to the original in a miter, and each proof has a broken case that must fail
at the equality assertion. ``make signoff`` runs it. From a clean build it
took 23 s.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Survivor
     - Result
     - Assumptions and line
   * - seed 2 no. 18, ``find_oldest.sv:25``
     - proved
     - None needed: for an odd entry i, i >= s equals i >= (s with bit 0
       clear). ``b_match_35: proved, successful proof by k-induction``. The
       same change at entry 34 fails at ``outputs_equal``.
   * - seed 3 no. 13, ``count_compare.sv:20``
     - proved at the unit
     - Under ``left <= right``: ``group_above_53: proved, successful proof
       by k-induction``. That the completion count never passes a waiting
       sync's limit is reasoning, not proved (see below).
   * - seed 3 no. 96, ``smmu_registers.sv:117``
     - proved
     - Under "no register request while the ring is in reset", which
       ``ring_request`` proves on ``smmu_ring`` by k-induction.
       ``req_armed: proved, Property proved`` (PDR). Without the assumption
       it fails at step 9.
   * - seed 4 no. 99, ``smmu_tlb.sv:152``
     - reasoning only
     - A proof with the arrays' data free ran out of its 300 s limit.

The reasoning for seed 3 no. 13: a sync enters the table as waiting with
limit L = I - 1, where I is its slot's issue count, and while older writes
are outstanding the completion count C stays at most L. An older completion
raises C by one, and the last one makes C equal to L. A younger one raises C
and L together. The mutant can only turn an ``above`` of 1 into 0, which
then never occurs. It also needs counts of at least 2^53.

The reasoning for seed 4 no. 99: the mutant loads ``miss_page`` every cycle,
and only the fill's write reads it. After a miss the pipeline is squashed and
nothing issues until the fill is done, so T2 holds the missed write's page
from two cycles after the miss, and the earliest fill write comes two cycles
later still. Both versions write the same page.

The acknowledge proof of run 17 turned out not to leave the counter arrays'
read data free as intended: the front end tied the model's
``(* anyseq *)`` variable to a constant x. The proof script now turns
undefined values into free inputs. The RTL and the three reordering mutants
still prove by k-induction (12 s each instead of 5 s), and both broken
copies still fail at their assertions.

Draws
-----

Sign-off's mutant check ran on the completed bench at the default draw and
at seeds 2, 3 and 4. The seeded draws ran on this machine from the tree of
273b412 (``signoff run signoff/smmu_write.toml --only mutants --seed N -j
2``), and the default draw inside the release run (run 31). The bench fix of
853b1b7, which came after the seeded draws, changes only how the ecc run
looks up a beat's stored flips, and gives the same result from a zero start,
as the mutant runs have. The seeded draws were not run again after it.

=======  ======================  ======================  ==========================
Draw     Whole design, run 29    Whole design, run 30    Control, run 29 / run 30
=======  ======================  ======================  ==========================
default  29 of 30                29 of 30                17 / 17 of 20
seed 2   24 of 30 (fails)        27 of 30                19 / 19 of 20
seed 3   28 of 30                29 of 30                18 / 18 of 20
seed 4   27 of 30                30 of 30                18 / 18 of 20
=======  ======================  ======================  ==========================

Every draw now meets the bars of 26 and 14. The seed-2 draw set mutants 5,
17 and 108 aside by its own rule (idle RAM pins, unused reads or scan mode)
and drew others in their place. The survivors are:

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Draw, no.
     - Place
     - Reason
   * - default, 21 and 100; seed 2, 105
     - ``find_oldest.sv:29``, ``smmu_sync.sv:519``
     - Only the order of acknowledges due together, which the specification
       leaves free; proved by ``make ack-order-proof``.
   * - default, 102 and 104
     - ``smmu_tlb.sv:161``, ``smmu_ring.sv:112``
     - Equivalent (plan, Testbench).
   * - seed 2, 18
     - ``find_oldest.sv:25``
     - Proved equal by ``make mutant-proofs``.
   * - seed 2, 20
     - ``sram_cnt_64x64.sv:17``, ``~test_mode`` of the issue count's read
     - Adds issue-count reads in scan shift only. The core_reset run's shift
       windows caught the like change to both counter arrays, but in this
       draw's simulation no issue-count read request came up while
       ``test_mode`` was 1. The catch is narrow (see above).
   * - seed 2, 26
     - ``smmu_registers.sv:73``, ``core_ready`` reset
     - Shows only with a core reset shorter than the four cycles that the
       specification asks for (run 29).
   * - seed 3, 13
     - ``count_compare.sv:20``
     - Proved equal at the unit under an assumption that rests on reasoning.
   * - seed 3, 96
     - ``smmu_registers.sv:117``
     - Proved equal by ``make mutant-proofs``.
   * - seed 3, 107
     - ``smmu_translate.sv:505``, ``miss_state``
     - A TLB miss ends one cycle sooner, safely; the specification sets no
       miss latency (run 29).
   * - seed 4, 96
     - ``smmu_ring.sv:177``, ``response_load``
     - Changes only when a core reset meets a ring request in progress,
       which the specification leaves free (run 29).
   * - seed 4, 99
     - ``smmu_tlb.sv:152``, ``miss_page``
     - Reasoning only (above).

The survivors of run 29 at ``smmu_translate.sv:570``,
``secded_decode.sv:69``, ``sram_ctx_256x128.sv:15``,
``sram_cnt_64x64.sv:20``, ``smmu_context.sv:123``, ``sram_db_64x256.sv:15``
and ``sram_wc_256x64.sv:15`` were caught in these draws.

Bench
-----

Sign-off's bench check passed (16 of 16 items) with the twelve runs taking
7.2 s of simulation (``rtl_simulation_s``), against 6.5 s before and a
limit of 40 s. No run was added. The workload's count moved from 6,867 to
6,853 cycles, since the model's new variables change the simulator's random
start values and with them the bench's random stream. Hit beats a cycle
(1.00), the sync acknowledge (4 cycles) and the walk reads (16 and 72) did
not move. Coverage stayed at 99.7% of lines and 99.7% of branches.

CI now also runs the project's own bench build after sign-off's checks, so
it builds the bench a second time.

Not run or open
---------------

* The unit-level macro checks need the RTL hierarchy, so they do not run on
  netlists or on sign-off's mutants; the pin rules do.
* The unit checker's guard against a counter instance it cannot name was
  never seen to fail.
* The plan lists macro reads that the function does not need (the level-1
  walk-cache probe of a walk that starts at level 2, or with the bit at 1,
  and TLB reads of writes that fault at T1). They are allowed by the table
  and left for a later RTL release.
