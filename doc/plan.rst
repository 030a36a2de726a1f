=============================================
smmu_write: stage-2 write translation block
=============================================

The block translates posted writes from one x8 PCIe Gen5 root port through
stage 2 of the server SMMU. A write arrives on the ingress AXI4 slave with an
intermediate physical address (IPA) and a 16-bit stream ID. The stream context
gives its VMID, VM slot and stage-2 table, the TLB or the walker gives the
physical address, and the write leaves on the egress AXI4 master in arrival
order, with its data checked by SEC-DED on the way through. Invalidations and
syncs arrive from the interconnect on a message port, and a sync is
acknowledged once every earlier write of its VM has its response from the
interconnect.

The block is one level, ``smmu_write``, placed flat on ASAP7 with the
restricted cell library at about 50,000 standard cells and ten SRAM macros. It
runs at 800 MHz (``clk_core``), with a register ring on an asynchronous
200 MHz clock (``clk_ring``). TLB hits sustain one 64-byte beat a cycle
(51.2 GB/s), against 31.5 GB/s for the root port.

Every port, register and memory format is specified in *smmu_write
interface*. This document explains how the block works and how it is laid
out.

Units and data flow
===================

A write takes two paths through the block. Its address goes through the
translation pipeline, and its data goes through the write-data buffer. The two
meet again at the egress, where the buffer sends the beats of each write
after the pipeline has issued its address.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Unit (module)
     - Contents
     - Macros
     - Planned cells
   * - Ingress (``smmu_ingress``)
     - AW skid register, 16-entry AW queue, W input register, SEC-DED
       encoder, pairing register, row allocation
     -
     - 8,000
   * - Write-data buffer (``smmu_data_buffer``)
     - five macros, write command queue, row scheduling, held half row,
       SEC-DED decoder and correction
     - DB0 to DB4
     - 8,000
   * - Translation (``smmu_translate``)
     - pipeline T0 to T3, arbitration, replay, fault checks
     -
     - 2,500
   * - Context cache (``smmu_context``)
     - stream contexts and their fill
     - CTX
     - 2,500
   * - TLB (``smmu_tlb``)
     - two ways of 256 sets, one LRU bit a set, block flags
     - TLB
     - 3,500
   * - Walker (``smmu_walker``)
     - stage-2 walk, walk cache, read master
     - WC
     - 4,000
   * - Invalidation and sync (``smmu_sync``)
     - message port, VMID-to-slot table, sync table, issue and completion
       counters
     - CNT0, CNT1
     - 6,500
   * - Egress (``smmu_egress``)
     - egress AW queue, W output bank and pin registers, tracker, B handling
     -
     - 11,000 at depth 64
   * - Registers (``smmu_ring``, ``smmu_registers``)
     - ring node, clock-domain crossing, core registers
     -
     - 3,500

SRAMs, clock gates and synchronizers are used only through their wrappers
(``sram_*``, ``clock_gate``, ``synchronizer``), and the SEC-DED code lives in
``secded_encode`` and ``secded_decode``.

Memories
--------

Only the register files have a write mask, and the counter logic ties it
high, so every write replaces a whole row. Read
data is valid only in the cycle after the read, because any later access
reloads the output. Both facts shape the design. Fills merge what they keep,
and every consumer of read data either uses it at once or registers it.

Each macro's clock is gated with its own enable (section Macro enables), so a
macro sees a clock edge only when it is accessed, and its outputs hold the
last read's data until its next access. The RTL may rely on the read data
only in the cycle after the read. What the outputs show in any other cycle
is undefined, and no logic may use it, even where it happens to be the last
read's data.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 52

   * - Name
     - Master
     - Words x bits
     - Use
   * - DB0 to DB4
     - fakeram7_64x256
     - 64 x 256
     - 128 beats, two a row. A beat is eight 80-bit codewords (64 data,
       8 strobe and 8 check bits), so a row of two beats is 1,280 bits.
       Macro k holds the same 128-bit slice of both beats, so the beat
       select stays local to each macro's outputs.
   * - CTX
     - fakeram_256x128
     - 256 x 128
     - stream contexts, indexed by sid[7:0] and tagged with sid[15:8] in
       bits 71:64 of each word. Valid bits in flops.
   * - TLB
     - fakeram7_256x256
     - 256 x 256
     - way 0 in bits 127:0 and way 1 in bits 255:128. Index IPA[19:12] xor
       VMID[7:0], tag VMID and IPA[47:12] (52 bits). Each way holds PA[47:12],
       its level and a valid bit. Blocks are stored as 4 KB pages.
   * - WC
     - fakeram_256x64
     - 256 x 64
     - level-2 table descriptors and level-1 and level-2 block descriptors,
       tagged by slot and IPA. Valid bits in flops.
   * - CNT0, CNT1
     - fakeregfile_64x64
     - 64 x 64
     - issue count and completion count of each of the 64 VM slots. One read
       port and one write port each.

A register-file read of the row written in the same cycle returns undefined
data, so the counter logic bypasses the written value instead of reading
it. The kit ships no usable model of fakeram7_64x256 or
fakeregfile_64x64, so the testbench uses our own models, which drive a
changing pattern on the outputs after every clock edge that is not a read.
Behind the clock gate such an edge comes only with the macro's next access,
so the last read data now stays on the outputs until then. A consumer that
took read data a cycle or more late would see the right data in most cases,
and the pattern no longer shows it.

Macro enables
-------------

The macros take most of the block's power, so each one is enabled only for
an access that the function needs. The table gives, for every macro, the
events on which it may be read and written. In any other cycle its chip
enable (a register file's read or write enable) is low, and while
``test_mode`` is 1 every macro is idle whatever the events, because the
wrappers hold the enables off.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Macro (instance)
     - Read
     - Write
   * - DB0 to DB4 (``u_data_buffer.g_macro[k].u_db``)
     - a row for the write at the head of the read side, when that write is
       not dropped, has a beat in the buffer and two W output bank credits,
       no row is written in the same cycle, and the cycle before was not a
       two-beat read
     - an odd beat in the W input register (a full row), or a lone even beat
       in the pairing register that is not yet written, in a cycle with the W
       input register empty (a half row)
   * - CTX (``u_translate.u_context.u_array``)
     - a write issued at T0, new from the AW queue or replayed from the
       operation table
     - the cycle after the read data of a context fill arrives
   * - TLB (``u_translate.u_tlb.u_array``)
     - the T1 step of every write, while no fill or invalidation runs; the
       first cycle of a fill (read of the set); each step of an
       invalidation sweep that still has sets to read
     - the second cycle of a fill (the whole set); a sweep step whose set
       read in the cycle before holds an entry to clear, with only valid bits
       changed; every cycle of the clear after reset and after an
       invalidate-all
   * - WC (``u_translate.u_walker.u_array``)
     - the level-2 probe of a walk that does not start at level 3, and the
       level-1 probe in the cycle after it
     - the last cycle of a walk that ends in a translation, if it read a
       level-2 table descriptor or a level-1 or level-2 block from memory and
       saw no walk-cache clear while it ran
   * - CNT0 (``u_sync.u_issue_count``)
     - a write without a fault at T3; a sync at T3 whose VMID holds a slot
     - the cycle after a write's read; every row in the clear after reset
   * - CNT1 (``u_sync.u_complete_count``)
     - the cycle after an egress B matches an outstanding write (two cycles
       after the B at the port)
     - the cycle after a read; every row in the clear after reset

A few of these reads are made before the need is known, because the
deciding value arrives too late for the enable:

* The context is read for a write issued in the same cycle as a miss
  further down, which then squashes it.
* The TLB is read at T1 before the context tag is checked, so a write that
  misses the context or faults reads a set that it does not use.
* The level-1 probe is issued while the level-2 probe's data is being
  compared, so it is wasted when the level-2 probe hits. It is also made
  when the walk starts at level 2, and while ``CTRL.WALK_CACHE_OFF`` is 1,
  when no probe can hit. Neither case needs it, and both could be gated off
  in a later RTL release.

Each wrapper (``sram_*``) gates its macro's clock through the project's
clock-gate wrapper, enabled by the macro's enable after ``test_mode`` is
masked. A register file has a gate on each of its two clocks, each enabled by
that port's enable. A macro's clock pin therefore toggles only in the cycles
that the table allows. The gates' test enable is tied low, so in test mode
they stay closed and the macros take no part in scan. We gate the clock
because the kit's views charge 1.345 pJ at every clock edge, whatever the
enable, which made the SRAM clock pins 25.8 mW of the block's 48.8 mW in the
power analysis of release 1.2 (an estimate). A compiled SRAM that gates its
own array on the enable would save less than these views suggest.

The reset is the one time that a macro is enabled with no traffic at all.
While ``rst_core_n`` is low, the TLB engine is held at the start of its clear
and the counter clear at its first row, so the TLB and both counter macros
write row 0 in every reset cycle. Their clears then run from row 0 once the
reset ends. No other macro is enabled during the reset.

The project's build of the testbench (``make bench``) holds each macro to
this table in every run, cycle by cycle, with the events rebuilt from the
units' own state (the pipeline stages, the TLB engine and walker states, the
fill state, the read and fill pointers), never from the enable logic itself.
These checks are bound into the units, and sign-off's bench may not look
inside the block, so sign-off runs a smaller set of rules that needs only the
ports and the macro models' own read counts. It holds on netlists and on
sign-off's mutants as well: the context is never read while the read master
has a read in flight or returned it in the cycle before, and CNT1 is read only
two cycles after an egress B. The scan-shift test of the core_reset run checks
that no macro is enabled while ``test_mode`` is 1. The idle arrays keep the
output of their last access, so in shift the bench presents writes of the
stream whose context and TLB set they hold, and the walker and both counter
arrays keep getting requests. Both sets of checks start
at the first core reset and stop at any cycle with ``test_mode`` at 1, until
the next core reset, because a scan shift leaves the state undefined.

Normal operation
================

The translation pipeline
------------------------

Translation is a four-stage pipeline that takes one operation a cycle while
everything hits:

T0
  The arbiter picks the next operation (a write from the head of the AW queue,
  an invalidation or sync message, or a register operation) and reads the
  context macro with sid[7:0].
T1
  The context word arrives. Its tag (bits 71:64) and its valid bit (in flops)
  are checked, the stream is checked against the stream table size and the
  enable bit, and the TLB index IPA[19:12] xor VMID[7:0] is formed and sent
  to the TLB macro.
T2
  The TLB set arrives. Both ways are compared with the 52-bit tag, and the
  hit way's page is selected into the address register. The set word is kept
  for a possible fill.
T3
  Remaining fault checks are applied, the write's tracker entry is allocated,
  its slot's issue count is incremented, its address enters the egress AW
  queue and its write command goes to the data buffer.

The egress address is ``{PA[47:12], IPA[11:0]}``. The ID, length, size, burst,
cache and protection fields pass through unchanged, so the interconnect keeps
the device's per-ID order.

For example, take a 4-beat write from stream 0x0102 to IPA 0x12_3454_5040,
whose context gives VMID 5 and slot 3. T0 reads context row 0x02, and T1 finds
tag 0x01 there. The TLB set is IPA[19:12] xor VMID[7:0] = 0x45 xor 0x05 =
0x40. If way 1 of set 0x40 holds VMID 5 and page 0x12_3454_5 with physical
page 0x9_8765_4, the write leaves with address 0x9_8765_4040. Its four beats
follow from the buffer as soon as T3 has sent the write command, one a
cycle.

A write enters T0 only after it has reserved a tracker entry and an entry of
the egress AW queue (8 entries). The reservation stays with the write through
squashes and replays until T3 turns it into an allocation, or releases the AW
queue entry at once for a faulted write. Reserving at T0 means a write cannot
stall inside the pipeline for lack of tracker space. Messages behind it reach
T3 even when the root port holds ``ing_bready`` low and the tracker is full
of finished writes.

The arbiter gives a waiting message or register operation the next T0 slot
ahead of the AW queue, to keep continuous traffic from starving a sync. In
turn, after each message or register operation the next slot goes to a write
if one is waiting with its reservation, and no further message enters until
that write has reached T3, replays included. While both kinds wait they
therefore alternate, and neither can starve the other. A register operation
goes ahead of a waiting message. The ring sends the next one only after the
last has finished, so register operations cannot starve messages either.

For example, with a message and a write always waiting, T0 takes a message,
then a write, then further writes until that first write has reached T3, and
then the next message. Messages take about one slot in four, and writes keep
their full beat rate as long as they are two beats long or more.

The data path
-------------

The W input register at the west pins feeds the encoder, which forms eight
80-bit codewords a beat (codeword k covers data[64k+63:64k] and
strb[8k+7:8k]). The pairing register holds each even beat, and a row is
written to all five macros when its odd beat arrives. Beats are packed in
arrival order regardless of write boundaries, into a 128-beat ring of 64 rows.

Space is allocated by rows, so an even beat is accepted only when both slots
of its row are free. Without that rule a new even beat could overwrite, in a
half-row write, an odd beat of the same row that has not yet left. A lone
even beat is written as a half row when no partner arrives in the next cycle
and rewritten with its partner later, so that no beat waits for a partner
while the ingress is idle.

A row write has priority over a read, and a row is read whenever no write is
due. A read delivers both beats at once. The first is registered for the
decoder and the second in a clock-gated 640-bit register, which passes it to
the decoder a cycle later, so one read in two cycles gives one beat a cycle. The decoder corrects single
errors and flags double errors. A beat with an uncorrectable codeword is sent
with all strobes low and its write is answered SLVERR.

The data buffer sends each write's beats only after T3 has issued its write
command (beats, drop flag and tracker index), in T3 order. Decoded beats are
registered and sent east to the W output bank (``WBANK_DEPTH``, seven
entries), which returns a credit for every beat it loads into the W output
register. The read side starts with one credit per entry. A read waits for two
credits even when its row gives only one beat, so the macro enable never
depends on the beat count, and it takes one credit for each beat it gives.
With ``egr_wready`` high, the credits of a two-beat read issued in cycle 0
travel as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0
     - ``read_issue`` with ``credits`` at two or more. DB0 to DB4 read the
       row, and ``credits`` drops by two at the clock edge
   * - 1
     - the row is on the macro outputs. The first beat is loaded into
       ``decode_beat`` and the second into ``held_beat``, and ``read_hold``
       blocks a read in this cycle
   * - 2
     - first beat decoded into the output register (``wb_valid``), second
       beat moved into ``decode_beat``
   * - 3
     - first beat crosses to the east edge and is written into a bank entry,
       second beat decoded into the output register
   * - 4
     - ``bank_pop`` loads the first beat into the W output register and sets
       ``credit_q``. The second beat is written into the bank
   * - 5
     - first beat on the pins, ``wb_credit`` adds one to ``credits``. The
       second beat is popped and sets ``credit_q``
   * - 6
     - the first credit can be spent, and the second is added to ``credits``
   * - 7
     - both credits of the cycle 0 read can be spent

A credit is therefore away for six cycles, and the second credit of a row for
seven, because it is taken with the first a cycle before its beat is decoded.
The round trip of a row's credits is seven cycles. At one beat a cycle a read
issues every second cycle. When the read of cycle 6 issues, the reads of
cycles 2 and 4 hold four credits and the read of cycle 0 still holds one, so
seven entries leave exactly the two credits that it needs, and the bank has
seven. With six entries that read finds one credit. At full rate the ingress
writes a row in every cycle between reads, and a row write goes before a
read, so the read waits until cycle 8 and every third read loses two cycles.
The rate falls to six beats in eight cycles (0.75), or six in seven while the
buffer drains with no row writes. Back-pressure on ``egr_wready`` only keeps
credits away longer. The bank cannot overflow, because every beat holds a
credit from the cycle its row is read until it leaves the bank.

The egress pins
---------------

Every egress output comes straight from a flop at the east edge. The output
registers for AW and W are loaded whenever they are empty or their ready is
high, and ``egr_awready`` and ``egr_wready`` drive those load enables
directly. They load from the head of the W output bank (or the AW queue)
through a mux. The pins stay flop-driven, and the handshake is legal AXI,
because a beat that is accepted is replaced in the same cycle and one that
is not accepted stays on the pins.

The output registers sit behind clock gates whose enables are the load
conditions, so each ready pin drives a few gate enables, the bank pointer
and the credit flop instead of about 1,160 mux selects. The buffers
from the pin to those loads run along the east strip. ``egr_bready`` comes
from a flop, and ``egr_bvalid``, ``egr_bid`` and ``egr_bresp`` go only into
flops.

The tracker
-----------

The tracker is a ring of ``TRACKER_DEPTH`` entries allocated in order at T3.
Each entry holds the ingress ID, the VM slot, the response and done and
outstanding flags. An egress B marks the oldest outstanding entry with its
ID, which matches AXI's per-ID ordering. A faulted write's entry is marked
done by the data buffer once its last beat has been dropped, so its SLVERR
cannot precede its last W beat.

The ingress-B pointer walks the ring in allocation order and returns each done
entry's response on ``ing_b``, as ``ing_bready`` allows. The entry is freed
when its response moves into the ingress B output register. Ingress B
responses are therefore in AW arrival order for all IDs, which is stricter
than AXI requires.

Misses, walks and faults
========================

A context miss at T1 or a TLB miss at T2 stalls the pipeline. The context is
fetched with one 16-byte read at ``STRTAB_BASE + 16 x sid``. A TLB miss starts
a walk of up to four levels at 4 KB granule, from the start level and table
given in the context. Before reading memory the walker looks up the walk
cache. A hit on a level-1 or level-2 block descriptor needs no read at all,
and a hit on a level-2 table descriptor needs one read (level 3). Caching
block descriptors matters for writes that stream into a 2 MB block, which
would otherwise miss the TLB at every 4 KB page and take three dependent reads
each time.

The read master has one read outstanding at a time, so context fills and walk
reads are serialized.

After a fill or a walk, every operation younger than the missed one is
squashed, and the pipeline restarts from the missed one at T0. A fill reloads
the output of the macro that a younger operation had already read, so that
operation's captured data can no longer be trusted. A TLB fill writes back the
whole set, with the other way taken from the set word read at T2, because the
macro has no write mask. An operation that writes a TLB set at T2 keeps the
next operation out of T2 for one cycle.

Only successful translations are cached in the TLB and the walk cache. A fault
(stream out of range, stream disabled, translation, access flag, permission,
address size or an external error on a read) sends nothing to the egress. The
write still gets a tracker entry, its data is dropped beat by beat, and it
returns SLVERR in order. The first fault is recorded in the fault registers
and every fault is counted. A faulted write is counted in neither the issue
nor the completion count.

Invalidation and sync
=====================

Invalidations, syncs and the register ring's context invalidation all enter
the pipeline at T0, in order with writes, so each one sees exactly the writes
ahead of it.

* An invalidation by VMID sweeps all 256 TLB sets while the pipeline is
  stalled and clears every entry of that VMID.
* An invalidation by VMID and address normally rewrites the one set that the
  page indexes. The TLB keeps a flag for each slot that may hold block
  entries, and one flag for VMIDs that lost their slot while their flag was
  set. When either the VMID's current slot flag or the lost-slot flag is set,
  the invalidation sweeps all sets instead, and clears each entry of the VMID
  whose IPA matches above the entry's own level. The lost-slot flag is cleared
  only when the whole TLB is cleared.
* An invalidation of everything sweeps all sets and clears every entry and
  every flag.
* Every invalidation clears every valid bit of the walk cache, and so does a
  context fill that changes the VMID of a slot in the slot table.
* A context invalidation from the registers clears the context cached at its
  sid[7:0], whichever stream it belongs to. Its ring access is acknowledged
  when it reaches T3, so it cannot race a context fill that is still in
  flight.

Example for the lost-slot flag: VMID 7 on slot 3 fills a 2 MB block entry,
which sets slot 3's flag. Slot 3 is then given to VMID 9, so its flag moves to
the lost-slot flag. Later VMID 7 gets slot 12, whose flag is clear. An
address invalidation for VMID 7 still sweeps, because the lost-slot flag
says that some VMID without a flag may hold block entries.

Syncs and counters
------------------

Each of the 64 slots has an issue count (CNT0), incremented at T3 for every
write that does not fault, and a completion count (CNT1), incremented when
the write's egress B arrives. Completions are counted as their B responses
arrive, in any order, not in tracker order.

When a sync reaches T3, every earlier write of its VMID has its issue count.
The sync looks its VMID up in the slot table, which is written by every fill
of a valid context. If the VMID has no slot, or no tracker entry of that slot
is outstanding (decided from the tracker's slot fields in flops), the sync is
acknowledged at once. Otherwise it takes the slot's issue count as its
snapshot and waits in the four-entry sync table. A sync is offered to T0 only
when a table entry is free, and it therefore does not stall at T3.

A waiting sync is acknowledged when its slot's completion count is at least
its snapshot. The test is made when the sync is inserted (with a completion
of that cycle bypassed into it) and at every update of its slot. Because
completions arrive in any order, a write issued after the sync may complete
before an older one. When a completing write is younger than a waiting sync
of its slot (by its tracker index), that sync's snapshot is incremented too,
so that only writes older than the sync can satisfy it.

The counters bypass issue after issue, snapshot after issue, and completion
after completion on one slot, so that back-to-back events of one slot do not
read a stale count. A counter update takes one cycle.

The acknowledge path from the port is:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0
     - ``egr_bvalid`` and ``egr_bready`` high, and the B enters the input
       flops
   * - 1
     - tracker match on the ID, entry marked done, completion registered with
       its slot and index
   * - 2
     - CNT1 read of the slot
   * - 3
     - increment, bypass, write back and compare with the waiting syncs
   * - 4
     - ``inv_ack_valid`` high with the sync's tag

Four cycles meet the bound of six. The bound holds without contention, which
here means no other acknowledge due in the same or an earlier cycle and not
yet sent. The acknowledge port sends one tag a cycle, and waiting
acknowledges stay in the sync table. When several are due, the order in which
they leave is free. The table takes its entries in turn, so no due
acknowledge waits more than three cycles, one for each other entry. Older
writes of other VMs no longer delay a sync, because completions are no longer
counted in tracker order.

Software rules
--------------

Every context of one VMID must carry the same slot. To give a slot to another
VMID, software first disables or changes every context of the old VMID and
invalidates each with CTX_INV, then syncs the old VMID, and only then makes a
context of the new VMID on that slot valid. The block cannot check either
rule, and breaking them makes syncs of the VMIDs involved meaningless.

Registers
=========

The ring node runs on ``clk_ring``. It passes every flit with one register
stage, and it answers the requests that carry its node ID. The registers live
on ``clk_core`` and are reached through a four-phase request and acknowledge
handshake, with two-flop synchronizers on the request and the acknowledge and
the payload held stable while the request is high. The registers hold the
enable, status, stream table base and size, the context invalidation, the
first fault record and a fault count, the SEC-DED counters and the SEC-DED
error injection that lets a test prove correction from the ports. The map is
in *smmu_write interface*, section Registers.

A context invalidation written over the ring goes into the pipeline at T0 as
a register operation, and the ring access completes only when it reaches T3.
While it is in flight, other requests for the node are answered BUSY.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Logic
   * - ``clk_core``
     - 1.25 ns
     - everything except the ring node
   * - ``clk_ring``
     - 5 ns, asynchronous
     - ring node and the ring half of the register handshake
   * - both, in shift
     - 10 ns
     - scan chains

The only crossings are the register handshake (request into ``clk_core``,
acknowledge into ``clk_ring``) and the two reset states. Each goes through a
two-flop synchronizer, and the payload in each direction is qualified by the
synchronized request or acknowledge. Every path between the two clocks is
bounded to 1.25 ns of data path and has no hold check.

Both resets are synchronous and active low, and each clears only its own
domain. ``rst_core_n`` also resets the four core-clock links, because it is
their ARESETn, so the root-port controller and the interconnect reset their
side of those links with the core. Without that, a core reset in mid-traffic
would leave half-sent bursts and late responses that no one could tell from
new traffic.

After ``rst_core_n`` rises, the translation unit clears all 256 TLB sets and
the sync unit clears both counter macros, one row a cycle. The core reports
ready when both have finished, about 260 cycles later. Until then no core port
accepts a transfer and ring accesses to core registers are answered
UNAVAILABLE. Pending syncs are dropped with the reset and get no
acknowledge.

A ring reset clears only the ring node, and the core keeps translating. Each
domain's reset state is synchronized into the other. After a ring reset the
core half of the handshake reports idle only once the operation it had
accepted (a context invalidation in the pipeline) has retired, and that
operation's acknowledge is suppressed. The ring half raises no request until
it sees the core half idle, and its payload flops have no reset, so they hold
their value until then. A request still raised when the core leaves reset is
ignored until it falls. Without these rules an old acknowledge could complete
the first access after a ring reset with stale data.

Test modes
==========

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and both clocks run at 100 MHz.

Full scan uses SDFH flops, swapped in after the floorplan and stitched by
location after the first global placement. There are 16 chains on
``clk_core`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``clk_ring``
(bit 16). No chain mixes the two clocks, so no lockup latches are needed. In
test mode the macros' chip enables are held off and their clock gates stay
closed, while the registers' clock gates pass the clock through their test
enable, which is ``scan_en``.

Clock gates sit on the wide data registers: the pairing register, the held
half row, the decode output, the W output bank entries, the AW queue entries
and the tracker payload. Registers that rarely change have gates too: the
valid bits of the context and walk caches, the TLB's replacement bits, the
sync unit's message queue and its four table entries, and the tracker
responses. Each of these gates is enabled in the cycles in which its
register is written, and where the register has a reset, in every cycle of
that reset. The gate's reset term is the same signal as the register's own
reset (``rst_core_n`` as the unit receives it), so even a one-cycle reset
reaches the register.

Protocol model
==============

We model-checked the message protocol and the counter pipeline in Murphi
before the RTL of ``smmu_translate`` and ``smmu_sync`` was written. The two
models are in model/murphi, and ``make model`` checks both with rumur outside
CI, together with the self-test of the Python reference model. Each model
runs at the smallest size at which requests collide.

Message model
-------------

The message model follows writes from the AW queue through T0 to T3, with
the tracker reservation, context fills and walks on the read master, the
walk cache and the TLB, and then through the data buffer to the egress and
the B responses on both sides. Invalidations by VMID, by VMID and address
and of everything, syncs and the register context invalidation enter T0 as
operations. Memory answers a read with what it holds when it serves it, so a
change of the tables can fall between a read and its data. Software may move
one translation, disable stream 1 and later give its slot to another VMID,
and hold ``ing_bready`` low for good. A message that a state does not expect
is an error, for example read data with no walk waiting, an egress B that
matches no write or an acknowledge with no waiting sync.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Property
     - What the model checks
   * - Ownership
     - An egress B always finds the oldest write of its ID that waits for a
       B. A write is translated with its own VMID's tables. One read at a
       time is outstanding on the read master, and the sync table never
       holds more than its entries.
   * - Data
     - No write uses a translation that an acknowledged sync's invalidation
       removed, neither at T3 nor in flight at the acknowledge, and no TLB
       or walk-cache entry holds it after the acknowledge. After a context
       invalidation has been acknowledged no write uses the old context.
   * - Order
     - Writes are allocated and leave in arrival order. No ingress B comes
       before its WLAST. A sync is acknowledged only after every write of its
       VMID translated before it has its egress B.
   * - Deadlock
     - Every path ends with all syncs acknowledged and all writes retired, or
       with ingress B stalled and only writes waiting for it. A waiting
       write is passed by at most one message, and a waiting message by at
       most one write.

Every rule of the model except an idle rule moves it forward, so each path
ends either in an idle state or in a state with no rule enabled, which the
checker reports as a deadlock. That is how the model checks that syncs are
acknowledged and writes retire. At two writes the model also passes with
these two goals written as rumur liveness properties, which are too slow to
check at three writes.

Counter model
-------------

The counter model runs one rule firing per core cycle. In each cycle T3
delivers an issue, a sync or nothing, and the egress B of any outstanding
write can be at the port. CNT0 and CNT1 are register files with one read and
one write port, whose read data is valid only in the cycle after the read
and undefined when the same row is written in the read cycle. When a count
was written in the cycle of its read, the model takes it from the three
bypasses of the plan (issue after issue, snapshot after issue, completion
after completion) and never from the read data. Any use of undefined data is
an error.

The completion path is the one of the table in `Syncs and counters`_. The B
enters the input flops, the tracker match clears the entry's outstanding
flag and registers the completion, CNT1 is read, and in the next cycle the
count is written and compared. Completions are counted at the B in any
order, with the snapshot increment for writes younger than a waiting sync.
A sync takes "outstanding" from the tracker flags at T3, reads CNT0 there
and is inserted in the next cycle, with a completion of that cycle bypassed
into its test. The model checks that no sync is acknowledged before every
B it covers has arrived, and that a sync with no other acknowledge due is
acknowledged within 6 cycles of its last covered B. The worst case is 4
cycles, as in the table. The check passes with the bound set to 4 and fails
with 3. A sync that waits behind other acknowledges waits at most one more
cycle for each of them. The latency is counted from the later of the sync's
arrival at T3 and its last covered B.

Sizes and runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 52 17 17

   * - Model
     - Size
     - States
     - Run time
   * - messages
     - 3 writes, 2 messages, 2 tracker entries, AW queue of 2, buffer of 2
       beats, 2 operations in T0 to T3, sync table of 2, 2 streams, 2
       slots, 3 VMIDs, 2 pages
     - 55,566,282
     - 116 to 134 s
   * - counters
     - 4 writes, 2 syncs, 2 slots, sync table of 2
     - 22,781,343
     - 46 to 56 s

The runs used the 15 threads of the machine while other jobs were running,
and the message model takes about 5 GB of memory. A first version of the
message model with its own egress AW step and a free choice of AXI ID did
not finish within five minutes (more than 120 million states), so the model
was cut to the size above.

Neither model covers resets, the ring or the data path beyond the order of
beats. The message model gives each write one beat, ties the AXI ID to the
page number, sends the egress AW at T3 (the egress AW queue is a FIFO), takes
the W beats only after their AW, and walks with one table read and one leaf
read. Its only faults are those of a disabled stream, it moves one
translation at most, and it never evicts a TLB, walk-cache or context entry.
The counter model keeps counts small enough not to wrap and compares tracker
positions by write number, so it does not cover the wrap of the tracker
ring.

Findings
--------

Each finding below is a counterexample that a model gave for a version of
the design without the fix named. The test for each is described in
tests/cases/model_counterexamples.rst, cycle by cycle where the counter
model found it.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Design without the fix
     - Model
     - What failed
   * - Writes enter T0 without a tracker reservation
     - messages
     - With ``ing_bready`` held low the tracker fills with done entries, a
       write stalls at T3 and the messages behind it never reach T3
   * - Completion counted at the ingress B (R9)
     - messages
     - A sync waits for ``ing_bready`` for good
   * - Messages always ahead of the AW queue
     - messages
     - Two messages enter T0 while a write waits, so messages can starve
       writes
   * - AW queue always ahead of messages (R14)
     - messages
     - Two writes enter T0 while a message waits
   * - Faulted entry done at T3 (R10)
     - messages
     - Ingress B before WLAST
   * - Address invalidation rewrites one set only (R3)
     - messages
     - After the acknowledge the TLB still holds another page of the moved
       2 MB block
   * - No walk-cache clear when a slot changes VMID (R5)
     - messages
     - The new VMID's write uses the old VMID's table
   * - Register context invalidation clears the context at once (R6)
     - messages
     - A fill in flight installs the old context after the acknowledge
   * - Completions counted at the B without the snapshot increment
     - both
     - A younger write's completion acknowledges a sync while an older write
       is outstanding
   * - Completions counted in tracker order, one a cycle (R17)
     - counters
     - Without contention, the acknowledge comes more than 6 cycles after
       the last covered B when the Bs arrive out of order
   * - Outstanding flag cleared at the count write and no insertion test (R1)
     - counters
     - A sync in the last completion's window is never acknowledged
   * - Each bypass removed in turn (R16)
     - counters
     - Undefined register-file data is used
   * - Software gives the slot away right after syncing the old VMID
     - messages
     - A later sync of the old VMID finds no slot and is acknowledged while
       one of its writes is in flight

Two checks found nothing. Matching an egress B to the oldest not-done entry
of its ID, instead of the oldest outstanding one, is also safe, because a
faulted write's beats are dropped in order before any later write's beats
leave. With the outstanding flag cleared at the tracker match, the
insertion test never fires, because the count of a completion is written
two cycles after its entry stops being outstanding.

Decisions
---------

These decisions came out of the models, and the RTL follows them.

* The tracker clears an entry's outstanding flag in the cycle of the
  tracker match, two cycles before its completion count is written. The
  insertion test with the bypass is kept, so that the sync path does not
  depend on that distance.
* The compare cycle loads the acknowledge register directly when no other
  acknowledge is due. Due acknowledges leave one a cycle, taking the
  sync-table entries in turn.
* A write is younger than a waiting sync when its tracker position is at or
  beyond the tail that the sync recorded at insertion, compared around the
  ring.
* An egress B matches the oldest entry of its ID that was sent and has no B
  yet. Faulted entries never match.
* A reservation counts every allocated entry, including done entries that
  wait for their ingress B.
* To give a slot to another VMID, software first disables or changes every
  context of the old VMID and invalidates it with CTX_INV, then syncs the old
  VMID, and only then makes a context of the new VMID on that slot valid.
  The model checks this order, and with the sync first and no disable it
  finds that a fill of the new VMID takes the slot, after which a sync of
  the old VMID finds no slot and is acknowledged at once while one of its
  writes is still in flight. This makes the rule in `Software rules`_
  precise.

Testbench
=========

The testbench drives the ports as *smmu_write interface* specifies them,
plays memory on the read master and the interconnect on the egress, and
checks every transfer against its own copy of the tables. Inside the block it
looks only at the SRAM models, which count their reads and writes, and the
project's build adds the checks of `Macro enables`_. With no write, message or register operation in flight, neither the TLB nor the walk
cache is enabled, and a walk reads the walk cache at most twice, once for a
level-2 entry and once for a level-1 block.

No run can count the 64-bit issue and completion counts up to their high
bits, so the run ``counts`` starts them there. In that run the model of the
counter arrays stores :math:`2^r - 2` where initialization writes zero to row
:math:`r` (for :math:`r` of 2 or more), which stands in for a deposit into
the arrays. Slot :math:`r`'s counts then start just below bit :math:`r`, and
four syncs of the slot wait while its writes take the counts across that
bit, the younger writes completing first.

The sign-off command's mutant check leaves some mutants that no test can
catch, because they change nothing that this specification fixes:

* Mutants of the acknowledge arbiter's search window (``u_sync.u_ack``) or
  of its turn register (``ack_turn``) change only the order of acknowledges
  due together, which is free (see `Syncs and counters`_). They still grant
  one due entry a cycle and serve every due entry within three cycles. A
  proof by induction on ``smmu_sync`` (``make ack-order-proof``, outside CI)
  shows this for the RTL and for mutants 21 and 100 of the release's draw,
  and asserts no order among due acknowledges (run 17).
* With bit 1 of the ring node's settle count held high while it counts, the
  count runs 0, 3, 2 instead of 0, 1, 2, so the node still leaves settling
  after two ring cycles.
* Loading the TLB's new frame in every cycle except the one in which a fill
  starts, instead of only then, writes the same entry. The walk result does
  not change in the cycle after the walk ends, and the fill writes its set
  two cycles after it starts.

Sizing
======

``TRACKER_DEPTH`` moves the cell count more than any other parameter (each
entry brings its payload, its ID and slot compares and a write command queue
entry). 64 entries are planned, and any depth from 48 to 96 is accepted. The
RTL works at any depth in that range, including depths that are not powers of
two.

The depth is set once from synthesis, to come nearest 50,000 logic cells:

1. Synthesize at 64 and read the logic cell count N64.
2. Synthesize at a second depth on the side of 50,000 (96 if N64 is below
   it, else 48) and take the cost of one entry s from the two counts.
3. The depth is 64 + (50,000 - N64) / s, rounded to the nearest multiple of 8
   and held within 48 to 96.

N64 came out above 50,000, so the second depth was 48 (see the run record of
the first synthesis).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - N64, logic cells at depth 64
     - 52,209
   * - N48, logic cells at depth 48
     - 50,218
   * - s, cells an entry
     - 124
   * - chosen ``TRACKER_DEPTH``
     - 48 (64 - 2,209 / 124 = 46, held at 48)

Floorplan
=========

Outline
-------

The macros add up to 13,148 um2:

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - Macros
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram7_64x256 (DB0 to DB4)
     - 33.25 x 46.8
     - 5
     - 7,780.5
   * - fakeram7_256x256 (TLB)
     - 33.25 x 84.0
     - 1
     - 2,793.0
   * - fakeram_256x128 (CTX)
     - 16.72 x 84.0
     - 1
     - 1,404.5
   * - fakeram_256x64 (WC)
     - 16.72 x 42.0
     - 1
     - 702.2
   * - fakeregfile_64x64 (CNT0, CNT1)
     - 8.36 x 28.0
     - 2
     - 468.2

The planning figure for the cells is 7,500 um2 (50,000 cells at an average of
0.15 um2). At 53% starting utilization the core needs
(7,500 + 13,148) / 0.53 = 38,960 um2. A rectangle twice as tall as wide gives
W = sqrt(38,960 / 2) = 139.6 um. The width is taken in steps of 1.08 um, which
keeps both core edges on the row and site grids, so the core is
140.4 x 280.8 um (39,424 um2) and the utilization 20,648 / 39,424 = 52.4%.
The die adds 1.08 um on the west and east sides and 2.16 um on the south and
north for the pins, so it is 142.56 x 285.12 um, again exactly 2:1. The
coordinates below are in the core.

The floorplan script reads the cell area of the netlist it is given, so the
outline follows every synthesis with W = sqrt((A_cells + 13,148) / 1.06). The
cell area may well come out above the planning figure, because the block
holds about 15,000 flops (the W bank, the held half row, the pairing and
pipeline registers, the AW queues and the tracker), and an SDFHx1 takes
0.36 um2. Every 1,000 um2 more of cells widens the core by about 3.3 um
(9,000 um2 of cells gives about 144.5 x 289 um). The outline is frozen with
the RTL.

The RTL is frozen at commit ebde19d. Its netlist gives a core of
143.64 x 287.28 um (41,265 um2) at 53.3% starting utilization. After the
freeze an RTL change needs a reason from a report, a review finding or a
failing test.

The die around that core is set by the top level, which places sixteen
copies in all four orientations (R0, MX, MY and R180), abutting side by side
and stacked. Every copy must keep its pins on the top's tracks and its M9
pins on the top's supply grid (see `Tracks and orientations`_ and Power),
which needs a die that is a whole number of M4 and M5 pitches (0.048 um) in
both directions and a whole number of M9 same-net periods (6.336 um) wide.

* The height stays 291.60 um, which is 6,075 M4 pitches and 1,080 rows of
  0.27 um. The core's 1,064 rows leave 8 rows (2.16 um) south and north, so
  the rails are symmetric about the middle of the die and a copy mirrored
  top to bottom has a VDD rail wherever an upright copy has one.
* The width of release 1.0, 145.80 um, is 3,037.5 pitches. Release 1.1 makes
  it 145.728 um, which is 3,036 pitches and 23 periods of 6.336 um. The core
  keeps its place at x 1.08 to 144.72 um, so the east margin is 1.008 um and
  the starting utilization does not change. The next width that fits both
  grids, 152.064 um, would miss the area goal.

The die is 145.728 x 291.60 um, which is 42,494 um2 against the goal of
42,520 um2, with its height 2.001 times its width. The outline comment of the
specification's limits gives the same 145.728 x 291.60 um.

Hold repair adds 2,000 to 4,000 buffers after the clock tree (see Timing
budgets), about 150 to 300 um2, which raises the utilization by at most
0.8 points.

Placement
---------

The macro columns are placed from the plan's positions for a 140 um core and
scaled with the width.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Region
     - Place (x, y in um)
     - Contents
   * - West band
     - x 0 to 32, full height
     - ingress registers by their pins, AW queue, encoder, pairing register,
       buffer read, held half row, decoder
   * - DB column
     - x 32.1 to 65.3, y 23.4 to 257.4, R0
     - DB0 to DB4 stacked flush (5 x 46.8 = 234 um), pins facing west
   * - Second column
     - x 66.9 to 100.1, MY
     - TLB at y 196.8 to 280.8, CTX at y 112.8 to 196.8, WC at y 70.8 to
       112.8, pins facing east. CTX and WC sit against the east side of the
       column.
   * - Counters
     - x 66.9 to 75.2, y 0 to 56, MY
     - CNT0 at y 0 to 28 and CNT1 above it, under the second column and
       14.8 um below WC, pins facing east
   * - North-east
     - x 100 to 140, y 70 to 280
     - translation pipeline, context fill, walker, read master and message
       registers
   * - South-east
     - x 76 to 140, y 0 to 70
     - sync table, tracker, egress AW queue, B handling
   * - East strip
     - x 128 to 140, full height
     - W output bank, next-beat and output registers
   * - South of the DB column
     - x 32 to 66, y 0 to 23
     - ring node and registers, next to the ring pins

The DB column is centred: (280.8 - 234) / 2 = 23.4 um below and above it.
The second column is 84 + 84 + 42 = 210 um tall and flush with the north edge,
so it ends at y 70.8 and leaves the south-east corner to the counters and the
tracker. Macros keep an M4 pin face, so only R0, MY, MX and R180 are used.
The kit's macros have their M4 pins 0.060 um above their origin on a
0.048 um pitch, so every macro's origin lies at y = 0.012 um modulo 0.048 um,
which puts its pins on the block's own M4 tracks (see `Tracks and
orientations`_). Each macro has a 2 um halo and sits flush with a core edge or
at least 14 um from one, so that short rows beside it still get taps. The
1.5 um gap between the two columns lies inside their halos and holds no
cells, and the 14.8 um between CNT1 and WC leaves full rows with taps.

Pins
----

Pins on the west and east edges are on M4, and pins on the south edge on M5.
Each group is spread evenly over its span, in the order of the table from
south to north (west to east on the south edge). The data pins run in codeword
order (64 data bits and their 8 strobes at a time), with the valid, ready and
last pins in the middle, so that each codeword meets its slice of the buffer
column.

.. list-table::
   :header-rows: 1
   :widths: 10 32 18 18 22

   * - Edge
     - Group
     - Pins
     - Span (um)
     - Average pitch (um)
   * - west
     - ``ing_b``
     - 12
     - 1 to 23.4
     - 1.87
   * - west
     - ``ing_w``, along the DB column
     - 579
     - 23.4 to 257.4
     - 0.404
   * - west
     - ``ing_aw``
     - 110
     - 257.4 to 279.8
     - 0.204
   * - east
     - ``egr_b``, ``egr_aw``, ``egr_w``, ``inv``, ``rdm``
     - 12 + 78 + 579 + 65 + 190 = 924
     - 1 to 279.8
     - 0.302
   * - south
     - ring (102) over the western 40% of the edge, then ``clk_ring``,
       ``rst_ring_n`` and
       chain 16, then ``clk_core``, ``rst_core_n``, ``test_mode`` and
       ``scan_en`` at the middle, and one scan pair for each sixteenth of
       the width
     - 142
     - 1 to 139.4
     - at least 0.288

The west edge carries 701 pins and the east edge 924, at average pitches of
234 / 579 = 0.40 um and 278.8 / 924 = 0.30 um, which is 8 and 6 M4 tracks a
pin. The tightest group, ``ing_aw``, has a pin every 0.204 um, about 4 tracks,
and the south pins are at least 6 M5 tracks apart.

Tracks and orientations
-----------------------

The top level's router uses the platform's tracks: M4 at y = 0.012 + 0.048 n,
M5 at x = 0.012 + 0.048 n, M6 at y = 0.016 + 0.064 n and M7 at
x = 0.016 + 0.064 n (um). A pin at a distance c from a copy's lower edge lies
at Y + c in a copy whose lower edge is at Y, placed R0 or MY, and at
Y + H - c placed MX or R180, where H is the die height. With copies of both
kinds on one top, stacked at steps of H, every pin stays on a pattern of
pitch p and offset o only if H and 2c are multiples of p. Each pin must then
lie 0 or p/2 from the edges, and every copy at Y = o - c modulo p. The same
holds across, with the width and x.

One layer a direction is therefore all that can carry pins. M4 pins ask for
Y = 12 nm or 36 nm modulo 48 nm, which is 12 nm or 4 nm modulo 16 nm, and M6
pins for Y = 16 nm or 48 nm modulo 64 nm, which is 0 modulo 16 nm, so no
place of a copy suits both. M5 and M7 clash in the same way.

Every pin lies p/2 off the 0.048 um grid counted from the die's lower-left
corner: M4 pins at y = 0.024 + 0.048 n and M5 pins at x = 0.024 + 0.048 n.
The block's own M4 and M5 tracks are the platform's moved by 12 nm to that
offset (M4 at y offset 0.024 um and M5 at x offset 0.024 um, pitches
unchanged), so the block's router sees one pattern a layer and every pin lies
on it. The other layers keep the platform's tracks.

The top places every copy, in any orientation, with the lower-left corner of
its placed outline at X = 0.036 um and Y = 0.036 um modulo 0.048 um, and
keeps the platform's tracks on every layer. For example, the M4 pin at
y = 0.024 um in the block lies at 0.036 + 0.024 = 0.060 um in a copy at
Y = 0.036 um placed R0, which is on the track at 0.012 + 0.048. Placed MX at
the same Y it lies at 0.036 + 291.60 - 0.024 = 291.612 um, which is
0.012 + 6,075 x 0.048. A copy stacked on it at Y = 291.636 um is on the same
grid again.

Routing over the macros
-----------------------

The macros block M1 to M4. Over a macro M5 and M7 are vertical, so east-west
signals can cross the macro columns only on M6 (pitch 0.064 um). The crossing
carries the decoded beats (577 bits with valid and poison), the credits, the
AW queue head into the pipeline, the write commands and drop reports, and
the configuration and fault fields, about 800 wires in all.

The DB column is 234 um tall, which is 234 / 0.064 = 3,656 M6 tracks. Via
stacks from the M9 straps land on the macros' M4 supply bars, which
alternate between VDD and VSS every 0.384 um. A long M6 wire passes both
nets' straps, so at every bar about two tracks are lost, one track in three.
That leaves about 2,440 free tracks over the DB column, three times the 800
wires. Over standard cells the stacks down to every rail cost about the same
share, which still leaves room for the short runs between the second column
and the east strip.

Power
-----

Power uses the M1 rails with M2 followpins, and straps only on M8 and M9.
The M9 straps are 1.6 um wide and run the full height to the die edge, where
they are the block's supply pins. They are centred at x = 3.168 j um for
j = 1 to 45, VSS where j is odd and VDD where it is even, which gives 23 VSS
and 22 VDD straps. Each net has a strap every 6.336 um, and neighbours are
1.568 um apart, more than the 1.0 um that M9 needs between wide shapes. The
pitch of 3.168 um (66 tracks of 0.048 um) is the one nearest release 1.0's
3.24 um that divides the die width into an even number of pitches.

The die is 46 strap pitches wide. A copy mirrored left to right (MY or R180)
therefore puts strap j where strap 46 - j was, which has the same net, and a
copy abutting on the east continues the pattern, with one empty place at the
seam (j = 46 of the west copy and j = 0 of the east one). A top-level M9 grid
of pitch 3.168 um with the nets alternating thus lies over every copy's
straps in every orientation, provided that the copies sit at X = X0 modulo
6.336 um for one X0 of the top's choice (X0 = 0.036 um modulo 0.048 um, for
the tracks). The top leaves the seam places empty, since no block strap lies
under them. For example, copies at X = 0.036 um and 145.764 um, one R0 and
one MY, have VSS straps at 3.204, 9.540 and so on up to 142.596 um, and from
148.932 um on, every 6.336 um across the seam as well. Only the VDD strap
that would lie on the seam, at 145.764 um, is missing.

M8 has a 0.23 um strap over every rail, of the rail's own net, from the west
edge to the east edge, 0.04 um from its neighbours. Via stacks with cuts at a
0.114 um pitch go from each M9 strap down to every rail of its net that it
crosses and to every macro supply bar of its net beneath it. An M8 strap is
cut around a macro's stack of the other net, and over the macros, where no
rail stack joins M8 to M9, a row of V8 cuts joins them wherever straps of one
net cross. The M8 straps are not pins. They follow the rails, so they are as
symmetric as the rails are, and the top routes no supply over the block on M8.

Every macro must have at least one VDD and one VSS strap over it, which the
floorplan check confirms. The DB, TLB, CTX and WC macros are 16.7 um wide or
more and always do. CNT0 and CNT1 are 8.36 um wide and lie at x 68.69 to
77.05 um, where the VDD straps at x 69.696 and 76.032 um and the VSS strap at
x 72.864 um cross them.

The static drop is held to 3% a rail at the typical corner (0.7 V), which is
21 mV, with 4 mW added to each macro. The top level's bumps are taken as
16 um pads in a checkerboard of VDD and VSS, in rows 50 um apart, each rail's
bumps 51.84 um apart across and shifted by half that from row to row. A bump
feeds each M9 strap of its rail whose centre lies under the pad, at three
points 6 um apart along the strap, so it feeds three straps when it is
centred on one and two when it is centred between two. The block sits at
sixteen places on the die, so the pattern can lie anywhere over it.

The estimate below uses the kit's layer and via resistances as sign-off
sets them (5.1 ohm/um for a 0.096 um M4 supply bar, 46 ohm for a single-cut
stack from M9 to M4, 27.8 ohm/um for an M1 rail and its M2 followpin in
parallel) and run 08's power.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Place
     - Arithmetic
     - Drop
   * - CNT0 or CNT1, from M9
     - (4.5 mW from the workload + 4 mW) / 0.7 V = 12.1 mA over 19 VDD bars,
       0.64 mA a bar. Sign-off's solver draws a bar's current at the middle
       of the macro, x 72.87 um, about 3.17 um from the stacks at x 69.696 and
       76.032 um, so the bar is 8.1 ohm and drops 5.2 mV. Each stack's
       0.32 mA through 14 cuts (3.3 ohm) adds 1.1 mV
     - 6.3 mV
   * - cell rows, from M9
     - 31 mA over 26,000 um2 gives 0.65 uA for each um of VDD rail. A
       6.336 um rail segment fed at both ends drops
       0.65 uA x 27.8 x 6.336 x 6.336 / 8 = 0.1 mV, and its stack a little more
     - 0.2 mV

On release 1.0's grid (straps every 6.48 um a net, 2.5 and 3.5 um from the
register files' middle) the same estimate gave 6.0 mV, and with every M9 strap
fed along its length sign-off measured 6.0 mV (0.86%) at the register files on
VDD and 4.8 mV (0.68%) on VSS (run 11). Fed from the bumps, the register
files' current must also spread from the nearest feed points through M9 and
M8, which adds 4 to 6 mV depending on where the pattern lies. Over the eight
alignments of run 11 (the pattern shifted by half a bump pitch across, half a
row pitch up, half a strap pitch across, and their sums) the drop lay between
1.43% and 1.75% on VDD and between 1.14% and 1.33% on VSS on that grid, always
at a register file. VDD is worst with the pattern 29.16 um east of run 08's,
where the nearest VDD bumps lie about 20 um east and 30 um north of the
register files and each feeds only two straps, and VSS with it 29.16 um east
and 25 um north. The sign-off configuration feeds each rail at its worst
alignment, so the sign-off figure is the worst case that was found. In the
chip the top level's own drop up to our M9 pins adds to ours, as *smmu_write
integration notes*, section Power, explains.

On the straps every 3.168 um the bumps no longer fall at one phase of a
net's 6.336 um strap period, so the sweep was repeated at eighteen
alignments (run 21: the pattern shifted across by quarters of the bump pitch
and half a strap period within them, at no shift and half a row pitch up).
The drop lay between 1.30% and 1.68% on VDD and between 0.87% and 1.34% on
VSS, again always at a register file of the sync unit. VDD is worst with the
pattern 29.088 um east and VSS with it 16.128 um east, and the sign-off
configuration feeds each rail there.

The specification's 3% is the chip's drop from the bumps to the cells, and
in the chip the top level's drop down to the block's M9 pins comes on top of
the block's own. The block therefore takes 2% of the 3% and leaves 1% to the
top, which *smmu_write integration notes*, section Power, states as the top's
budget. Sign-off judges the block against the specification's 3% a rail, as
the limits set it, and the run records compare the figure with the 2% share:
1.68% on VDD in run 21 leaves 0.32 points of it.

Clock tree
----------

The ``clk_core`` tree starts at the middle of the south edge and reaches
about 15,000 flops and the ten macros across 140 x 280 um. The port budgets
count from the mean clock arrival at the registers, so insertion delay costs
them nothing, but the registers on port paths must stay within 62.5 ps (5% of
the period) of the mean arrival over all of the clock's registers, at every
corner. The tree is built with a 30 ps skew bound, which leaves room for the
port registers' lead below, and the east strip, where every egress
register sits, is treated as one group. ``clk_ring`` drives about 200 flops in
the ring node region.

The macros are clocked ahead of the registers around them, because every
macro input needs 50 ps of hold (section Hold at the macros). The tree
builder balances a macro's clock pin by the clock-tree delay in its view,
which the kit's views leave out, so the tree is built on copies of the views
that give each clock pin a lead. A lead of 60 ps, with the pin on the tree
directly, left no hold buffer at a macro input and came out as 24 to 42 ps at
FF. Each macro pin now sits behind its clock gate, which adds the gate's
delay to the pin's clock. The wrappers instantiate the same small gate
(ICGx1) as every other clock gate, and into a 25 fF clock pin it would take
about 170 ps at SS, with a 330 ps slew. The floorplan script therefore sizes
every gate that drives a macro clock pin up to ICGx8DC, which takes about
50 ps at SS and 25 ps at FF, with a slew of about 60 ps at SS. The tree is
built with each macro pin in its gate's place on the clock net, and its lead
raised by the gate's delay at SS. Once the tree stands, each gate is put back
between the tree and its pin. The gate's clock input then leads the
registers by the old lead plus the gate's delay, and the macro pin by the old
lead.

A register that takes an input port through buffers alone misses hold at FF
by 36 ps on average before repair (run 28), because its data count from the
mean clock arrival with no common clock path, and such registers took 3,540
of release 1.3's 4,667 hold buffers. After the tree is built, each register
whose data input an input port reaches through buffers alone is clocked
ahead of the mean. Its leaf buffer is driven from a net higher up its
branch, so the parent nets keep their load. Where the leaf also clocks other
registers, a copy of the leaf buffer at the same place takes the port
registers. A register behind a clock gate climbs only as far as its gate's
output, since the gate cannot be passed, and the gate itself climbs if port
registers are at least three quarters of its load. Scan inputs do not count,
because a chain head's data input comes from logic and would only lose
setup.

How far a group climbs is measured, not fixed, because the branches differ in
depth: one fixed level gave leads of 2 to 25 ps at FF. The clock-tree stage
times the tree on the placement's wires and takes, for each group, the
highest net that keeps the earliest of its registers within 40 ps of the
mean at SS. Sign-off holds the registers on port paths within 62.5 ps of the
mean at every corner, and routing moved arrivals by up to 15 ps, which sets
the 40 ps. In release 1.4 (run 34) the port registers are within 41.6 ps of
the mean at SS, 31.2 ps at TT and 25.8 ps at FF. A fixed second level had put
a register of ``egr_b`` 77.4 ps from the mean (run 33).

The lead comes off the setup budget of the input paths, which have hundreds
of ps to spare (section Port budgets), and off the hold of the paths out of
these registers. The W input register's odd beat reaches the write-data
inputs of DB0 to DB4 through wires alone, so those inputs lose the W
register's lead from their hold, against the macros' own lead of 37 to
53 ps at FF. In release 1.4 they needed no hold buffer, and the run records
count the buffers by endpoint.

Spare cells
===========

The block is placed sixteen times on the die, so once its base layers are
fixed a late fix must be made in metal alone. From release 1.1 the layout
carries spare cells for that. They change no function: every spare input is
tied low and every spare output is left open, and the RTL is unchanged.

What a late fix is built from
-----------------------------

The faults that reach a late stage are in control logic: an enable or valid
missing one term, a bypass that selects the wrong source, a compare one bit
short, an update one cycle early. The design review's findings on the sync
counters, the tracker pointers and the T0 arbitration were all of these
kinds. Such a fix takes a handful of two-input gates, sometimes a state bit,
and a buffer where a net's load grows. The spares are therefore built in
groups, and each group holds one such fix from cells that the restricted
library keeps (all RVT).

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Cell
     - Count
     - Use in a fix
   * - NAND2x1
     - 2
     - a term added to an enable (with an inverter, an AND), or an OR of
       inverted terms
   * - NOR2x1
     - 2
     - an OR of two terms, or an AND of inverted ones
   * - INVx2
     - 2
     - the polarity of a condition, and the inversions that make AND and OR
       from NAND and NOR. The double drive is for the longer wire from a
       spare to the logic it joins
   * - AOI21x1, OAI21x1
     - 1 each
     - a set or clear term, or a bypass select: a 2:1 mux is an inverter, a
       NOR2, an AOI21 and an inverter
   * - XOR2x1
     - 1
     - one more compare bit, or a polarity set by a register
   * - BUFx2, BUFx4
     - 1 each
     - a net re-driven where the fix adds loads or a long wire
   * - SDFHx1
     - 1
     - a state bit, or a signal taken one cycle later
   * - TIELOx1
     - 1
     - ties every input of the group (counted apart from the spares)

A group is thus 12 spares and one tie cell, 1.46 um2, in one row segment of
5.4 um (100 sites). A one-bit bypass fix, for example, takes an inverter, a
NOR2, an AOI21 and an inverter for the select and the flop for its stage,
which leaves the group's NAND2, NOR2, XOR2 and buffers for its qualifiers.
Fixes larger than a group take the neighbouring groups, as below.

The spares are meant for one-bit control fixes of up to about three groups
and three state bits. They cannot rebuild a datapath. A missing bypass on a
64-bit counter, for example, needs 64 AOI21, 64 NOR2 and 128 inverters, while
the spares of the whole block hold 64 AOI21 and only a few lie near the
counter logic. Faults in the 64-bit count paths therefore need new base
layers, so their tests (the ``counts`` run and the counterexamples of the
counter model) must pass before the base layers are frozen.

The tie cell drives 21 inputs: 2 x 2 (NAND2), 2 x 2 (NOR2), 2 (INVx2),
3 (AOI21), 3 (OAI21), 2 (XOR2), 2 (buffers) and the flop's D. Neither the
Liberty views nor the constraints limit fanout, and sign-off's electrical check
holds slew and load. A TIELOx1 with 21 loads inside its 5.4 um row segment
stays far below the 23.04 fF load limit, and the tie nets, which are
dont_touch, passed that check in run 20. One tie per group is therefore
enough.

Number and spacing
------------------

A fix joins a spare to logic that is already placed, so its cost is the wire
out to the spare and back. At SS a x1 gate drives about 6.4 ps/fF and the
wire holds 0.173 fF/um, which is 1.11 ps per um each way. Out and back, with
about 10% more for the wire's own resistance over 20 um or more, each um
between the logic and the spare costs 2.42 ps. In the control units we allow
one gate level of the timing budgets (about 50 ps) for this wire, which gives
a reach of 50 / 2.42 = 20.7 um. Beside the data path a fix is less likely and
lands mostly on the flops that border it, and we allow about 70 ps, or
28.9 um.

The reach sets the spacing. The groups stand on a grid of square cells whose
centres are the group sites, and a point inside a grid cell of pitch p is at
most p from its centre (p/2 in x and p/2 in y). The grid pitch is therefore
held a little under the reach, so that the seams with the other grid and the
macro corners need few extra groups.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 12 12 12

   * - Region
     - Bounds
     - Grid pitch (um)
     - Reach (um)
     - Area (um2)
     - Placed cells, release 1.0
   * - west band (data)
     - core west edge to the DB column's halo, full height
     - 32 x 28
     - 28.9
     - 8,845
     - 22,222
   * - W bank strip (data)
     - the east 30 um of the core over the span of the ``egr_w`` pins
     - 32 x 28
     - 28.9
     - 5,354
     - 10,557
   * - control
     - the rest of the standard-cell area, which holds the sync unit, the
       tracker, the walker, the translation pipeline, the ring node and the
       registers
     - 22 x 22
     - 20.7
     - 12,140
     - 32,530

Both data regions are about 30 um wide, so their grid is one column down the
middle with a group at most every 28 um. A point in the west band is then at
most 15.4 + 13.1 = 28.5 um from a group, and in the strip 15 + 12.8 =
27.8 um. The control grid spans the whole core and keeps the points that fall
in control cells. The generator divides each box into equal steps of at most
the pitch, so on the 1.0 core (143.64 x 287.28 um) the control grid is 7 x 14
steps of 20.5 um, and no point is farther than 20.5 um from its centre. A point under a macro
or its 2 um halo moves to the nearest free row segment within half a pitch,
or is dropped. Finally, wherever a point of a row still lies farther than its
region's reach from every group, a group is added at the free row segment
nearest to it. No group sits on a tap cell, in a halo or under a macro.

On the floorplan of release 1.0 the generator gives 62 grid groups, 44 in
control and 18 beside the data path (11 in the west band, 7 in the W bank
strip), of which 6 were added at seams. Two more groups serve the ring node
(see Scan and clock), which makes 64 groups, 768 spares (1.50% of the 51,338
logic cells) and 64 tie cells. The control units get one group per 276 um2,
against one per 790 um2 beside the data path, which is 16 spares per 1,000
placed cells in control against 7 beside the data path.

A control cell has a diamond of 2 x 20.7 x 20.7 = 860 um2 within its reach,
which holds about three groups in the interior, so a fix of up to 33 spare
gates and three flops can be made there, or several smaller fixes side by
side. At a core edge, and beside the macros on the north edge, only half of
the diamond lies in the standard-cell area, and at a corner a quarter, so the
capacity there falls to one or two groups (11 to 22 gates and one or two
flops). A fix there that needs more must reach farther and pay the extra
wire, or wait for base layers. We add no groups for this, because few cells
lie at the edges and a second group near each would cost many groups for
little cover. The floorplan check reports the fewest groups
within 24.7 um of any control cell and where it occurs, and fails if a cell
has none.

The grid is computed at run time from the core, the rows, the macros with
their halos, the fixed cells and the ``egr_w`` pins of the database, so it
follows any change of the outline or the macro places.

A cell of a group is up to 2.7 um from the group's centre, and the rows are
sampled every 1.35 um, so the figure that the floorplan check holds is the
reach plus 4 um. No placed logic cell may lie farther from the nearest spare
of each kind than:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Logic cells in
     - Largest Manhattan distance to each kind of spare
   * - control
     - 24.7 um
   * - west band and W bank strip
     - 32.9 um

Scan and clock
--------------

The spare flops are SDFHx1, on the scan chains like every other flop, and are
stitched by location with the rest. A spare flop that a later fix takes into
use is then already on a chain, so the block keeps full scan without
re-stitching a chain, which a metal-only change could not do cheaply. It is
also shifted by every scan test from the first silicon on, so a faulty spare
is found before it is ever used. Its D input is tied low through the group's
tie cell, and its clock pin is on its clock's port net before the tree is
built, so the tree builder clocks it as any other sink. Repair cannot move the
pins of a dont_touch cell onto a buffer, so a spare flop's scan enable joins
the ``scan_en`` tree at the leaf net of the nearest scan flop once the tree is
built, and a spare flop neither starts nor ends a chain, whose ends carry the
buffers of ``scan_in`` and ``scan_out``. The chains are cut from columns of the
core, so a column of spare groups puts up to 14 spare flops into one chain and
none into another (run 20), while the chains stay within seven flops of each
other in length.

The grid groups' flops are clocked by ``clk_core``. The ring node runs on
``clk_ring``, though, and a ring-node fix that needs a state bit (in the
settle count or the ring half of the handshake, for example) could not use a
``clk_core`` flop. Its clock pin would move to the ring tree, outside that
tree's balance, and it would sit on a ``clk_core`` chain, which then mixes
clocks without a lockup latch. Two extra groups therefore have their flop on
``clk_ring``. Their sites are chosen once global placement has put the ring
node down, since the grid cannot know where it lands. The first goes beside
the ``clk_ring`` register that has the most others within 20.7 um, and the
second beside the one that covers most of the rest. Detailed placement then
moves logic off their sites. Their flops are stitched into chain 16, which
grows by two, under the same rule for its ends. In run 20 the ring node lay in
the west band (x 11 to 31 um), with its state, settle count and handshake
registers around (13, 168) um, so the first ring group lands there.

A scan input of a spare flop can miss hold in shift mode when the flop before
it sits under another leaf. We keep the stitch as it is and let hold repair
buffer such a scan input. The spare flops lose dont_touch for the hold repair
after the tree and in the ECO, and nothing else, so the buffer goes on the
chain net between the previous flop and the spare while FIXED holds the
spare's place and the floorplan check holds its master, site and tie. We
chose this over stitching each spare behind a flop of its own leaf, because
the stitch keeps each chain's members and a spare is often alone on its leaf
within its chain.

With ``scan_en`` held at 0 a spare flop loads its tied D input and its output
reaches only the next scan input, so the equivalence proofs of the placed and
routed netlists leave it unmatched, with no fanout.

Keeping repair off the spares
-----------------------------

The spares and their ties are created after the scan swap and before global
placement, FIXED at their sites, so the placer flows around them and neither
placer moves them. Each is marked dont_touch, and so is each tie net, so no
repair may resize, buffer through or remove them. The mark refuses any pin
reconnection, so it is lifted only where a step must rewire a spare:

* The scan stitch lifts it on each spare flop while it connects the flop's
  scan input and output, and sets it again in the same step.
* The tree builder reconnects the clock pin of every sink, so the flops lose
  the mark at the end of detailed placement and get it back at the start of
  timing repair, before any repair runs.
* Hold repair, after the tree and in the ECO, runs with the flops unmarked, as
  above.
* A later metal-only change lifts it only on the spares and tie nets that the
  fix rewires, and sets it again once they are connected.

The clock tree stage removes repeaters that drive nothing, and it skips the
spare buffers, whose outputs are open on purpose. The ECO stage sets only
PLACED cells aside for its detailed placement, so the FIXED spares stay where
they are.

Figures count the spares apart from the logic: the logic cells, the spares by
kind, the ties, the hold buffers and the utilization are each reported
separately. The floorplan check reads the generator's list of planned spares
and holds every placed and routed layout to it. Each spare is there with its
master, at its site and orientation, FIXED, and its pins are connected as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Connection
   * - gate inputs, flop D
     - the group's tie net
   * - gate outputs
     - open
   * - flop SI
     - the QN of a scan flop, through buffers or inverters only (never
       ``scan_in``)
   * - flop SE
     - the ``scan_en`` tree
   * - flop CLK
     - the tree of the group's clock (``clk_core``, or ``clk_ring`` for the
       ring groups)
   * - flop QN
     - exactly one scan input, through buffers or inverters only (never
       ``scan_out``)

It reports the spares by kind, the distances above, the spare flops by clock
with the registers of each clock within 24.7 um of one, and the fewest groups
near a control cell. It fails beyond the distances, on any pin out of the
table, on a clock with registers and no spare flop, and on a control cell
without a group within 24.7 um. The banned-cell check and the equivalence of the final netlist
cover the spares like any other cell.

Release 1.2: the walk cache turned off in metal
===============================================

Release 1.2 adds ``CTRL.WALK_CACHE_OFF`` (*smmu_write interface*, sections
Registers and Caching) to the routed layout of release 1.1 in metal alone.
The RTL of release 1.1 and its scripts stay as they are. The change is a
patch to a copy of the RTL, and the layout change is made with the spare
cells of groups 44 and 39. No cell is added, removed, resized or moved.

From release 1.3 the bit stands in the RTL itself, and the block is laid out
again from synthesis on release 1.1's floorplan. This section describes
release 1.2's layout as it was made. Its patches, plan script and sign-off
configuration (``eco/walk_cache_off/``, ``signoff/smmu_write_eco1.toml``)
are kept in the release's commit (see the README), and the metal-only stage
itself stays in the flow for the next such change.

The logic
---------

In the RTL the change is one register and three gates. ``CTRL[1]`` is written
and read back like ``CTRL[0]``, and it reaches the walker, where it gates the
level-2 and level-1 hits. In the netlist of release 1.1 the level-2 hit is one
net with four loads, but the level-1 hit has been merged into the walker's
next-state logic and exists as no net. Both hits are therefore gated at the
valid bit of their probe (``cache_valid`` at the probe's index), which feeds
nothing but its hit. The valid bit comes from a register and reaches the
compare well ahead of the walk cache's read data, so the gate is off the
hit's critical path. A hit needs its valid bit, so the gated design is
equal to the RTL's.

The spare flop holds the register. With ``we`` the CTRL write enable,
``wd1`` bit 1 of the write data and ``QN`` the flop's output, the gates are
as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Spare
     - Inputs
     - Output
   * - NOR2 (group 44)
     - ``we``, ``QN``
     - hold term: no write and the bit set
   * - AOI21 (group 44)
     - ``we`` and ``wd1``, hold term
     - inverted next value
   * - NOR2 (group 44)
     - inverted core reset, inverted next value
     - flop D: the next value, 0 in reset
   * - NAND2 and INV (group 44), twice
     - valid bit of the probe, ``QN``
     - gated valid bit, to the valid bit's one load
   * - BUFx4 (group 44)
     - ``QN``
     - ``QN`` for the read-back, 100 um west
   * - NOR2 (group 39)
     - not accepted, address not 0
     - an accepted access of address 0
   * - NOR2 (group 39)
     - register write, buffered ``QN``
     - a read with the bit set
   * - AOI21 and INV (group 39)
     - the two above, and the old D of ``reg_ack_rdata[1]``
     - new D of ``reg_ack_rdata[1]``

The flop keeps its clock pin on the ``clk_core`` tree and its scan pins on
its chain, so the chain still shifts through it. Its QN gains four loads
besides the next scan input.

Finding the nets
----------------

The synthesized names say nothing, so ``eco/walk_cache_off/plan.py`` finds
the nets by their function. It simulates the routed netlist of release 1.1
with 4,096 random vectors, in which named registers carry chosen values: the
ring node's address, write and data registers and the register unit's state,
synchronizer and readiness registers, and the walker's page, slot and valid
registers with the walk cache's read data made to match the tag and slot in
half the vectors. A net is taken when its vector equals the wanted function,
and of several equal nets (a reset tree, a buffered data bit) the one with a
pin nearest to the spare group. For each valid bit the script also checks
that a single net carries it to all its uses. Run on release 1.1 it finds:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Function
     - Net
     - Pins (um)
   * - level-2 probe's valid bit
     - ``_032420_``
     - driver at (121.7, 248.7), one load at (105.3, 187.1)
   * - level-1 probe's valid bit
     - ``net10236``
     - driver at (106.1, 217.9), one load at (106.0, 188.5)
   * - CTRL write enable
     - ``_049363_``
     - (105.7, 206.8)
   * - write data bit 1
     - ``net10369``
     - (87.9, 197.4) to (105.8, 200.6)
   * - inverted core reset
     - ``net5711``
     - (99.0 to 104.1, 188.2 to 196.3)
   * - access not accepted
     - ``net3604``
     - (13.8 to 15.8, 176.0 to 208.7)
   * - address not 0
     - ``_042336_``
     - (30.9, 201.4) to (98.7, 202.0)
   * - register write
     - ``net1870``
     - (15.4 to 16.5, 175.8 to 187.7)
   * - old D of ``reg_ack_rdata[1]``
     - ``_042355_``
     - (15.8, 176.0)

Group 44 (control, at 111.24, 196.83 um) is the nearest group with all nine
cells that the register and the hit gates need, 8.3 um from the centre of
their pins. Group 39 (west band, at 13.77, 171.72 um) lies 5.5 um from
``reg_ack_rdata[1]``. Both lie within the plan's spare reach of the cells
they serve, but one net they join does not: the only net that carries
"address not 0" starts 46.8 um from group 39 and runs east from there, so
the read-back adds a branch of about 50 um to it. Its paths come from the
ring node's address registers and have 349 ps of setup in release 1.1, so
the load (about 55 ps by the figures of Timing budgets) is taken there
rather than a spare buffer. The change uses
13 of the 768 spares: from group 44 the flop, both NOR2, both NAND2, both INV,
the AOI21 and the BUFx4, and from group 39 both NOR2, the AOI21 and one INV.

Wires and timing
----------------

The change reroutes 24 nets: the 12 new nets, the 10 existing nets that gain
or lose a pin, and the two groups' tie nets. Only those nets lose their wires
and are routed again, on M2 to M7. No cell moves, so the fillers stay where
they are, and the supply connections of the rewired spares are made again
before the layout is written. The new wire is about 300 um, of
which 135 um is the buffered ``QN`` that runs west to the read-back. The
longest other additions are ``_042336_`` (74 to 122 um, a branch to group
39) and the two gated valid bits (17 and 15 um from group 44 to their loads).

The budget of every touched path follows from the slack through each
rerouted net in release 1.1 (sign-off's extraction, both modes, each corner
in a session of its own) and the delay that the change adds, at about 50 ps
a gate level at SS (Timing budgets) and 1.2 ps a um of added wire: two levels
on each valid bit and on the read-back data, and the loads and wires above.
Setup at SS and hold at FF set the limits:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Paths through
     - Setup at SS, 1.1
     - Budget
     - Hold at FF, 1.1
     - Budget
   * - level-2 valid bit
     - +231.8 ps
     - 120 ps
     - +115.3 ps
     - none needed
   * - level-1 valid bit
     - +180.0 ps
     - 120 ps
     - +157.2 ps
     - none needed
   * - ``reg_ack_rdata[1]`` D
     - +236.0 ps
     - 115 ps
     - +49.4 ps
     - none needed
   * - new register's D
     - (tied)
     - 1,250 ps cycle
     - (tied)
     - 8 ps and skew
   * - ``QN`` to the walker and read-back
     - +1,089.4 ps (scan)
     - 1,250 ps cycle
     - +21.5 ps (scan)
     - 8 ps and skew
   * - inverted core reset
     - +106.1 ps
     - 15 ps of load
     - +68.6 ps
     - none needed
   * - address not 0
     - +348.6 ps
     - 55 ps of load
     - (no hold check)
     - none needed
   * - CTRL write enable
     - +507.0 ps
     - 25 ps of load
     - +176.8 ps
     - none needed
   * - write data bit 1
     - +804.5 ps
     - 15 ps of load
     - (no hold check)
     - none needed
   * - access not accepted, register write
     - +611.4 and +476.2 ps
     - 10 ps of load
     - +100.3 and +138.6 ps
     - none needed

By these budgets the level-1 valid bit becomes the tightest touched path,
at about +60 ps, still above the block's worst (+46.8 ps at SS), so the
change is not expected to set the block's setup. The new paths that start at
the spare flop's QN (to the walker, the read-back and the flop's own D) have
no release figure. Each has the flop's clock-to-output and at least one gate
at FF, about 40 ps, against the 8 ps hold uncertainty and the clock skew
between neighbouring leaves (under 30 ps). The typical corner lies between
the two, and the shift mode sees the same hold (every functional path is
timed in shift too) and setup above 4 ns. The measured slacks after the
change are in the run record. No timing fix is planned. If one were needed,
it would use spare buffers or other spares, never a base-layer change.

Sign-off of the change
----------------------

The change has its own sign-off configuration, which includes the same
limits and adds a frozen check against release 1.1's routed DEF: ports,
pins, pin order, outline, placement, base layers and the clock tree may not
change. Its goals hold cells added, removed, resized and moved at 0, nets
rerouted at 24, and the bench's read counts of the fixed sequence of misses
in *smmu_write interface*, section Caching, at 16 with the bit clear and 72
with it set. The layout netlist is proved equal to the patched RTL with scan
held off. In the checker's copy of the netlist the spare flop carries the
RTL register's name, since a register that never changes in random runs
cannot be paired by its behaviour. The project's own checks run on the
change's layout too: the scan shift through every chain (one of which now
passes the used flop), the four-state reset run of the patched RTL and
netlist, the SLVT share, the banned cells, and the floorplan and spare check,
which holds every rewired spare pin to the net that the edit list names and
every other spare to its tie. Sign-off's gate-level run of the bench, with
every test of release 1.1 unchanged and the bit left at 0, shows the
netlist behaving as release 1.1.

Timing budgets
==============

At SS (0.63 V, 100 C) a core cycle is 1,250 ps. The budgets follow from the
kit's SS tables. An SDFHx1 has a clock-to-output of about 100 ps and a setup
of about 35 ps, a simple gate level costs about 50 ps and an XOR2 level
about 65 ps at realistic slews and loads, and OCV adds 5% to the path.

* Between flops there are (1,250 - 40 uncertainty - 100 - 35) / 1.05 =
  1,024 ps, so about 1,020 ps of logic and wire.
* After a macro there are (1,250 - 40 - 240 - 35) / 1.05 = 890 ps
  (estimate). The SRAM clock-to-output is 218 ps, or 240 ps with the 10%
  derate on instances that have only a typical view.
* Before a macro there are (1,250 - 40 - 100 - 55) / 1.05 = 1,005 ps
  (estimate), because its setup is 50 ps, or 55 ps derated. The
  constraints derate the macros' setup and hold checks alike, and on the
  released layouts the worst macro input has +149.7 ps at SS at 800 MHz
  and +44.7 ps at 1 GHz (``make macro-setup``, run 42).

Port budgets
------------

Inside the block a port path has the period minus the outside delay minus the
40 ps uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Ports
     - Outside
     - Inside
     - Plan
   * - ``egr_*`` outputs
     - 812 ps
     - 398 ps
     - a flop at the pin, leaving (398 - 100) / 1.05 = 284 ps of wire and
       output buffer
   * - ``egr_*`` inputs
     - 812 ps
     - 398 ps
     - only into flops or clock-gate enables, leaving (398 - 35) / 1.05 =
       346 ps
   * - ``ing_*``
     - 500 ps
     - 710 ps
     - registered at the west edge, readies from flops
   * - ``rdm_*``, ``inv_*``
     - 560 ps
     - 650 ps
     - registered at the east edge
   * - ``ring_*``, ``rst_ring_n``, scan pins of chain 16
     - 2,500 ps
     - 2,460 ps
     - registered in the ring node
   * - ``rst_core_n``, ``test_mode``, ``scan_en``, scan pins of chains 0
       to 15
     - 625 ps
     - 585 ps
     - registered or static
   * - every port in shift
     - 5,000 ps
     - 4,960 ps
     - 10 ns period

The tightest paths
------------------

Each line gives the launch, the logic and wire (times 1.05 for OCV), setup
and uncertainty, and the slack in a 1,250 ps cycle. All are estimates until
placed timing replaces them.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Path
     - Arithmetic
     - Slack
   * - Buffer read and SEC-DED correct
     - 240 SRAM + 1.05 x (20 wire + 50 beat select + 5 x 65 syndrome + 50
       fanout + 3 x 50 locate + 65 correct + 30 wire) + 35 + 40 = 1,040 ps
     - 210 ps
   * - ``egr_wready`` to the clock-gate enables of the output and next-beat
       registers
     - 1.05 x (40 input buffer + 60 buffers along the strip + 20 wire) + 40
       gate setup + 60 for the gate's earlier clock = 226 ps against 398 ps
     - 172 ps
   * - TLB hit
     - 240 SRAM + 1.05 x (20 + 65 tag XOR + 6 x 50 for the 52-bit AND + 50
       way decision + 50 select fanout + 50 way mux + 30) + 35 + 40 = 908 ps
     - 342 ps
   * - Counter update
     - 240 register file + 1.05 x (20 + 50 bypass + 6 x 50 carry + 65 sum
       XOR + 30) + 55 + 40 = 823 ps
     - 427 ps
   * - Sync compare
     - 240 + 1.05 x (50 bypass + 7 x 50 for the 64-bit compare + 50 + 30)
       + 35 + 40 = 819 ps
     - 431 ps
   * - ``egr_*`` output
     - 100 clock-to-output + 1.05 x (10 wire + 45 output buffer) = 158 ps
       against 398 ps
     - 240 ps

The buffer read is the tightest core path. The ready path would be the
tightest port path if the ready drove the 1,160 load muxes of the output and
next-beat registers directly, through a tree of three levels (about 340 ps of
the 398). Through the clock gates it has room to spare, but the gate's clock
arrives ahead of the leaf flops' by the gated subtree's latency (about 60 ps,
estimate), and that lead comes off the budget.

Each macro's clock gate leads the registers by the macro's lead plus the
gate's delay, about 110 ps at SS, and its enable must be set up a further
120 ps before that (ICGx8DC's setup at SS is 114 to 131 ps). An enable
therefore has (1,250 - 40 - 110 - 120) / 1.05 = 933 ps from the clock, about
830 ps of logic and wire after the register that launches it. Before the
gates the macro's own enable pin had (1,250 - 40 - 60 - 55) / 1.05 =
1,043 ps, so the gates cost the enables about 110 ps. One enable starts at a
macro: a TLB sweep step writes only if the set read in the cycle before holds
an entry to clear, so the TLB's read data (out at about 180 ps, the gate's
lead and the macro's 240 ps) must pass the compare of both ways and the step
logic, about 590 ps with OCV, by 1,250 - 40 - 110 - 120 = 980 ps. That
leaves about 200 ps.

Banning the AND-OR and OR-AND gates with a three-input group deepens the
52-bit tag compare and the 64-bit counter compare by about one level each.
The estimates above already count 2-input trees.

Hold at the macros
------------------

Every macro input needs 50 ps of hold at every corner (55 ps with the 10%
derate), and the restricted library keeps no hold cell, only BUFx2 and larger.
The macros have 2,094 input pins (5 x 265 + 267 + 139 + 75 + 2 x 144), of
which 2,082 are not clocks. At FF a flop beside the macro delivers its data about
40 ps after the clock (SDFHx1 clock-to-output, early derate), against 55 + 8 =
63 ps needed, so a short path lacks about 23 ps. A BUFx2 gives about 18 ps at
FF, so each such input needs one or two buffers, which makes 2,082 to 4,164
cells, or 150 to 300 um2 at 0.073 um2 each (an estimate, since the 50 ps comes
from the macros' typical view). The count after the clock tree goes into the
run record.

The 1 GHz grade
===============

The 1 GHz grade is the same block with the core clock at 1.0 ns. Function,
cycles, outline, pins, macros and names are those of the 800 MHz part, and
so are the ring clock (5 ns) and scan shift (10 ns). Both grades are built
from one RTL and one flow in one checkout: ``make GRADE=1ghz`` builds the
grade in ``build/1ghz/`` and ``make`` the 800 MHz part in ``build/``, and
``make signoff`` builds and signs off both. The grade's sign-off settings
(``signoff/smmu_write_1ghz.toml``) differ from the 800 MHz part's in the
limits, the design description with the 1.0 ns clock, the constraints' core
period (``CORE_PERIOD_PS`` of 1000), the layout files and the goals.

Budgets
-------

Every core-clock interface keeps its share of the period, so the outside
delays are 650 ps on ``egr_*``, 448 ps on ``rdm_*`` and ``inv_*``, 400 ps on
``ing_*`` and 500 ps on ``rst_core_n`` and the test controls. The
constraints compute them from the period, with the slew limit (a fifth of
the period, 200 ps) and the crossing bound (one period).

==============================  ========  ========  =================
Ports                           Outside   Inside    Inside at 800 MHz
==============================  ========  ========  =================
``egr_*``                       650 ps    310 ps    398 ps
``rdm_*``, ``inv_*``            448 ps    512 ps    650 ps
``ing_*``                       400 ps    560 ps    710 ps
``rst_core_n``, scan, test      500 ps    460 ps    585 ps
``ring_*``, ``rst_ring_n``      2,500 ps  2,460 ps  2,460 ps
==============================  ========  ========  =================

Inside the core the same arithmetic as at 800 MHz (section Timing budgets)
gives (1,000 - 40 - 100 - 35) / 1.05 = 786 ps of logic and wire between
flops, 652 ps after a macro and 767 ps before one. A macro gate's enable has
(1,000 - 40 - 110 - 120) / 1.05 = 695 ps from the clock, about 600 ps after
the register that launches it. The registers on port paths must stay within
50 ps of the mean clock arrival, against 62.5 ps at 800 MHz.

What was built
--------------

Release 1.4's layout missed the grade by 189.9 ps at SS (run 35), and its
RTL taken through the flow at 1.0 ns met every class by +30.0 ps (run 36).
Synthesis, sizing and the Vt mix at the grade's period recover the rest, so
the grade keeps release 1.4's RTL with one change, and the layout's own
reports decided what else was needed (run 40).

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Class
     - Release 1.4 at 1.0 ns (run 35)
     - What the grade does
     - Result
   * - Tracker B match, into the response gate and the completion slot
     - -189.9 ps
     - Synthesis and repair at 1.0 ns. The pipelined match of the plan
       (finding H2) is not built.
     - met in every grade run
   * - Completion count update and sync compare, CNT1 write data
     - -185.9 ps
     - Synthesis and repair at 1.0 ns. The restructured update is not built,
       since the class is neither failing nor within 20 ps of failing.
     - met in every grade run
   * - CNT0 read gate and address
     - -147.8 ps
     - Synthesis and repair at 1.0 ns. The speculative read (finding H1) is
       not built.
     - met in every grade run
   * - Buffer read and SEC-DED
     - -128.2 ps
     - Synthesis at 1.0 ns, and the tree's check of gated branches (below).
       No register stage, so ``WBANK_DEPTH`` stays 7.
     - met in every grade run
   * - Context lookup, walker, TLB, translation
     - -115.4 to -28.4 ps
     - Synthesis and repair at 1.0 ns.
     - met; the TLB sweep step's write enable is given in run 40 (finding H5)
   * - Egress ready inputs
     - -23.5 ps
     - The counts and read pointers restructured (section The egress pins
       at 1 GHz).
     - about 4 ps: still the worst class at SS (+15.2 ps on
       ``egr_awready`` into the AW output gate's enable, run 42), since the
       input's buffers along the strip and the flop's setup are most of the
       path
   * - Core reset input
     - -17.2 ps
     - Synthesis at 1.0 ns.
     - met

The three changes that would move cycles (the CNT0 retiming, the pipelined
B match and the SEC-DED stage with an eighth W bank entry) stay out, because
the locked bench holds the cycles at the ports and of every macro access (for
example CNT1 read two cycles after an egress B) and the grade met every class
without them. With one RTL, the top level takes either grade unchanged.

Tree for the grade
------------------

The tree keeps release 1.4's structure: the macro pins behind their
ICGx8DC gates, the macros' lead, and the port registers clocked ahead of the
mean. At 1 GHz the port registers climb only as far as keeps the earliest
within 30 ps of the mean at SS on the placement's wires (``PORT_LEAD_LIMIT_PS``,
40 ps at 800 MHz), so that routing's movement stays inside the 50 ps window.
The clock report holds them to the same 30 ps after repair, before routing.

The smaller lead brought back hold buffers. On release 1.4's RTL the
grade's layout had 3,079, against the ceiling of 3,000, 1,553 of them on the
W input registers, whose gate could not climb a whole level (32 ps at SS)
without passing the limit (run 40). A port-register gate in that case now
gets a copy of its driver of its own, placed beside it and fed from the
level above. The copy drives one pin in place of the driver's other loads,
so the gate leads by part of a stage, and it is kept only if the earliest
register stays within the limit and leads more than before. On that RTL the
W input gate gained 6 ps, the read master's data gate 16 ps, and the hold
buffers fell to 2,305 (run 40).

On the released layouts (run 42) the 1 GHz tree gives the W input gate a
driver copy (17.6 to 17.8 ps predicted), and the AW input and data gates
stay, since their copies would gain under 13 ps. At 800 MHz the AW input
gate takes a copy (25.9 to 30.2 ps), the data gate climbs a whole level
(33.7 ps) and the W input gate stays. The grades end with 2,649 and 2,736
hold buffers. The review of these steps (findings H6 to H11) found that
copies with gains under the prediction's error are kept, and that the
tree's mean includes the ring clock's registers, which the clock report's
does not. The prediction also keeps the delay of the leaf that a copy
replaces, though the copy drives only the port registers and is faster: at
800 MHz a BUFx8 copy that drives four ``pin_message`` registers puts them
44.5 ps ahead at SS, where 36.3 ps was predicted, over the 40 ps limit
before routing (45.5 ps of 62.5 ps after routing).

A gated branch whose registers arrive more than 10 ps after the registers
that they feed climbs toward them, since run 35 found the decode branch
50 ps late. On both grades' trees the decode, held-beat and output gates lie
within a few ps of the registers that they feed, and no gate was moved:
the latest branch was 10.8 ps late at 1 GHz and 13.3 ps at 800 MHz, where a
whole level would overshoot (run 42).

The egress pins at 1 GHz
------------------------

Every egress output still comes straight from a flop in the east strip, and
every egress input now goes only to flops, gate enables and 2:1 selects of
values that flops already hold.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Pins
     - Path inside the block
     - Arithmetic against 310 ps
   * - ``egr_aw*``, ``egr_w*`` outputs and ``egr_bready``
     - A flop in the east strip, its output buffer and the wire to the pin.
     - 100 + 1.05 x (10 + 45) = 158 ps, plus up to 50 ps of port-register
       skew
   * - ``egr_bvalid``, ``egr_bid``, ``egr_bresp``
     - Input buffer and wire into the B register.
     - 1.05 x (40 + 20) + 35 = 98 ps
   * - ``egr_awready``, ``egr_wready``
     - The input buffer and the buffers along the strip, then only the
       output registers' load and gate enables and one 2:1 select on each of
       the AW queue's read pointer, count, count less one and non-zero flag,
       the same four of the W bank, and the credit flop. Each count keeps its
       value and its value less one in flops, and the push of the cycle
       chooses the candidates before the ready's select, so the ready chooses
       between values that are already formed. Each read pointer keeps its
       successor.
     - Flops: 1.05 x (40 + 60 + 20 + 30) + 35 = 193 ps. Gate enables:
       1.05 x (40 + 60 + 20) + 75 setup + 60 gate lead = 261 ps

The AXI handshake does not change: a beat that is accepted is replaced in
the same cycle, and one that is not stays on the pins.

Latencies
---------

Every latency of the 800 MHz part stays, in cycles: the counter update with
its bypass takes one cycle, hits carry one beat a cycle, and the acknowledge
comes 4 cycles after the last B without contention (bound 6).

Layouts
-------

Each grade has a layout of its own, from the same floorplan (release 1.1's
outline, macro places, pins and M9 straps), so both abstracts equal release
1.1's. The 800 MHz part takes the grade's RTL change and tree steps with its
own settings, and is held to release 1.4's goals (72 mW, 11,300 um2 of cells,
3,000 hold buffers). The grade is held to 90 mW (release 1.4's goal taken to
1.0 ns) and 11,400 um2 (run 36's cells with room for the egress change), and
to the same 3,000 hold buffers. Hold repair keeps no reserve in both.

Power and drop
--------------

At 1 GHz every macro is taken at 5 mW, and the logic's dynamic power rises
by 1.25 for the same activity a cycle. The plan estimated about 2.1% of drop
on VDD from run 21's worst alignment, over the block's 2% share of the 3% in
the integration notes (finding H3). The grade's layout at the sign-off feed
points gave 1.27% on VDD and 0.98% on VSS at 85.9 mW (run 40), and the
released layout 1.27% and 0.98% at 86.07 mW (run 42), because release 1.4's
gating lowered the register files' power. The eighteen
alignments are run on the grade's layout by ``make GRADE=1ghz ir-sweep``,
which was not run to the end for release 1.5. If the worst were over 2%, the M8 straps and vias over CNT0 and
CNT1 would be widened, with M9 and the pins unchanged. A drop between 2% and
3% passes sign-off and still stands as a miss against the integration notes.
