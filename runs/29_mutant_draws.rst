Mutant draws against release 1.2's bench
========================================

Sign-off's mutant check draws 30 mutants over the whole design and 20 more
in control logic, and the bench must catch 26 and 14 of them. Release 1.2
passed its default draw (29 of 30, 17 of 20), but a draw at ``--seed 2``
had caught only 21 of 30. Run 29 took the check on release 1.2's
configuration (``signoff/smmu_write_eco1.toml``, the patched RTL and
bench) at the default draw and at seeds 2, 3 and 4, gave each survivor a
better test written from the specification where the ports can show it, and
ran the draws again.

The "before" draws ran at 12:53 UTC on 67250ab's bench. The "after" draws
and sign-off's function checks on both configurations ran from a fresh clone
of ce3d811 with an empty build folder, after ``make eco THREADS=8`` had
rebuilt both routed layouts byte for byte as in run 27.

Draws
-----

=======  ======================  =====================  =====================  =====================
Draw     Whole design, before    Whole design, after    Control, before        Control, after
=======  ======================  =====================  =====================  =====================
default  29 of 30                29 of 30   17 of 20               17 of 20
seed 2   21 of 30 (fails)        24 of 30 (fails)       19 of 20               19 of 20
seed 3   26 of 30                28 of 30               17 of 20               18 of 20
seed 4   26 of 30                27 of 30               16 of 20               18 of 20
=======  ======================  =====================  =====================  =====================

Release 1.1's configuration (``signoff/smmu_write.toml``) runs the same RTL
and bench without the patches, and its default draw after the new tests
caught 29 of 30 and 17 of 20, as before. Its four survivors are the four that
the README has listed since release 1.1.

Seed 2 stays under the bar of 26. Of its six survivors in the whole design,
two cannot be reached at the ports while ``test_mode`` is 0, one needs a
three-bit error that error injection cannot make, one is equivalent, one
only adds context-array reads that nothing uses, and one shows only with a
core reset shorter than the four cycles that the specification asks for.
No short test can catch them, and the design and the draw stay as they are.

New tests
---------

Each test checks a statement of the interface specification at the ports.
They are in the existing runs, so the run list and its time barely change
(see Bench).

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Task
     - Run
     - What it checks
   * - ``check_xl_tlb_sets``
     - directed
     - In each of the 256 TLB sets, a third page displaces the least
       recently used of two, and an invalidation of everything leaves no
       entry that sends a write to an old frame.
   * - ``check_dp_poison_laps``
     - ecc
     - An uncorrectable beat keeps its SLVERR in every lap of the tracker,
       with the head at entries 47 and 23.
   * - ``check_dp_double_every_bit``
     - ecc
     - A double error injected at every bit position is detected, never
       corrected.
   * - ``check_dp_b_order_laps``
     - sync
     - Egress B responses, shuffled and with all three responses, go to the
       oldest write of their ID at every head position of the tracker.
   * - ``check_dp_block_inv_low_slot``
     - directed
     - An address invalidation of one page of a block removes the block's
       other pages too, for a VMID on a slot below 32.
   * - ``check_dp_w_every_cycle``
     - directed
     - ``ing_w`` takes one beat a cycle while the buffer has room.
   * - ``faulted_walk_cases`` (bench patch)
     - walk_cache
     - Faults before the walk (stream beyond the table, ``ing_awaddr[63:48]``
       not 0) make no descriptor read at either value of
       ``CTRL.WALK_CACHE_OFF``, and walks that end in translation or
       external faults leave the walk cache as it was (Caching).

The walk-cache tests were each seen to fail on a broken copy of the patched
RTL: a faulted walk that writes the walk cache, the level-1 probe left on
with the bit set, a stream beyond the table or an address with its upper
bits set that starts a walk, an external fault that clears the walk cache,
and faulted walks that write it only while the bit is 1. The release 1.2
bench had passed the external-fault case. One older check that accepted
either one read or a full walk after an external fault now expects one, as
the specification now states.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Draw, no.
     - Place
     - Test or reason
   * - default, 21
     - find_oldest.sv:29, ``u_sync.u_ack``
     - Only the order of acknowledges due together, which the specification leaves free; proved (run 17).
   * - default, 100
     - smmu_sync.sv:519, ``ack_turn``
     - As no. 21; proved (run 17).
   * - default, 102
     - smmu_tlb.sv:161, ``new_frame``
     - Equivalent (plan, Testbench): the walk result holds in the cycle after the walk ends.
   * - default, 104
     - smmu_ring.sv:112, ``settle_count``
     - Equivalent (plan, Testbench).
   * - seed 2, 4
     - smmu_translate.sv:570, context read enable
     - Adds context-array reads while a write waits behind a fill, walk or invalidation; no output uses them.
   * - seed 2, 11
     - smmu_tlb.sv:219, ``clear_index``
     - Caught by ``check_xl_tlb_sets``: an invalidation of everything left stale pages in the lower sets.
   * - seed 2, 13
     - find_first_set.sv:20, egress data match
     - Caught by ``check_dp_poison_laps``: an uncorrectable beat lost its SLVERR with the tracker wrapped.
   * - seed 2, 14
     - secded_decode.sv:69, ``uncorrectable``
     - Differs only for an odd error of three or more bits whose syndrome names no bit; injection flips at most two.
   * - seed 2, 16
     - sram_ctx_256x128.sv:15, ``~test_mode``
     - Differs only with ``test_mode`` at 1, which the specification keeps for scan shift.
   * - seed 2, 18
     - find_oldest.sv:25, egress B match ``start[0]``
     - Equivalent: for the odd entry it feeds, i >= s equals i >= (s with bit 0 clear).
   * - seed 2, 20
     - sram_cnt_64x64.sv:17, ``~test_mode``
     - As no. 16.
   * - seed 2, 21
     - onehot_encode.sv:20, slot lookup
     - Caught by ``check_dp_block_inv_low_slot``: an address invalidation left a block's other pages cached for a VMID on a low slot.
   * - seed 2, 26
     - smmu_registers.sv:73, ``core_ready`` reset
     - Shows only with a one-cycle core reset; the specification asks for at least four cycles (a one-cycle pulse failed in a bench copy outside the repository).
   * - seed 2, 105
     - smmu_sync.sv:519, ``ack_turn`` (control)
     - Only the order of acknowledges; proved by ``make ack-order-proof``.
   * - seed 3, 2
     - find_oldest.sv:25, egress B match
     - Caught by ``check_dp_b_order_laps``: a B went to entry 24 instead of the oldest write of its ID.
   * - seed 3, 3
     - smmu_ingress.sv:311, ``inject_double``
     - Caught by ``check_dp_double_every_bit``: a double error at bit 21 flipped one bit and was corrected.
   * - seed 3, 13
     - count_compare.sv:20, ``group_above``
     - Believed equivalent: while a sync waits, no completion of its slot sees the count above the limit.
   * - seed 3, 18
     - sram_cnt_64x64.sv:20, read enable
     - Extra reads of the completion counts that no output uses; they never change the array.
   * - seed 3, 91
     - smmu_tlb.sv:127, ``lru_update`` (control)
     - Caught by ``check_xl_tlb_sets``: a hit no longer updated the replacement order.
   * - seed 3, 96
     - smmu_registers.sv:117, ``req_armed`` (control)
     - Believed to change no output: the states in which it acts are unreachable after either reset.
   * - seed 3, 107
     - smmu_translate.sv:505, ``miss_state`` (control)
     - A TLB miss ends one cycle sooner, safely; the specification sets no miss latency.
   * - seed 4, 15
     - find_first_set.sv:20, egress data match
     - Caught by ``check_dp_poison_laps``.
   * - seed 4, 19
     - smmu_context.sv:123, context array enable
     - Context-array reads in every cycle that no output uses (power only).
   * - seed 4, 20
     - sram_db_64x256.sv:15, ``~test_mode``
     - As seed 2 no. 16.
   * - seed 4, 23
     - sram_wc_256x64.sv:15, ``~test_mode``
     - As seed 2 no. 16.
   * - seed 4, 91
     - smmu_tlb.sv:141, ``lru`` of set 41 (control)
     - Caught by ``check_xl_tlb_sets``: the wrong page was displaced in set 41.
   * - seed 4, 92
     - smmu_ingress.sv:258, ``ing_wready`` (control)
     - Caught by ``check_dp_w_every_cycle``: ``ing_wready`` dropped after every beat.
   * - seed 4, 96
     - smmu_ring.sv:177, ``response_load`` (control)
     - Changes only when a core reset meets a request in progress: UNAVAILABLE one ring cycle later, or OK; both are left free (Resets, Core reset alone).
   * - seed 4, 99
     - smmu_tlb.sv:152, ``miss_page`` (control)
     - Believed equivalent: the stage register holds the missed write's page until the fill writes.

Mutant 105 of seed 2 joins mutants 21 and 100 of the default draw in
``make ack-order-proof``, which proved all three by k-induction (5 s each).
The hand arguments above for seed 2 no. 18, seed 3 no. 13 and 96 and seed 4
no. 99 are reasoning, not proofs, and sign-off's own proof did not decide
them within its minute.

Bench
-----

Sign-off's bench check ran all runs in 6.5 s on release 1.1's configuration
and 6.3 s on release 1.2's (``rtl_simulation_s``, run 29, on a loaded
machine), against the 40 s that it allows. The new checks added 16,738
cycles to the ecc, sync and directed runs for the data-path tests and about
24,500 to directed for the TLB sets, and 8,400 to walk_cache. No run was
added, and release 1.2's configuration already has the twelve runs that
sign-off allows. The recorded figures (workload cycles, hit beats a cycle,
sync acknowledge, walk reads 16 and 72) did not move.

Release 1.2's other open points
-------------------------------

* The model handed Python's built-in ``len`` to each egress write in place
  of the write's length. It now passes ``write.len``, and a model test that
  compares every field of an egress write with its ingress write failed on
  the old line (the length read ``<built-in function len>``) and passes on
  the new one, in ``make test`` and on the patched copy.
* ``make equiv-eco-crossed`` (run 28) showed that the change's equivalence
  step does not pass when the spare flop is named as another register, and
  ``make signoff`` now runs it.
* ``make handoff-check`` passed on the release 1.2 package in run 28's
  fresh clone.

Function checks
---------------

``signoff run --only function`` on both configurations in the run 29 clone,
with the routed netlists of releases 1.1 and 1.2 for the gate-level runs:

=============================  ==================  ==================
Check                          ``smmu_write``      ``smmu_write_eco1``
=============================  ==================  ==================
design                         pass                pass
bench                          10 runs pass        12 runs pass
coverage, lines and branches   99.7% and 99.7%     99.7% and 99.7%
gatesim                        pass (20 items)     pass (24 items)
mutants, default draw          29 of 30, 17 of 20  29 of 30, 17 of 20
=============================  ==================  ==================

No recorded figure moved, so ``runs/signoff.csv`` was not renewed. CI
(``.ci/run``) passed on a clean clone of ce3d811 in 15 minutes, beside these
runs.
