==============================
smmu_write integration notes
==============================

``smmu_write`` is a hardened block of about 50,000 cells and ten SRAM macros,
with a die of about 142.6 x 285.1 um, one for each x8 PCIe Gen5 root port. It
sits between the root port's controller (west) and the interconnect (east),
with its register ring, clocks, resets and scan on the south edge. These notes
say what the top level has to provide and what it gets. The ports and their
behaviour are specified in *smmu_write interface*, and the floorplan and
budgets are derived in *smmu_write: stage-2 write translation block*, sections
Floorplan and Timing budgets.

Hand-off views
==============

``make handoff`` builds every view from a clean checkout into
``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - the routed block with the macros merged
   * - LEF
     - abstract with the signal pins, obstructions on M1 to M8 over the
       whole outline, and the M9 supply pins
   * - Liberty
     - timing views at SS, TT and FF, with the ports' arcs against the
       clocks as the block's registers see them
   * - netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics of the routed block, for flat timing at the top
   * - SDC
     - the block's constraints for ``func`` and ``shift``

Figures that rest on the macros' typical-only views (SRAM timing and power)
are estimates, and so are the timing views' arcs through the macros.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - Notes
   * - ``clk_core``
     - 1.25 ns (``func``), 10 ns (``shift``)
     - pin at the middle of the south edge. The tree is built inside the
       block.
   * - ``clk_ring``
     - 5 ns (``func``), 10 ns (``shift``)
     - asynchronous to ``clk_core``, pin beside the ring pins

The port budgets count from the mean arrival of the clock at the block's
registers, so the top aligns its partners' clocks with that arrival. The
Liberty views give the block's insertion delay. No clock is divided inside
the block, and every port is timed against ``clk_core`` except the ring ports
and ``rst_ring_n``, which are timed against ``clk_ring``.

Resets and their links
======================

Both resets are synchronous and active low, and the top must deliver each one
synchronized to its clock (assertion and release), held for at least four
cycles.

``rst_core_n`` is the ARESETn of all four core-clock links. The top must
reset the root-port controller's master side of the ingress link, and the
interconnect's side of the egress, read and message links, with the same
signal and in the same cycles. A core reset drops every write, read and sync
in flight, and neither side may carry an old transfer or response across it.
``rst_ring_n`` resets only this ring node, and the ring's other nodes and its
master are reset by the top as it chooses.

After ``rst_core_n`` rises, the core initializes for about 260 cycles and
its ports accept nothing until then, within 300 cycles.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 18 46

   * - Edge
     - Layers
     - Pins
     - Average pitch
     - Interfaces, from south to north (west to east on the south edge)
   * - west
     - M4, M6
     - 701
     - 0.40 um
     - ``ing_b``, ``ing_w`` along the buffer column, ``ing_aw``
   * - east
     - M4, M6
     - 924
     - 0.30 um
     - ``egr_b``, ``egr_aw``, ``egr_w``, ``inv``, ``rdm``
   * - south
     - M5, M7
     - 142
     - 0.288 um or more
     - ring, ring clock and reset, core clock, reset and test controls at
       the middle, scan pairs spread over the width
   * - north
     -
     - 0
     -
     -

The pins sit on the die edge, 1.08 um outside the core on the west and east
and 2.16 um on the south. The LEF view gives their exact places.

Every output that crosses to a partner comes from a flop near its pin. The
root-port controller sits west and the interconnect's home node lies across
the die to the east, which is why the egress budget leaves 812 ps (65% of the
cycle) outside the block.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Outside delay
     - Inside
   * - ``egr_*``
     - clk_core
     - 812 ps
     - 398 ps
   * - ``rdm_*``, ``inv_*``
     - clk_core
     - 560 ps
     - 650 ps
   * - ``ing_*``
     - clk_core
     - 500 ps
     - 710 ps
   * - ``ring_*``, ``rst_ring_n``, scan pins of chain 16
     - clk_ring
     - 2.5 ns
     - 2.46 ns
   * - ``rst_core_n``, ``test_mode``, ``scan_en``, scan pins of chains 0
       to 15
     - clk_core
     - 625 ps
     - 585 ps

The inside figures are the period minus the outside delay minus the 40 ps
setup uncertainty. The top must meet the outside delays, each port being
driven as by a BUFx4 and loaded with 4 fF as the block was signed off.

Power
=====

The block has no supply ring. Its VDD and VSS pins are its M9 straps, 1.6 um
wide, which run the full height of the die. Each net has a strap every
6.48 um, and the nets alternate, so every VDD strap lies 3.24 um east of a VSS
strap. The first VSS strap is centred at x = 2.08 um and the first VDD strap
at x = 5.32 um, which gives 23 VSS and 22 VDD pins. Under them, M8 holds a
0.23 um strap over every standard-cell rail, of the rail's own net, from the
west edge to the east edge, so the top routes no supply over the block on M8.
The top's own M9 straps run over the block in line with these pins (same
pitch, offset and width), which connects them along their whole length. These
are the figures of run 08's layout, and the LEF view gives the exact shapes.

The block's static drop is held to 3% a rail, measured from its M9 pins with
4 mW in each macro. The drops of the levels add, so the top must hold its
own drop, from its supply to the block's M9 pins, to what is left of the
chip's budget after our 3%.

Constraints by mode
===================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Constraints
   * - ``func``
     - ``clk_core`` 1.25 ns and ``clk_ring`` 5 ns, asynchronous. Uncertainty
       40 ps for setup and 8 ps for hold. ``test_mode`` and ``scan_en`` held
       at 0. Port delays as above. Every path between the two clocks is
       bounded to 1.25 ns of data path, with no hold check, and each such
       bound has its written reason in the SDC.
   * - ``shift``
     - both clocks 10 ns, ``test_mode`` and ``scan_en`` held at 1, every port
       at 5 ns outside. The clock gates pass the clock, and the macros are
       disabled.

Scan
====

There are 17 chains of SDFH flops, stitched by location. Chains 0 to 15 are
on ``clk_core`` and chain 16 on ``clk_ring``, and no chain mixes the clocks.
Each core chain holds about a sixteenth of the core flops. ``scan_in[k]``
feeds chain k and ``scan_out[k]`` ends it. ``scan_en`` reaches every flop
through its own buffer tree.

What the top must guarantee
===========================

* ``rst_core_n`` is the ARESETn of the ingress, egress, read and message
  links, as above.
* ``test_mode`` and ``scan_en`` are 0 in functional operation.
* ``ring_node_id`` is static, and changes only while ``rst_ring_n`` is low.
  No two nodes of one ring share an ID.
* The interconnect takes every ``inv_ack_valid`` pulse, since the port has
  no ready.
* The interconnect returns no egress B for an ID with no write outstanding,
  and answers every read with one beat and RLAST high.
* The read master's reads are normal write-back cacheable (ARCACHE
  4'b1111). The interconnect must keep them coherent with the processors'
  writes of the stream table and the stage-2 tables, because the AXI4 link
  carries no snoop attributes.
* The root-port controller keeps AXI4's rules on the ingress, so no burst
  crosses 4 KB, and WLAST agrees with AWLEN. Neither is checked.

Software, through the ring and the tables in memory, must:

* give a slot to another VMID only after disabling every context of the old
  VMID (each invalidated with ``CTX_INV``) and then syncing the old VMID,
* give every context of one VMID the same slot,
* invalidate with ``CTX_INV`` every stream whose context changes, including
  after a change of the stream table's base or size, and
* set ``CTRL.ENABLE`` after each core reset, since every write faults until
  then.

Two inputs, ``ing_wlast`` and ``rdm_rlast``, are not used by the block. They
stay ports so that the links keep their AXI names.
