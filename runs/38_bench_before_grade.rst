The bench's open weaknesses, before the grade
=============================================

Run 38 gathers the bench work that the 1 GHz grade needs before its bench is
locked again. The RTL stayed at 7c6b4cf, release 1.4's, and no check that
the bench made was loosened. Every new check was seen to fail on a broken
copy, a patch in ``tests/cases/broken/`` that ``make bench-broken`` applies
to a copy of the project before it builds the bench and runs the runs that
the patch names. The scan-shift catches and the two mutant survivors have a
record of their own (run 37).

Late use of read data
---------------------

Behind its clock gate a macro model keeps the data of its last access at its
pins, so a consumer that took read data a cycle late would see the right
word whenever the macro is not read again in the next cycle (review finding
G5). A short simulation of the five wrappers with their models first showed
the read data held for five gated cycles, replaced by a read of another word,
and replaced by a write on the single-port macros only. The models were not
changed.

For each of the ten macros a broken copy gives the read data's consumer, in
the cycle after a read, the word that the macro shows one cycle later. Only
a read of another word replaces it, which is the hardest late consumer to
catch. For DB0 to DB4 only that macro's slice of the row is late. The copies
read the model's array by name, which only a simulation allows.

The table gives the first failing lines on the bench before the merge with
run 37's and the bounds' changes. The merged bench is below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 50 20

   * - Copy
     - Runs listed
     - First failing line
     - Runs failing of 12
   * - late_read_db0 to db4
     - random-1 directed
     - random-1: ``ERROR cycle 640: egress W of write 1 beat 0: data or
       strobes differ``
     - 10 each (all but workload, counts)
   * - late_read_ctx
     - workload sync
     - workload: ``ERROR cycle 710: ingress B of write 5 (id 0) before its
       egress B``
     - 11 (all but counts)
   * - late_read_tlb
     - directed
     - ``ERROR cycle 24631: third page in every TLB set displaced the page
       used last (255 descriptor reads)``
     - 4 (directed, walk_cache; random-2 and sync by the watchdog)
   * - late_read_wc
     - walk_cache directed
     - walk_cache: ``ERROR cycle 4805: sequence with the bit at 0, write 1:
       4 descriptor reads, expected 1``
     - 5
   * - late_read_cnt0
     - sync random-1
     - sync: ``ERROR cycle 2316: sync tag 0 not acknowledged within 1000
       cycles``
     - 5
   * - late_read_cnt1
     - sync random-1
     - sync: ``ERROR cycle 1385: sync tag 0 (vmid 00000011) acknowledged
       before the egress B of write 65``
     - 5

The last column comes from one build of the bench without the unit-level
access checks, as sign-off builds it, in which a plusarg chose the late
macro, so every catch is a check at the ports. No copy passed, so no traffic
was added. The runs already read each macro on consecutive cycles with
different words:

* DB0 to DB4: after a write of an odd number of beats the next write starts
  in the upper half of a row, whose beat is read alone, and the next row is
  read in the following cycle. The workload misses it, because its 4-beat
  writes fill whole rows and the cycle after a two-beat read never reads.
* CTX: writes of different streams look up their contexts back to back.
* TLB: the directed run's sweep reads all 256 sets in turn.
* WC: a walk that probes the walk cache reads the level-2 entry and the
  level-1 entry in consecutive cycles.
* CNT0 and CNT1: writes, and egress B responses, of different VM slots in
  consecutive cycles.

The broken-copy runner first matched the expected text on any line of a
failing run, and every run prints its reset timing, so a patch that expected
``cycles after reset`` passed as caught. It now matches only the bench's
``ERROR`` lines. A copy whose only change is a comment, expected to fail, is
reported as ``FAIL, the broken copy passed every run (directed)``.

Bounds of the bench
-------------------

Every wait and bound of the bench is now a named constant from a figure of
the interface specification (*smmu_write interface*, Latencies and bounds).
Where the specification gave none, the figure was derived there from the
plan's pipeline, counting register stages from port to port, with a column
that says whether one more stage in translation or egress moves it. Two
bounds became tighter (no core port active for 256 cycles after the core
reset, not 250, and at least 100 writes leaving while 120 messages are taken,
not 20), and none looser. The run watchdogs, which bound no behaviour, were
raised to about three times a run's length at 1.0 ns.

Two retimed copies must pass: ``retimed_egress`` puts a register slice in
front of the AW and W output registers, and ``retimed_translate`` one
between the AW queue head and T0 and between the message port and T0. Both
keep the port behaviour with one more cycle of latency. Every run passed on
both, the idle sync going from 8 to 9 cycles and the address invalidation
from 18 to 19, as the specification's table predicts. The bench therefore
does not depend on the egress AW and W latency. A stage on the B input would
move the CNT1 rule of ``tb/macro_pin_check.sv`` from two cycles to three, as
the table says and the grade's plan expects.

Both core periods
-----------------

The bench takes ``+period_ns``, and the grade's configuration
(``design_1ghz.json``) runs it at 1.0 ns. At a ratio of exactly four or five
the ring's edges would keep one phase against the core clock, so the ring now
starts at a phase taken from the test and seed (1.3 to 6.3 ns), and each half
period is 2 ps long or short, so that its edges walk through a whole core
period every 250 to 320 ring cycles. The mean period stays within 0.1% of
5 ns. Each run fails unless the ring's edges covered all eight phases of the
core clock, and with the drift off it fails as it should (``only 1 of 8
phases``).

The varied phases found two faults of the bench, both fixed: a page left
invalid by a fault case of the walk_cache run could be reused as an unused
page, and a fault case of the directed run could pick a page already in the
TLB (two phases at 1.0 ns). A sweep of 224 runs (8 tests, 7 start phases,
both drifts, both periods) then passed.

On the merged bench (2da6715) ``make bench`` passed all 14 runs at 1.25 ns
and again with ``BENCH_PERIOD_NS=1.0``, with 1.0000 beats a cycle and a sync
acknowledge of 4 cycles at both.

Sign-off's function checks
--------------------------

On the merged bench, from the working tree of 2da6715 and its runner fixes:

::

    signoff run signoff/smmu_write.toml --only design,bench,coverage,mutants -j 3 --out build/signoff/m_default
    signoff run signoff/smmu_write.toml --only mutants --seed N -j 2 --out build/signoff/m_seedN
    signoff run signoff/smmu_write_1ghz.toml --only design,bench --out build/signoff/bench1g

The bench passed 16 of 16 items in both configurations, at 1.25 ns and at
1.0 ns (1.00 beats a cycle and a 4-cycle sync acknowledge at both). Line
coverage is 99.69% (1,286 of 1,290) and branch coverage 99.66% (593 of
595), release 1.4's figures, with the same four lines and two case items of
the ring and registers left.

=======  ==============  ========  =========================================
Draw     Whole design    Control   Survivors
=======  ==============  ========  =========================================
default  29 of 30        17 of 20  20, 100 (order of acknowledges due
                                   together, proved free), 103 (TLB
                                   new-frame flag) and 105 (ring settle
                                   counter), both equivalent
seed 2   27 of 30        19 of 20  18 (``find_oldest.sv:25``, proved equal),
                                   24 (reserved TLB bit), 26 (reset of
                                   ``core_ready``, seen only with a reset
                                   shorter than four cycles), 107 (order of
                                   acknowledges)
seed 3   28 of 30        18 of 20  13 (``count_compare.sv:20``, proved
                                   under an assumption), 18 (CNT1's read
                                   gate, G6), 96 (proved equal), 107 (a TLB
                                   miss ending sooner, left free)
seed 4   30 of 30        18 of 20  96 (ring response during a core reset,
                                   left free), 99 (``smmu_tlb.sv:163``,
                                   proved equal, run 37)
=======  ==============  ========  =========================================

Sign-off's gate-level check (``--only gatesim -j 8``) then ran every run on
release 1.4's synthesized and final netlists, from three random starts and
from all ones: 24 of 24 items passed in 656 s.

Every draw meets the bars of 26 and 14 and equals release 1.4's counts. The
seed-2 draw no longer has run 30's survivor 20 at ``sram_cnt_64x64.sv:17``,
which the scan-shift traffic of run 37 kills. Each survivor is the one that
run 30 or run 34 gave its reason for, at the lines that the RTL has now.

Broken copies on the merged bench
---------------------------------

``make -k -j 3 bench-broken`` on the merged bench (2da6715, whose bench
files no later commit changed) passed all 16 copies, each built in a copy of its
own. The runner names the listed runs that caught the copy.

======================================  =====================================  ====================================================
Copy                                    Caught in (of the runs listed)         First failing line
======================================  =====================================  ====================================================
db_enabled_in_test_mode                 core_reset                             ``data buffer (DB0 to DB4) enabled with test_mode at 1``
wc_enabled_in_test_mode                 core_reset, core_reset-2, -3           ``walk cache (WC) enabled with test_mode at 1``
cnt_enabled_in_test_mode                core_reset (seeds 2 and 3: run 37)     ``counter arrays (CNT0, CNT1) enabled with test_mode at 1``
cnt_write_enabled_in_test_mode          core_reset (seeds 2 and 3: run 37)     the same
late_read_db0 to db4                    random-1, directed                     ``egress W of write 2 beat 0: data or strobes differ``
late_read_ctx                           workload, sync                         ``ingress B of write 5 (id 0) before its egress B``
late_read_tlb                           directed                               ``third page in every TLB set displaced the page used last``
late_read_wc                            walk_cache (not directed)              ``4 descriptor reads, expected 1``
late_read_cnt0                          sync                                   ``sync tag 0 not acknowledged within 1000 cycles``
late_read_cnt1                          sync (not random-1)                    ``acknowledged before the egress B of write 63``
retimed_egress                          passed all 12 runs, as it must
retimed_translate                       passed all 12 runs, as it must
======================================  =====================================  ====================================================

The two counter-array copies were checked by the runner's first version,
which stopped at the first run that caught a copy, so their seeds 2 and 3
rest on run 37's check on the bench before the merge. On the merged bench
``late_read_wc`` is no longer caught by the directed run and ``late_read_cnt1``
not by random-1, where the bench of the table above caught them: the varied
ring phases moved their traffic. Each is still caught by its other run, and
both runs stay in the copies' headers. The copies took 105 minutes, two
builds at a time.

CI
--

``.ci/run`` on a clean clone of daa3c02 passed in 12.4 minutes, with its
bench builds on a lock of their own while the broken copies built beside
it. The new group, sign-off's bench at 1.0 ns under the grade's settings,
took 8.4 minutes of that, beside the others.

Not run or open
---------------

* Fixed waits that only place traffic, such as the gaps between cases, stay
  plain numbers, since they bound nothing.
* The 300-cycle quiet time before a measured sync assumes an invalidation
  rewrites 36 sets or fewer, which the bench cannot see from the ports.
* The message-run floor counts three messages waiting between the pin and
  T0, a figure taken from the RTL, which the plan does not give.
* The late-read copies read the model's array by name, so they show that
  the bench catches a late consumer on these models, and rest on the models
  holding their outputs as the kit's macros would.
* The count compare survivor's assumption is still not proved at the
  tracker's real depth (run 37).
