======================
smmu_write interface
======================

This document specifies what is seen at the ports and registers of
``smmu_write``: every port, the ring and register map, the formats that the
block reads from memory, faults, resets, and the outcome wherever two requests
can meet on one address or resource. A testbench can be written from it
alone. How the block works inside is in *smmu_write: stage-2 write translation
block*.

Conventions
===========

All ports except the ring ports are sampled and driven on the rising edge of
``clk_core``. A transfer on a valid and ready pair happens in a cycle in which
both are high at the rising edge, as in AXI4. Cycle counts are counts of
``clk_core`` rising edges. The AXI4 rules apply to the three AXI links
(``ing_``, ``egr_``, ``rdm_``) and to the message request channel. A valid, once
raised, stays high with its payload stable until the transfer, and no valid
waits for its ready.

A data output is unspecified while its valid is low, and ``egr_wdata`` is
unspecified on bytes whose strobe is low. Every valid and ready output is a
known 0 or 1 from the first rising edge with its domain's reset low.

``TRACKER_DEPTH`` (48 to 96, 64 planned) is the number of tracker entries. The
ingress B output register holds one more write, so ``TRACKER_DEPTH`` + 1
writes can be between translation and the acceptance of their ingress B. Its
final value is in *smmu_write: stage-2 write translation block*, section
Sizing.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 800 MHz (100 MHz in shift)
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 200 MHz, asynchronous to ``clk_core`` (100 MHz in shift)
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - synchronous reset of the core, active low. It is also the ARESETn of
       the ingress, egress, read master and message links.
   * - ``rst_ring_n``
     - in
     - 1
     - clk_ring
     - synchronous reset of the ring node, active low
   * - ``test_mode``
     - in
     - 1
     - clk_core
     - 0 in functional operation, 1 in scan shift
   * - ``scan_en``
     - in
     - 1
     - clk_core
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 17
     - see meaning
     - chain inputs. Bits 15:0 are on ``clk_core``, bit 16 on ``clk_ring``.
   * - ``scan_out``
     - out
     - 17
     - see meaning
     - chain outputs, bits as for ``scan_in``. Unspecified in functional
       operation.

Ingress write slave
-------------------

The root-port controller is the master. All signals are on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``ing_awvalid``
     - in
     - 1
     - write address valid
   * - ``ing_awready``
     - out
     - 1
     - write address ready, from a flop
   * - ``ing_awid``
     - in
     - 8
     - write ID, kept on the egress and returned on ``ing_bid``
   * - ``ing_awaddr``
     - in
     - 64
     - IPA of the first byte. Bits 63:48 must be 0, or the write faults.
   * - ``ing_awlen``
     - in
     - 8
     - beats minus one (1 to 256 beats)
   * - ``ing_awsize``
     - in
     - 3
     - beat size, passed to the egress
   * - ``ing_awburst``
     - in
     - 2
     - burst type, passed to the egress
   * - ``ing_awcache``
     - in
     - 4
     - memory type, passed to the egress
   * - ``ing_awprot``
     - in
     - 3
     - protection type, passed to the egress
   * - ``ing_awsid``
     - in
     - 16
     - stream ID of the device (sideband)
   * - ``ing_wvalid``
     - in
     - 1
     - write data valid
   * - ``ing_wready``
     - out
     - 1
     - write data ready, from a flop
   * - ``ing_wdata``
     - in
     - 512
     - write data
   * - ``ing_wstrb``
     - in
     - 64
     - byte strobes
   * - ``ing_wlast``
     - in
     - 1
     - last beat. Not used, because the block counts beats from
       ``ing_awlen``.
   * - ``ing_bvalid``
     - out
     - 1
     - write response valid
   * - ``ing_bready``
     - in
     - 1
     - write response ready
   * - ``ing_bid``
     - out
     - 8
     - ID of the write answered
   * - ``ing_bresp``
     - out
     - 2
     - response: OKAY, SLVERR or DECERR (see Responses)

Egress write master
-------------------

The interconnect's home node is the slave. All signals are on ``clk_core``.
Every output comes straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``egr_awvalid``
     - out
     - 1
     - write address valid
   * - ``egr_awready``
     - in
     - 1
     - write address ready
   * - ``egr_awid``
     - out
     - 8
     - ``ing_awid`` of the write
   * - ``egr_awaddr``
     - out
     - 48
     - physical address, ``{PA[47:12], IPA[11:0]}``
   * - ``egr_awlen``
     - out
     - 8
     - ``ing_awlen`` of the write
   * - ``egr_awsize``
     - out
     - 3
     - ``ing_awsize`` of the write
   * - ``egr_awburst``
     - out
     - 2
     - ``ing_awburst`` of the write
   * - ``egr_awcache``
     - out
     - 4
     - ``ing_awcache`` of the write
   * - ``egr_awprot``
     - out
     - 3
     - ``ing_awprot`` of the write
   * - ``egr_wvalid``
     - out
     - 1
     - write data valid
   * - ``egr_wready``
     - in
     - 1
     - write data ready
   * - ``egr_wdata``
     - out
     - 512
     - write data, after SEC-DED correction
   * - ``egr_wstrb``
     - out
     - 64
     - byte strobes, all 0 on a beat with an uncorrectable error
   * - ``egr_wlast``
     - out
     - 1
     - last beat of the write, by count
   * - ``egr_bvalid``
     - in
     - 1
     - write response valid
   * - ``egr_bready``
     - out
     - 1
     - write response ready, from a flop
   * - ``egr_bid``
     - in
     - 8
     - ID of the write answered
   * - ``egr_bresp``
     - in
     - 2
     - response

Read master
-----------

The read master fetches stream contexts and stage-2 descriptors. Its slave is
the interconnect. All signals are on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``rdm_arvalid``
     - out
     - 1
     - read address valid
   * - ``rdm_arready``
     - in
     - 1
     - read address ready
   * - ``rdm_araddr``
     - out
     - 48
     - physical address, 16-byte aligned (bits 3:0 are 0)
   * - ``rdm_arcache``
     - out
     - 4
     - always 4'b1111, normal write-back, read and write allocate
   * - ``rdm_arprot``
     - out
     - 3
     - always 3'b010, unprivileged, non-secure, data
   * - ``rdm_rvalid``
     - in
     - 1
     - read data valid
   * - ``rdm_rready``
     - out
     - 1
     - read data ready, high while a read is outstanding
   * - ``rdm_rdata``
     - in
     - 128
     - read data, 16 bytes, little-endian (byte 0 in bits 7:0)
   * - ``rdm_rresp``
     - in
     - 2
     - response. Anything but OKAY is an external fault.
   * - ``rdm_rlast``
     - in
     - 1
     - last beat. Every read is one beat, so it is not used.

Invalidation message port
-------------------------

The interconnect sends invalidations and syncs and receives sync
acknowledges. All signals are on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``inv_valid``
     - in
     - 1
     - message valid
   * - ``inv_ready``
     - out
     - 1
     - message ready, from a flop
   * - ``inv_op``
     - in
     - 2
     - 0 invalidate by VMID, 1 invalidate by VMID and address, 2 sync,
       3 invalidate all
   * - ``inv_vmid``
     - in
     - 16
     - VMID (ignored by operation 3)
   * - ``inv_addr``
     - in
     - 36
     - IPA[47:12] of the page (used by operation 1 only)
   * - ``inv_tag``
     - in
     - 4
     - tag returned with the sync's acknowledge (used by operation 2 only)
   * - ``inv_ack_valid``
     - out
     - 1
     - sync acknowledge, one cycle for each sync. There is no ready.
   * - ``inv_ack_tag``
     - out
     - 4
     - ``inv_tag`` of the sync acknowledged

Register ring
-------------

All signals are on ``clk_ring``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - a flit is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 48
     - incoming flit
   * - ``ring_out_valid``
     - out
     - 1
     - a flit is on ``ring_out_data``, from a flop
   * - ``ring_out_data``
     - out
     - 48
     - outgoing flit, from flops
   * - ``ring_node_id``
     - in
     - 4
     - this node's ID. It must only change while ``rst_ring_n`` is low or
       in scan shift.

AXI signals that are not ports
------------------------------

Signals that would be constant are left out. Their partners must behave as if
they had these values.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Link
     - Signal
     - Value
   * - ingress and egress
     - AWLOCK, AWQOS, AWREGION
     - 0 (normal access, no QoS, region 0). Exclusive writes are not
       supported.
   * - ingress and egress
     - AWUSER, WUSER, BUSER
     - none
   * - read master
     - ARID, RID
     - 0. One read is outstanding at a time.
   * - read master
     - ARLEN
     - 0, a single beat
   * - read master
     - ARSIZE
     - 3'b100, 16 bytes
   * - read master
     - ARBURST
     - 2'b01, INCR
   * - read master
     - ARLOCK, ARQOS, ARREGION
     - 0
   * - read master
     - RLAST
     - the port exists, and the slave drives it high with every beat
   * - message port
     - acknowledge ready
     - none. The interconnect must take ``inv_ack_valid`` in every cycle in
       which it is high.

Write translation
=================

A write is accepted on ``ing_aw`` and ``ing_w`` and leaves on ``egr_aw`` and
``egr_w`` translated, unless it faults. Its data beats may arrive on ``ing_w``
before, with or after its address, and beats are matched to writes by order
(beats of the first write first), as AXI4 requires.

Translation uses the page of ``ing_awaddr`` for the whole write, since AXI
forbids a burst from crossing a 4 KB boundary. The egress address keeps
IPA[11:0] and replaces IPA[47:12] with the physical page. Length, size,
burst, cache, protection and ID pass through unchanged, and the beats leave
with the same data and strobes (after correction).

Order on the egress
-------------------

Writes leave on ``egr_aw`` in the order their addresses were accepted on
``ing_aw``, leaving out those that fault. The beats of each write leave on
``egr_w`` together, in the same order of writes, with ``egr_wlast`` on the
last beat by count. A write's first beat may appear on ``egr_w`` before, with
or after its address on ``egr_aw``, and ``egr_aw`` never waits for ``egr_w``.

Flow control
------------

``ing_awready`` is high while the AW queue (16 entries and a skid register)
has room, and ``ing_wready`` while the write-data buffer (128 beats, taken two
at a time by rows) has room, so both channels can take a transfer in every
cycle. Beats of consecutive writes share rows, so the buffer holds 128 beats
at any write length. Up to 8 more translated beats can wait in the egress for
``egr_wready``, so ``ing_w`` can take 136 beats before ``egr_w`` moves. Beats
are accepted whether or not their write has been translated. A write longer
than the buffer (up to 256 beats) is accepted in part, and the rest follows as
its first beats leave on the egress.

Throughput
----------

While every write hits in the context cache and the TLB, and ``egr_wready`` is
high, the block sends one beat in every cycle (``bench_hit_beats_per_cycle``
of at least 0.99). A write with a TLB or context miss stalls every later
write until its fill or walk is done.

Responses
---------

Every write accepted on ``ing_aw`` gets exactly one response on ``ing_b``,
with its ``ing_awid``. Responses leave in the order in which the addresses
were accepted on ``ing_aw``, for all IDs together, which AXI allows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - ``ing_bresp``
     - When
   * - translated, every beat correct or corrected
     - ``egr_bresp`` of the write
     - after its ``egr_b`` transfer and after every older write's response
   * - translated, a beat had an uncorrectable error
     - SLVERR, whatever ``egr_bresp`` was
     - as above
   * - faulted
     - SLVERR
     - after its last beat was accepted on ``ing_w`` and after every older
       write's response

A response is never sent before the write's last beat has been accepted on
``ing_w``. An egress B is matched to the oldest write with that ID that has
not yet had its egress B. The interconnect must not return a B with no write
of that ID outstanding, and the outcome of one is undefined.

At most ``TRACKER_DEPTH`` + 1 writes are between translation and the
acceptance of their ingress B. While ``ing_bready`` is held low the tracker
fills, and then ``ing_aw`` stops once the 16-entry AW queue is full.
Invalidations and syncs still complete (see Where requests meet).

Read master
-----------

The read master has at most one read outstanding. ``rdm_arvalid`` rises only
when no read is outstanding, and ``rdm_rready`` is high from the cycle after
the address transfer until the data transfer.

A context is read at ``{STRTAB_BASE[47:4], 4'b0} + 16 x sid`` (modulo
2^48). A descriptor at address D is read at D with bits 3:0 cleared, and
taken from ``rdm_rdata[63:0]`` when D[3] is 0 and from ``rdm_rdata[127:64]``
when D[3] is 1.

In-memory formats
=================

Stream context
--------------

A context is 16 bytes, read as one beat. Bit n is bit n of ``rdm_rdata``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - V
     - 1 for a valid context. 0 makes every write of the stream fault as
       stream disabled.
   * - 13:8
     - SLOT
     - VM slot, 0 to 63. Every context of one VMID must carry the same slot.
   * - 31:16
     - VMID
     - virtual machine ID
   * - 33:32
     - SL
     - start level of the walk, 0 to 3
   * - 111:76
     - S2TTB
     - PA[47:12] of the table at the start level
   * - 75:64
     - ignored
     - not read by the block
   * - others
     - reserved
     - ignored by the block. Software writes them as 0.

The IPA range is 2^(48 - 9 x SL) bytes: 48 bits for SL 0, 39 for SL 1, 30 for
SL 2 and 21 for SL 3.

Stage-2 descriptor
------------------

The granule is 4 KB. A table holds 512 descriptors of 8 bytes,
little-endian. A walk starts at level SL with the table at S2TTB and indexes
level L with these IPA bits:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Index
     - Leaf allowed
   * - 0
     - IPA[47:39]
     - none
   * - 1
     - IPA[38:30]
     - block of 1 GB
   * - 2
     - IPA[29:21]
     - block of 2 MB
   * - 3
     - IPA[20:12]
     - page of 4 KB

The descriptor of level L is at ``{table[47:12], index, 3'b000}``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - 0 gives a translation fault
   * - 1
     - type
     - at levels 0 to 2: 1 table, 0 block. At level 3: 1 page, 0 gives a
       translation fault. A block at level 0 gives a translation fault.
   * - 7
     - S2AP[1]
     - write permission of a leaf. 0 gives a permission fault.
   * - 10
     - AF
     - access flag of a leaf. 0 gives an access flag fault.
   * - 47:12
     - address
     - next table (table descriptor) or output address (leaf)
   * - 51:48
     - high address
     - not 0 gives an address size fault
   * - others
     - ignored
     - memory attributes and the other upper and lower attributes are not
       used. The egress takes its cache and protection fields from the
       ingress.

The physical page of a leaf at level 3 is desc[47:12], of a 2 MB block
``{desc[47:21], IPA[20:12]}`` and of a 1 GB block ``{desc[47:30],
IPA[29:12]}``. Address bits of a block below its size are ignored.

Caching
-------

Only successful translations are cached in the TLB and the walk cache.
Caching is not visible at the ports except as reads saved on the read master,
and these statements hold:

* Every context read with OKAY is cached, V = 0 included, whatever the write
  then does. A context stays cached until a core reset, a ``CTX_INV`` of any
  stream with the same sid[7:0], or a context read of another stream with the
  same sid[7:0], one that fails included. A stream whose sid[7:0] equals that
  of another stream replaces it in the cache, so the two are read in turn.
* A translated page stays in the TLB until an invalidation removes it or a
  third page of the same set displaces the least recently used of two. The
  set is IPA[19:12] xor VMID[7:0], so two pages of one set used in turn are
  each walked once.
* After a walk that ended in a 1 GB or 2 MB block, a TLB miss on another page
  of the same block makes no read, and after a walk that ended at level 3, a
  miss on another page of the same 2 MB region makes one read (the level-3
  descriptor), provided no other walk, invalidation or change of a slot's
  VMID came in between.
* A walk that ends in a fault, external faults included, writes nothing to
  the walk cache, so the walk cache holds after it exactly what it held
  before. Such a walk is not another walk in the statement above. For
  example, after a walk that ended at level 3, a walk to another page of the
  same 2 MB region that faults at level 3, and then a miss on a third page of
  that region, the third write makes one read. And after a walk that faults
  at level 3 with no entry of its region cached, a walk to another page of
  that region reads every level again.
* A walk that finds no entry of its 2 MB region or 1 GB block in the walk
  cache reads one descriptor for every level from the context's start level.
* Changes to ``STRTAB_BASE`` or ``STRTAB_SIZE`` leave cached contexts in place,
  so software invalidates the streams concerned with ``CTX_INV``.

Turning the walk cache off
~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL.WALK_CACHE_OFF`` (added in release 1.2) lets software rule the walk
cache out. While it is 1, no walk takes a hit from the walk cache. Each walk
reads one descriptor for every level from the context's start level down to
its leaf or fault, so a walk that ends at level L makes L - SL + 1 reads.
Walk-cache fills and invalidations go on exactly as while the bit is 0, so
the cache stays coherent and is used again from the first walk after the bit
is cleared. The TLB and the context cache are not affected, and neither are
responses or their order. While the bit is 0 the block behaves as in release
1.1. A write that faults before its walk (stream disabled, stream out of
range, or address size, ``ing_awaddr[63:48]`` not 0 included) makes no
descriptor read with the bit either way.

A walk that ends in a fault writes nothing to the walk cache at either value
of the bit, as in the statement above. With the bit at 1 it reads one
descriptor for every level down to the one that faulted. Entries filled
before the bit was set are therefore hit again from the first walk after the
bit is cleared, whatever faulted walks came in between, provided that no
walk that translates, invalidation, change of a slot's VMID or core reset
came in between either. Walks that translate while the bit is 1 fill the
cache as usual and can replace those entries.

Translations and faults are the same with the bit at 1 as at 0 as long as
software keeps to the caching rules, that is, invalidates after changing a
table, and memory answers every descriptor read with OKAY. A walk with the bit
at 1 reads every level, so it sees what a walk-cache hit would skip. For
example, a level-1 descriptor read that returns SLVERR gives an external
fault with the bit at 1, where a walk that hits the level-2 entry reads only
level 3 and translates.

The walk-cache statement above then no longer holds, and the read count of a
sequence of TLB misses becomes that of the tables alone. For example, take
one stream with SL 0, a walk cache emptied by an invalidation whose sync has
been acknowledged, and 24 writes in turn, each to a page that is not in the
TLB: eight pages of one 2 MB
region mapped by a level-3 table, then eight pages of one 2 MB block, then
eight pages of one 1 GB block. With the bit at 0 they make 4 + 7 x 1 + 3 +
7 x 0 + 2 + 7 x 0 = 16 descriptor reads (``bench_walk_reads_cache_on``).
With the bit at 1 they make 8 x 4 + 8 x 3 + 8 x 2 = 72
(``bench_walk_reads_cache_off``). Context reads are not counted, since the
context is cached before the sequence starts.

Faults
======

A faulted write sends nothing to the egress and is answered SLVERR. The
first fault is held in the fault registers until software clears it, and
every fault increments ``FAULT_COUNT``. A write takes the first fault in this
order, and the checks of each descriptor come in the order of the walk:

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Code
     - Type
     - Cause
   * - 2
     - stream disabled
     - ``CTRL.ENABLE`` is 0 (no context is read)
   * - 1
     - stream out of range
     - sid is 2 to the power ``STRTAB_SIZE`` or more (no context is read)
   * - 7
     - external
     - the context read returned a response other than OKAY
   * - 2
     - stream disabled
     - the context has V = 0
   * - 6
     - address size
     - ``ing_awaddr[63:48]`` is not 0, or the IPA is 2^(48 - 9 x SL) or more
   * - 7
     - external
     - a descriptor read returned a response other than OKAY
   * - 3
     - translation
     - a descriptor has valid = 0, is a block at level 0, or has type 0 at
       level 3
   * - 6
     - address size
     - a descriptor has bits 51:48 not 0
   * - 4
     - access flag
     - the leaf has AF = 0
   * - 5
     - permission
     - the leaf has S2AP[1] = 0

A faulted write's beats are taken from ``ing_w`` as usual and dropped. They
are not decoded, so they count in neither SEC-DED counter.

Invalidations and syncs
=======================

Messages are taken in order, one in each cycle in which ``inv_valid`` and
``inv_ready`` are high. ``inv_ready`` is low while the block has no room for
the message, in particular while a sync waits for one of the four sync-table
entries. A message blocks the ones behind it.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - ``inv_op``
     - Operation
     - Effect
   * - 0
     - by VMID
     - removes every TLB entry of ``inv_vmid`` and every walk-cache entry
   * - 1
     - by VMID and address
     - removes every TLB entry of ``inv_vmid`` that translates the page
       ``inv_addr``, pages and blocks alike (an entry from a 2 MB block is
       removed when IPA[47:21] matches, and one from a 1 GB block when
       IPA[47:30] matches), and every walk-cache entry
   * - 2
     - sync
     - acknowledged with ``inv_tag`` as described below
   * - 3
     - all
     - removes every TLB and walk-cache entry

Invalidations are not acknowledged. A later sync, of any VMID, is
acknowledged only after every message accepted before it has taken effect.

Sync
----

A sync of VMID V is acknowledged exactly once, with one cycle of
``inv_ack_valid`` carrying its tag, unless a core reset drops it. When it is
acknowledged:

* Every message accepted before it has taken effect.
* Every write of V translated ahead of the sync has had its egress B. This
  includes every write of V whose ``egr_aw`` transfer came before the sync's
  ``inv`` transfer.
* Every write accepted on ``ing_aw`` after the acknowledge is translated with
  the tables as they stand after those messages.

Writes of V issued after the sync are not waited for, nor are writes of other
VMIDs. A sync of a VMID that has no slot (no valid context (V = 1) of it has
been read since the core reset, or its slot has gone to another VMID), or
whose slot has no write awaiting its egress B, is acknowledged without
waiting, within 16 cycles of its acceptance when no fill, walk or sweep is in
progress.

For the acknowledge bound, let the last write that a sync waits for have its
``egr_b`` transfer in cycle n. Then ``inv_ack_valid`` for that sync is high in
a cycle no later than n + 6 (``bench_sync_ack_cycles`` of at most 6), when

* the sync was accepted at least 8 cycles before cycle n, with no other
  message ahead of it and no fill, walk or sweep in progress in between, and
* no other acknowledge is due in cycles n to n + 6 (contention). The port
  sends one acknowledge a cycle, and the others wait.

The B responses of the writes may come back in any order. Outstanding writes
of other VMIDs do not count as contention.

When several syncs are due at once, of one VMID or of several, the port
acknowledges one a cycle and their order is free. Each carries its own tag,
and each is acknowledged at most three cycles later than it would be alone,
one cycle for each other sync that is due. For example, when syncs with tags
3 and 9 fall due in the same cycle, either may be acknowledged first.

Register ring
=============

Flit format
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Values
   * - 47:44
     - node
     - node ID of the target (request) or of the node answering (response)
   * - 43:42
     - kind
     - 0 read request, 1 write request, 2 response, 3 reserved
   * - 41:40
     - status
     - 0 OK, 1 UNAVAILABLE, 2 BAD_ADDRESS or 3 BUSY in a response, and 0 in
       a request
   * - 39:32
     - address
     - register word address
   * - 31:0
     - data
     - write data, or read data in a response

Node behaviour
--------------

* A valid flit on ``ring_in`` appears unchanged on ``ring_out`` one cycle
  later, unless it is a read or write request whose node field equals
  ``ring_node_id``. Such a request is consumed. Responses and reserved flits
  always pass, whatever their node field.
* The node handles one request at a time. The response carries the node's ID,
  kind 2, the request's address, a status and data. A write response echoes
  the written data. A read response carries the register value with status
  OK, 0 with BAD_ADDRESS, and the request's own data field with UNAVAILABLE
  or BUSY.
* A response is sent in the first free cycle, one in which the node passes no
  flit. A request that arrives while another is being handled is answered
  BUSY one cycle later, in the place on ``ring_out`` that the request would
  have taken, so it needs no free cycle. A request is being handled from
  the cycle it is consumed until its response has been sent. A request that
  arrives in the cycle in which the node's response is on ``ring_out`` is
  handled, not answered BUSY.
* While the core is in reset or initializing, every request is answered
  UNAVAILABLE and has no effect. A request for an address that is not in the
  map is answered BAD_ADDRESS.
* A ``CTX_INV`` write is answered once the invalidation has reached the end of
  the translation pipeline. Other accesses are answered after a round trip
  through the clock-domain crossing, a few ring cycles.

Registers
=========

All registers are 32 bits, on ``clk_core``, and reset by ``rst_core_n``.
Reserved bits read 0 and ignore writes, and software writes them as 0.
Release 1.2 keeps the ``ID`` value of release 1.1, so software finds
``CTRL.WALK_CACHE_OFF`` by writing it and reading it back. Writes to read-only registers are
ignored and answered OK, and reads of write-only registers return 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 12 50

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] ENABLE. While 0, every write faults as stream disabled.
       [1] WALK_CACHE_OFF (added in release 1.2, reserved before). While 1,
       every walk reads all its descriptors from memory (Caching).
   * - 0x01
     - ``STATUS``
     - RO
     -
     - [0] CORE_READY, [1] TRACKER_EMPTY (no write, faulted writes
       included, between translation and the acceptance of its ingress B),
       [2] FAULT_VALID (as ``FAULT_STATUS[0]``)
   * - 0x02
     - ``STRTAB_BASE_LO``
     - RW
     - 0
     - [31:4] stream table base bits 31:4. Bits 3:0 read 0.
   * - 0x03
     - ``STRTAB_BASE_HI``
     - RW
     - 0
     - [15:0] stream table base bits 47:32
   * - 0x04
     - ``STRTAB_SIZE``
     - RW
     - 0
     - [4:0] log2 of the number of streams. A value above 16 reads back as
       written and acts as 16.
   * - 0x05
     - ``CTX_INV``
     - WO
     -
     - [15:0] sid. Removes the context cached at sid[7:0], whichever stream
       it belongs to.
   * - 0x06
     - ``FAULT_STATUS``
     - W1C, RO
     - 0
     - [0] VALID, write 1 to clear it. [3:1] fault code, [15:8]
       ``ing_awid``, [31:16] sid, all read-only. The other fields,
       ``FAULT_ADDR_LO`` and ``FAULT_ADDR_HI`` keep the last recorded fault
       until the next one is recorded.
   * - 0x07
     - ``FAULT_ADDR_LO``
     - RO
     - 0
     - ``ing_awaddr[31:0]`` of the recorded fault
   * - 0x08
     - ``FAULT_ADDR_HI``
     - RO
     - 0
     - ``ing_awaddr[63:32]`` of the recorded fault
   * - 0x09
     - ``FAULT_COUNT``
     - RW
     - 0
     - faults since the last write, saturating at 2^32 - 1. Any write clears
       it.
   * - 0x0A
     - ``ECC_CORRECTED``
     - RW
     - 0
     - beats sent with at least one corrected codeword, saturating. Any write
       clears it.
   * - 0x0B
     - ``ECC_UNCORRECTED``
     - RW
     - 0
     - beats sent with at least one uncorrectable codeword, saturating. Any
       write clears it.
   * - 0x0C
     - ``ECC_INJECT``
     - RW
     - 0
     - [0] SINGLE, [1] DOUBLE, [4:2] WORD (codeword 0 to 7), [14:8] BIT
       (bit 0 to 79 of the codeword). SINGLE and DOUBLE clear when the error
       has been injected.
   * - 0x0D
     - ``ID``
     - RO
     - 0x534D5701
     - block identifier

The fault record (``FAULT_STATUS`` fields, ``FAULT_ADDR_LO`` and
``FAULT_ADDR_HI``) is written by a fault only while VALID is 0. A fault in the
same cycle as a write of 1 to VALID is counted but not recorded, and an event
in the same cycle as a write to its counter is lost. A beat with both a
corrected and an uncorrectable codeword counts in both SEC-DED counters. A
beat is counted when it is decoded, which can be before it leaves on
``egr_w``.

Error injection
---------------

Writing ``ECC_INJECT`` with SINGLE set flips bit BIT of codeword WORD in the
stored copy of exactly one beat, the first beat accepted on ``ing_w`` after
the register was set in the core. Bits 0 to 63 of codeword k are the stored
copy of ``ing_wdata[64k+63:64k]``, bits 64 to 71 of ``ing_wstrb[8k+7:8k]``,
and bits 72 to 79 are its check bits. DOUBLE flips bits BIT and BIT+1 instead,
so BIT must be at most 78 for a double error, and DOUBLE wins when both are
set. A BIT above 79 flips nothing. The error always lands at the WORD and BIT
written with it, also when beats arrive in every cycle. Writing 0x0000_0001
gives the single error in data bit 0 of codeword 0. The bits stay set, and
read back as 1, until a beat arrives. A write of ``ECC_INJECT`` replaces an
error that no beat has taken yet. The beat chosen was accepted no earlier than
the write request reached the node and no later than the first beat accepted
after the write's response.

* A single error is corrected. The beat leaves with its original data, and
  ``ECC_CORRECTED`` increments.
* A double error is detected. The beat leaves with ``egr_wstrb`` all 0, the
  write is answered SLVERR (see Responses), and ``ECC_UNCORRECTED``
  increments.
* If the beat belongs to a write that faults, it is dropped and neither
  counter moves.

Errors of three or more bits
----------------------------

Injection flips at most two bits, but a stored codeword can take more errors,
and what the block then does depends on the syndrome. Each bit of a codeword
has a Hamming position. Payload bit i (0 to 71) sits at the (i + 1)-th number
from 3 up that is not a power of two, so bits 0, 1, 2, 3 and 4 sit at 3, 5,
6, 7 and 9, and bit 71 at 79. Check bit 72 + j sits at 2^j (j from 0 to 6)
and is the XOR of the payload bits whose position has bit j set. Bit 79, at
position 0, makes the XOR of all 80 bits 0. The syndrome of an error is the
XOR of the positions of the bits it flips.

An error of an odd number of bits whose syndrome is 79 or less is taken for a
single error, which SEC-DED cannot avoid:

* If the syndrome is the position of a payload bit, that bit is flipped too.
  For example, errors in data bits 0, 1 and 4 (positions 3, 5 and 9) give
  syndrome 15, the position of data bit 10, so the beat leaves with four
  wrong data bits.
* If the syndrome is 0 or the position of a check bit, no payload bit is
  flipped, and the beat leaves with the payload bits of the error wrong.
  Errors in data bits 0, 1 and 2 (positions 3, 5 and 6) give syndrome 0.

In both cases the beat leaves with its strobes as decoded (wrong only where a
strobe bit was flipped), the write is answered with its ``egr_bresp``, and
``ECC_CORRECTED`` increments.

An odd error whose syndrome is above 79 names no bit. It is uncorrectable and
handled as a double error: the beat leaves with ``egr_wstrb`` all 0, the
write is answered SLVERR, and ``ECC_UNCORRECTED`` increments. Errors in data
bits 40, 50 and 60 (positions 47, 57 and 68) give syndrome 82.

An even error with a syndrome other than 0 is handled as a double error too.
An even error with syndrome 0 is not seen. The beat leaves with the bits of
the error wrong, and neither counter moves.

Resets
======

Each reset is synchronous and must be held low for at least four cycles of
its own clock, with that clock running.

Core reset alone
----------------

While ``rst_core_n`` is low, and until initialization ends, the core ports
accept nothing. Every write, read, message and pending sync of the core is
dropped without a response, and the partners of the four links reset with
the core. The ring keeps running. Flits for other nodes pass, and requests
for this node are answered UNAVAILABLE. An access in progress when the core
reset starts is answered OK or UNAVAILABLE (the order is free), and in both
cases every core register ends at its reset value.

Initialization clears the TLB and the counters and takes about 260 cycles.
Every core port accepts transfers within 300 cycles of ``rst_core_n``
rising. The core comes up with ``CTRL.ENABLE`` = 0, so every write faults as
stream disabled until software sets it, and with ``CTRL.WALK_CACHE_OFF`` = 0
and the walk cache empty.

Ring reset alone
----------------

While ``rst_ring_n`` is low the node passes and answers nothing, and flits
arriving in that time are lost. The core keeps translating, and no core port
is affected. An access in progress when the ring reset starts gets no
response. Whether a write that the node had already taken takes effect is
free, and a ``CTX_INV`` that the core had accepted completes. Either way the
first access after the ring reset is answered with its own data and status,
never with an older access's. Whether or not such a write took effect is
settled before the first access after the ring reset is answered. The core
registers, ``CTRL.WALK_CACHE_OFF`` among them, keep their values through a
ring reset alone.

Scan shift
----------

In scan shift (``test_mode`` and ``scan_en`` at 1, both clocks at 100 MHz)
the chains run through every flop of the block. Shift may start in any
cycle, also in the middle of traffic, and the block then loses its state.
Every write, read, message, pending sync and ring access in flight is dropped
without a response. The outputs other than ``scan_out`` follow the chains,
so they mean nothing until the block has been reset, and the partners of
every link must ignore them. No macro is enabled in a cycle in which
``test_mode`` is 1, whatever the other inputs do, so shift never reads or
writes an array.

To leave shift, ``test_mode`` and ``scan_en`` return to 0 and both resets are
applied. Each reset goes low no later than the cycle in which ``test_mode``
and ``scan_en`` fall, and stays low for at least four cycles of its own clock
after that cycle. A flop takes its reset only while ``scan_en`` is 0, so
reset cycles in shift do not count. The two resets may end in either order.
``test_mode`` must stay at 0 from then on, because initialization clears the
TLB and the counter arrays through the macros' enables.

The block then behaves as after power-on. The core is ready within 300
cycles of ``rst_core_n`` rising, every register holds its reset value, the
context cache, TLB and walk cache are empty, and the ports behave as the
table below gives from the first cycle after each reset. For example, a
write presented in the first cycle after the core reset is accepted once the
core is ready and faults as stream disabled, and a ring request in the first
cycle after the ring reset is answered UNAVAILABLE while the core
initializes.

First cycle after each reset
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Output
     - During reset
     - First cycle after
     - Once ready
   * - ``ing_awready``, ``ing_wready``
     - 0
     - 0
     - 1 when there is room
   * - ``ing_bvalid``
     - 0
     - 0
     - responses
   * - ``egr_awvalid``, ``egr_wvalid``
     - 0
     - 0
     - traffic
   * - ``egr_bready``
     - 0
     - 0
     - 1
   * - ``rdm_arvalid``, ``rdm_rready``
     - 0
     - 0
     - reads
   * - ``inv_ready``
     - 0
     - 0
     - 1 when there is room
   * - ``inv_ack_valid``
     - 0
     - 0
     - acknowledges
   * - ``ring_out_valid`` (ring reset)
     - 0
     - 0
     - passed flits and responses

"First cycle after" is the first cycle with the reset high. A core port is
ready once initialization ends (within 300 cycles). An address, beat or
message presented in the first cycle after the core reset waits and is
accepted when the port becomes ready. A flit presented on ``ring_in`` in the
first cycle after a ring reset is handled. It is passed, or, if it is a
request for this node, consumed and answered once the core half of the
crossing is idle.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two writes with one ID
     - They leave on ``egr_aw`` and ``egr_w`` in arrival order with the same
       AWID, so the interconnect keeps their order. Their ingress B
       responses come in arrival order.
   * - Writes with different IDs
     - They leave on ``egr_aw`` and ``egr_w`` in arrival order. Their egress
       B responses may return in any order (AXI), and their ingress B
       responses still come in arrival order.
   * - Two writes to one address
     - Both are sent, in arrival order. With one ID the later write's data
       ends in memory. With different IDs the order at the memory is the
       interconnect's (free).
   * - A faulting write between others
     - Its SLVERR takes its place in arrival order, after its last beat.
       The writes around it are unaffected.
   * - Sync behind writes of its own VM
     - It waits for every write of its VM issued before it reached
       translation, and no others (Sync).
   * - Sync behind writes of other VMs only
     - It does not wait for them. It is acknowledged without waiting, or
       when its own VM's older writes have their egress B.
   * - Several syncs of one VMID
     - Each is acknowledged once, with its tag. Syncs due in the same cycle
       are acknowledged in consecutive cycles in any order. More than four
       waiting hold ``inv_ready`` low.
   * - Syncs of different VMIDs due in the same cycle
     - Each is acknowledged once, with its tag, in consecutive cycles in any
       order (Sync).
   * - Sync and continuous writes
     - The sync is not starved, because a waiting message takes the next
       translation slot ahead of queued writes.
   * - Continuous messages and writes
     - Writes are not starved, because after each message or ``CTX_INV`` a
       waiting write is translated before the next message enters.
   * - Invalidation behind a walk or a context fill
     - The walk or fill finishes first and its entry is cached. The
       invalidation then removes it if it matches, so a later write walks
       again.
   * - ``CTX_INV`` behind a context fill of the same stream
     - The fill finishes, then the invalidation removes the context, and
       only then is the ring write answered. A write accepted after the
       response reads the context again.
   * - Invalidation and a write to the same page
     - A write whose ``egr_aw`` transfer came before the invalidation was
       accepted used the old tables. A write accepted on ``ing_aw`` after a
       later sync's acknowledge uses the new ones. For writes in between the
       order is free.
   * - Address invalidation of one page of a block
     - Every cached page of that block of that VMID is removed, in whatever
       sets they sit, including entries of a VMID that has since changed
       slot.
   * - A slot given to a new VMID
     - The walk cache is cleared by the context fill that changes the slot,
       so the new VMID cannot use the old one's table entries. Software must
       sync the old VMID first.
   * - ``ing_bready`` held low
     - The tracker fills and then ``ing_aw`` stops, but invalidations and
       syncs still complete, and sync acknowledges keep their bound.
   * - Back-pressure on ``egr_aw`` or ``egr_w`` alone
     - No deadlock. Beats can lead their address, and addresses never wait
       for beats. Each accepted beat is sent once, in order.
   * - A fill or walk that never gets its read data
     - Every later write, message and ``CTX_INV`` waits behind it.
   * - ``CTRL.ENABLE`` or ``STRTAB_SIZE`` written during traffic
     - Writes accepted on ``ing_aw`` after the ring write's response see the
       new value. For writes accepted earlier the order is free.
   * - ``CTRL.WALK_CACHE_OFF`` written during traffic or during a walk
     - Walks of writes accepted on ``ing_aw`` after the ring write's response
       see the new value. For a write accepted earlier, whose walk may be in
       progress at the register write, either value is allowed. Within the
       caching rules (Turning the walk cache off) it gets the same
       translation, fault and response either way, and only its number of
       descriptor reads is free, between the count with the bit at 1 and the
       count with it at 0.
   * - Invalidation or sync with ``CTRL.WALK_CACHE_OFF`` at 1
     - As with the bit at 0. An invalidation still removes walk-cache
       entries, including those filled while the bit was 1, and a sync is
       acknowledged under the same rules and bound.
   * - ECC injection during traffic
     - Exactly one beat takes the error, chosen as in Error injection. Which
       one within that window is free.
   * - Register access during a core reset
     - Answered UNAVAILABLE, with no effect.
   * - Core reset during a register access
     - Answered OK or UNAVAILABLE (free). The registers are at reset values
       afterwards in both cases.
   * - Ring reset in the middle of an access
     - No response. The write may or may not take effect (free). The first
       access after the reset gets its own answer.
   * - Request for the node while one is handled
     - Answered BUSY, with no effect.
   * - Scan shift in the middle of traffic
     - Everything in flight is lost without a response. Both resets must
       follow before the block is used again (Scan shift).

Latencies and bounds
====================

The figures below are the ones a testbench needs to time its checks and
waits. Each is in cycles of the clock named, so it holds at any core period
(1.25 ns, or 1.0 ns for the 1 GHz grade) against the 5 ns ring clock. The
two clocks are asynchronous, so the ring edges may fall at any phase of the
core clock. At a ratio of exactly four or five the phase would never move, and
a testbench should therefore start the ring at varied phases and let its edges
drift against the core by a few picoseconds a cycle. Where an
earlier section already states a figure, the table names that section and
does not repeat its rule. The derivations count register stages from the port
to the port through the pipeline of *smmu_write: stage-2 write translation
block*.

The last column tells whether the latency under the figure grows when one more
register stage is placed in translation (for example a stage in front of T0)
or in egress (for example a register slice in front of the AW and W output
registers, or a stage on the B input). A figure marked "path only" keeps its
value because the path stays within it with the extra stage.

.. list-table::
   :header-rows: 1
   :widths: 22 9 44 25

   * - Figure
     - Cycles
     - Given by, or derived from
     - One more stage
   * - Sync acknowledge after the last egress B
     - 6 (core)
     - Sync. The plan's path takes 4: B input flops, tracker match, CNT1
       read, update and compare, ``inv_ack_valid``.
     - egress on the B input: path only (5). Translation and AW or W: no
   * - Lead of a sync before that B
     - 8 (core)
     - Sync. A sync reaches the sync table 7 cycles after its acceptance,
       one cycle before an idle sync is acknowledged.
     - translation: path only (8)
   * - Sync with nothing to wait for
     - 16 (core)
     - Sync. The path takes 8: the pin register and the message queue, T0
       to T3, the slot and outstanding test, and the acknowledge register.
     - translation: path only (9)
   * - Spread of syncs due together
     - 3 (core)
     - Sync. Four sync-table entries send one acknowledge a cycle, so four
       syncs due together take four consecutive cycles.
     - no
   * - Reset held low
     - 4 (own clock)
     - Resets
     - no
   * - No core port active after ``rst_core_n`` rises
     - 256 (core)
     - Initialization clears the 256 TLB sets one a cycle from the first
       cycle with the reset high, and the ports become ready only after the
       last set.
     - no
   * - Every core port ready after ``rst_core_n`` rises
     - 300 (core)
     - Core reset alone. The 256 sets, the ready flag and the registered
       readies take 258.
     - no
   * - Quiet time before a measured sync
     - 300 (core)
     - A sweep holds the pipeline for at least 258 cycles (a decision
       cycle, 256 set reads and an end cycle) and one more for each set that
       it rewrites, and the invalidation takes 6 cycles to reach T3. A sync
       accepted 300 cycles after the last invalidation is therefore behind no
       sweep that rewrites 36 sets or fewer.
     - no
   * - Address invalidation of a VMID without block entries, with a sync
     - 100 (core)
     - The invalidation rewrites one set. From the message to the
       acknowledge the path takes about 18: the invalidation reaches T3, the
       TLB decides, reads and rewrites the set, and the sync behind it enters
       T0 and is acknowledged. The figure stays under the 258 of the shortest
       sweep, so the two cannot be mistaken.
     - translation: path only (19)
   * - Writes that reach ``egr_aw`` while 120 messages are taken
     - 100 (writes)
     - Continuous messages and writes. At least one write is translated for
       each message that enters T0. At most 3 messages wait between the pin
       and T0, and at most 13 translated writes wait between T0 and the
       ``egr_aw`` transfer (T0 to T3, the 8-entry AW queue and the output
       register), so at least 120 - 3 - 1 - 13 = 103 writes leave.
     - yes, one write fewer for each stage (102)
   * - Register access on the ring
     - 10 (ring)
     - Node behaviour. The node takes the request (1), the request crosses
       into ``clk_core`` through two flops (1 ring cycle at a ratio of four
       or more), the register answers, the acknowledge crosses back through
       two flops (3) and the response goes out in the first free cycle (1).
       That is 6 to 7 ring cycles without flits to pass. A core reset that
       starts within this time of a request may still find it taken (40 core
       cycles at 1.25 ns, 50 at 1.0 ns).
     - no
   * - CNT1 read after an egress B
     - 2 (core)
     - The plan's acknowledge path, in which CNT1 is read two cycles after
       the B transfer. No other event reads CNT1.
     - egress on the B input: yes (3). AW or W: no

Waits and watchdogs of the testbench
------------------------------------

A testbench also waits for a case to settle before it checks that nothing
happened too early. These waits are chosen from the figures above with room
for one more stage:

* A sync is left in the sync table for 20 cycles before its B is released,
  against the 8 of its lead and the 7 it takes to reach the table.
* An acknowledge that must not come after a B is watched for 20 cycles,
  against 6 for the acknowledge and 3 for contention. With one more sync
  waiting in each table entry the watch is 6 + 4 = 10 cycles.
* An acknowledge that younger writes must not cause is watched for 40
  cycles from their acceptance, against about 20 for such a write to pass
  the ingress queue, translation, the egress and its B, and reach the
  counters.
* The idle check of the TLB and walk cache opens 1,000 cycles after the
  traffic has drained, against at most 516 for a sweep that rewrites every
  set, and then watches 200 cycles.
* The throughput of TLB hits is measured over 4,096 cycles after the first
  512 beats have left.

Every other limit in the testbench is a simulation watchdog. It bounds no
behaviour, only stops a run that has stalled, and sits at least ten times
above the longest legitimate wait of its case at either core period: the
drain and wait limits of each case (1,000 to 60,000 cycles), a sync never
acknowledged (5,000 cycles, 20,000 under random traffic), the core still
unavailable (2,000 cycles), a ring access never answered (3,000 ring
cycles) and the run as a whole (three or more times its length at 1.0 ns).
