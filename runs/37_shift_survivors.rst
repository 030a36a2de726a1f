Scan-shift catches and the open mutant proofs
=============================================

The core_reset run enters scan shift twice in traffic and checks that no
macro model counts an enable while ``test_mode`` is 1. Run 30 saw broken
copies of the walk-cache and counter-array wrappers caught there in only one
to five cycles of each shift. In shift the block keeps running on its inputs,
but the arrays are idle, so each holds the output of its last access. The
bench's random writes in shift then missed the context on every lookup,
translation stalled on repeated context fills, and only the writes already
past T0 reached the counters. The seed-2 draw of run 30 left the issue
count's read enable (``sram_cnt_64x64.sv:17``) alive for that reason.

Bench
-----

We now keep the pipeline busy in shift from the ports alone. The bench sends
the last writes before each shift from one stream, so the idle context and
TLB arrays present that stream's context and one of its TLB sets. In shift,
nine writes in ten use that stream and its pages (the second shift adds the
page whose walk is in flight). Those that hit the frozen set are issued and
read and write the issue count, and the others walk, probe the walk cache and
fill it. Egress Bs carry the bench's write IDs, so outstanding writes
complete and read and write the completion count, and most messages are
syncs rather than invalidations that would hold T3. In the first shift
the resets fall 20 cycles before ``test_mode``, so the counter clear also
runs in shift. The counter model now counts enables of its write port at the
write clock too, since that port has a clock of its own and a write alone
left the count unchanged.

``scan_in`` is not connected in the RTL (the chains are inserted in the
layout), so driving it cannot reach the request logic in this bench.

Requests seen in shift by a probe in a scratch build (not committed), in
cycles with the request high, first and second shift:

=========  ============  ============  ============  ============  ============
Seed       CNT0 read     CNT0 write    CNT1 read     CNT1 write    WC read
=========  ============  ============  ============  ============  ============
1          8, 5          27, 5         19, 5         38, 5         20, 20
2          21, 8         41, 8         23, 7         42, 7         40, 22
3          8, 9          28, 9         8, 9          28, 9         22, 20
4          8, 8          28, 8         19, 8         38, 8         12, 20
5          10, 10        30, 10        15, 9         34, 9         14, 24
=========  ============  ============  ============  ============  ============

Seeds 2 and 3 of core_reset run in ``make bench`` and CI as ``core_reset-2``
and ``core_reset-3``. Sign-off takes twelve runs at most, so its bench keeps
the default seed.

Seen to fail
------------

Each broken copy ran through ``tb/broken_copy.py`` with the runs
``core_reset core_reset-2 core_reset-3``, and every run failed in both shift
windows. The first failing line of each run:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Broken copy
     - Run
     - First failing line
   * - ``wc_enabled_in_test_mode``, ``sram_wc_256x64.sv:15``
     - core_reset
     - ``ERROR cycle 18078: walk cache (WC) enabled with test_mode at 1``
   * -
     - seed 2
     - ``ERROR cycle 18675:`` the same
   * -
     - seed 3
     - ``ERROR cycle 18843:`` the same
   * - ``cnt_enabled_in_test_mode``, ``sram_cnt_64x64.sv:17`` (read)
     - core_reset
     - ``ERROR cycle 18069: counter arrays (CNT0, CNT1) enabled with
       test_mode at 1``
   * -
     - seed 2
     - ``ERROR cycle 18673:`` the same
   * -
     - seed 3
     - ``ERROR cycle 18841:`` the same
   * - ``cnt_write_enabled_in_test_mode``, ``sram_cnt_64x64.sv:18``
       (write)
     - core_reset
     - ``ERROR cycle 18070: counter arrays (CNT0, CNT1) enabled with
       test_mode at 1``
   * -
     - seed 2
     - ``ERROR cycle 18673:`` the same
   * -
     - seed 3
     - ``ERROR cycle 18841:`` the same
   * - ``db_enabled_in_test_mode``, ``sram_db_64x256.sv:15``
     - core_reset
     - ``ERROR cycle 18072: data buffer (DB0 to DB4) enabled with test_mode
       at 1``

The wrappers' counts of enabled cycles in the two windows went from 1 to 5
(run 30) to 22 to 49 for the walk cache and 10 to 61 for the counter arrays.
The counter array has one read and one write enable, gated separately, so it
has two broken copies.

Sign-off's bench check passed (16 of 16 items) with 7.34 s of simulation
(``rtl_simulation_s``), against 7.2 s before and a limit of 40 s. The
workload's 6,853 cycles did not move.

TLB fill survivor
-----------------

Mutant 99 of the seed-4 draw holds ``lookup_valid`` at 1 as the condition of
the ``miss_page`` load (``smmu_tlb.sv:163``). The proof of run 30 compared
the whole translation pipeline with its mutant and ran out of its 300 s. We
split it in two, as for the ring node's guarantee of run 30:

* ``mutant_fill_page.sby`` compares ``smmu_tlb`` with its mutant from any
  common state, with the array's read data free but shared. It asserts that
  every register but ``miss_page`` agrees, that ``miss_page`` agrees in
  ``ENGINE_FILL_WRITE``, and that the outputs and the array's pins agree,
  write data while written. It assumes that T2 presents the page in
  ``miss_page`` whenever the engine is in ``ENGINE_FILL_READ``.
* ``fill_page.sby`` proves that assumption on ``smmu_translate`` with its
  context, TLB and walker, the arrays' read data free. The clock gates matter
  here (the operation table is behind them), so the proof runs under
  multiclock with the kit's gate model. Lemmas state that operations in
  flight are consecutive from the oldest, that no more than four are held,
  that T2 holds its own operation's page, that a walk has the pipeline to
  itself with the missed operation at its head, and that the walker takes at
  least three cycles.

======================  ====================================================  =====
Case                    Result                                                Time
======================  ====================================================  =====
mutant 99, miter        proved by k-induction, depth 2                        14 s
pipeline guarantee      proved by k-induction, depth 4 (two clock cycles)     3 s
miter, no assumption    fails at ``outputs_equal``, step 1                    1 s
T2 reloads in a walk    fails at ``t2_at_miss``, step 28                      21 s
======================  ====================================================  =====

The last broken copy also cuts the TLB clear after reset to two sets, so that
the bounded search reaches a walk. ``make mutant-proofs`` took 41 s in all,
three jobs at a time.

Count compare survivor
----------------------

The seed-3 survivor at ``count_compare.sv:20`` is still proved only at the
unit, under ``left <= right``. We wrote the guarantee as a checker on
``smmu_sync``, which is not committed. It follows one freely chosen slot
through both counter arrays and a model of the egress tracker (allocation at
the tail, Bs of outstanding entries reported a cycle later, entries leaving
at the head in order), and asserts that each waiting entry of that slot keeps
its limit at the completion count plus its older writes less one, which gives
``complete_count <= entry_limit`` at every compare that is used. It assumes
that no slot takes 2^63 writes and that no write or sync reaches T3 before
the counters are cleared. Lemmas on the array reads, the pending writes, the
insertion a cycle after T3 and the tracker's span close the induction of the
rest. With all four entries together the induction step did not finish in
25 minutes, and PDR proved 14 of the assertions in the same time.

Asserting one entry at a time, with the adders and compares stated as
arithmetic (a separate proof shows the units equal to it in 1 s) and the
slot search left free, gave:

==============  =========================================  ===========
Tracker depth   Result                                     Time
==============  =========================================  ===========
6               each of the four entries proved            under 1 min
12, 24          entry 0 undecided                          7 min limit
48 (the RTL's)  entry 0 undecided, also with the RTL's     15 min limit
                adders, compares and slot search
==============  =========================================  ===========

The design's tracker holds 48 entries, so the assumption still rests on the
reasoning of run 30. The sums over the tracker in the lemmas grow with its
depth, and a smaller argument is needed, for example a count of older writes
that the checker keeps for each entry.

Mutant draw
-----------

We ran the seed-2 draw again on the new bench (``signoff run
signoff/smmu_write.toml --only mutants --seed 2 -j 2``, 1026 s). It gives 27
of 30 and 19 of 20, as in run 34, and mutant 20 (``sram_cnt_64x64.sv:17``,
``~test_mode`` of the issue count's read held at 1) is now caught by
core_reset. The survivors are 18 (``find_oldest.sv:25``, proved), 24 (a
reserved TLB bit), 26 (the core reset shorter than four cycles) and 107 (the
order of acknowledges due together). The draw at seed 4 ran before the bench
change, on the same RTL, to find mutant 99: 30 of 30 and 18 of 20, with 96
and 99 surviving.

Not run or open
---------------

* The count compare guarantee above, at the tracker's real depth.
* The probe counts came from a scratch build with a bound module that reads
  the units' request signals. The committed bench still sees the macros only
  through their models.
* The draws at seeds 3 and 4 and the default draw were not run again after
  the bench change.
