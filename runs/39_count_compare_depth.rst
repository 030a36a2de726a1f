Count compare guarantee at the tracker's depth
==============================================

The seed-3 survivor at ``count_compare.sv:20`` is proved equal to the RTL
only under ``left <= right``, that is, a waiting sync's completion count
never passes its limit at a compare that is used (run 30). Run 37 tried to
prove that on ``smmu_sync`` with a model of the 48-entry tracker, and the
induction did not finish, because its lemmas summed over the tracker.

We split the argument in two, so that no proof holds a sum over the tracker.
The sync unit's proof keeps its own counts of the writes of one slot, and
takes from the tracker only a few facts stated in terms of those counts. The
tracker's proof shows the facts about each entry, one at a time, and a short
counting step joins the two.

Sync unit
---------

``sync_limit.sby`` binds ``sync_limit_check.sv`` into ``smmu_sync`` at
``TRACKER_DEPTH=48`` and follows one freely chosen slot and one sync entry.
The checker counts the slot's writes issued at T3 and completions reported by
the egress, and copies the slot's row of each counter array, so that the
array's read data (otherwise free) is assumed equal to that row when it was
not written in the cycle of the read. For the entry it keeps two counts of
outstanding writes, those older than the sync and those younger. At insertion
the older count is the slot's outstanding writes less a completion reported
in that cycle. A report that the unit classes older lowers the older count,
and one classed younger lowers the younger count.

The induction then needs only linear relations between these counts and the
entry's registers:

* older plus younger equals the slot's outstanding writes,
* the limit, plus one while a younger report's increment is pending, equals
  the completions reported plus the older count less one,
* the older count is zero only in the cycle in which the last older report
  is compared,

with lemmas on the counter rows, the array bypasses and the insertion a
cycle after T3. At every compare that is used, ``complete_count <=
entry_limit`` follows (``within_limit``). The 64-bit increments and compares
are read as arithmetic (``arith_models.sv``), and ``arith_units.sby`` proves
the RTL units equal to that arithmetic. The slot lookups are cut to free
values, since a sync may take any slot. All four entries in one proof did not
finish in 10 min, so each entry has a task of its own, at induction depth 1.

The assumptions on the tracker, in terms of the checker's counts, are:

* a report of the slot comes only while one of its writes is outstanding,
* at insertion, ``outq_any`` for the slot means that a write is still
  outstanding after the report of that cycle,
* a report classed older comes only while the older count is above zero, and
  one classed younger only while the younger count is.

The environment also has a reset first, functional mode, no write, sync or
report before the counter clear, never a write and a sync at T3 together,
and fewer than 2^63 writes for the slot.

Tracker
-------

``tracker_report.sby`` binds ``tracker_report_check.sv`` into ``smmu_egress``
at depth 48. The entries' slot fields are behind clock gates, so the proof
runs under multiclock with the kit's gate model. For each entry the checker
keeps a flag for a write allocated without a fault and not yet reported, and
the slot it was allocated with. It proves, entry by entry, that the valid
flags are exactly the ring between head and tail, that an outstanding entry
is valid and not done, that the flag is set exactly while the entry is
outstanding or is being reported, that such an entry keeps its slot, and
that every report is of a live entry with the flag set and the slot it was
issued with. It assumes that the reservation leaves a free entry for every
allocation and that the data buffer drops only entries of faulted writes.
Neither is proved here.

Joining the two
---------------

Every report is of a distinct write that was issued before it and not yet
reported, so the count of outstanding writes of a slot is never below the
number that the tracker holds as outstanding. This gives the first two
assumptions of the sync unit. For the third, a waiting entry whose older
count is above zero has an older write of its slot still live in the
tracker, so the tail at which the sync was inserted lies between head and
tail. The reported write is also live, and the unit's test (index offset
from the sync's position against the tail's distance from it) then classes
it younger exactly when it was allocated at or after that position.
``sync_classify.sby`` proves this last step on ``smmu_sync`` for each entry,
with the head a free pointer and the ring, the live index and the sync's
position as assumptions. The counting step itself is reasoning.

Results
-------

``make mutant-proofs -j2`` on this branch took 4 min 15 s, with these new
cases among the others, which still pass:

============================  ================================================  =====
Case                          Result                                            Time
============================  ================================================  =====
sync entry 0                  proved by k-induction, depth 1                    72 s
sync entry 1                  proved by k-induction, depth 1                    69 s
sync entry 2                  proved by k-induction, depth 1                    85 s
sync entry 3                  proved by k-induction, depth 1                    45 s
tracker reports               proved by k-induction, depth 4 (two cycles)       113 s
counter units                 proved by k-induction, depth 1                    0 s
classification, each entry    proved by k-induction, depth 1                    1 s
older report raises limit     fails at ``entry_limit_sum``, step 70             22 s
second B of one ID            fails at ``unreported_flags`` and                 6 s
                              ``report_unreported``, step 8
compare bit 53 held at 1      fails at ``compare_above``                        0 s
younger test with ``<=``      fails at ``classify_age``                         0 s
============================  ================================================  =====

The first broken copy makes a completion raise the limit of the syncs that it
is older than rather than younger than. Its bounded search needs 80 steps,
since the counter clear takes 64 cycles. The second lets a B match any live
entry with its ID, so a completed write is reported again. The last classes
the head entry of a full tracker as younger than every waiting sync.

Trials on the way, not in the target: all four entries in one proof at depth
1, undecided in 10 min; the entry chosen by a free value instead of a task,
undecided in 6 min; all four entries with the RTL's adders and compares at
depth 4, undecided in 20 min. The classification of all four entries in one
proof was undecided in 5 min, and each alone takes a second.

Not run or open
---------------

* The counting step that joins the two proofs is not in a proof. It turns
  the tracker's facts about single entries into the sync unit's assumptions
  on counts.
* The reservation's guarantee of a free tracker entry and the data buffer's
  drop of faulted entries only are assumed.
* The slot lookups are free, so the proof says nothing about which slot a
  sync takes.
