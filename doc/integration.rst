==============================
smmu_write integration notes
==============================

``smmu_write`` is a hardened block of about 50,000 cells and ten SRAM macros,
with a die of 145.728 x 291.60 um, one for each x8 PCIe Gen5 root port. It
sits between the root port's controller (west) and the interconnect (east),
with its register ring, clocks, resets and scan on the south edge. These notes
say what the top level has to provide and what it gets. The ports and their
behaviour are specified in *smmu_write interface*, and the floorplan and
budgets are derived in *smmu_write: stage-2 write translation block*, sections
Floorplan and Timing budgets.

Speed grades
============

The block comes in two speed grades with the same RTL, function, cycles,
outline, pins, macros and M9 supply pins, so a top can take either copy in
the same place. Each grade has its own layout and hand-off package, built by
``make handoff`` (800 MHz, in ``build/handoff/``) and ``make GRADE=1ghz
handoff`` (1 GHz, in ``build/1ghz/handoff/``). Use the constraints, timing
models, netlist, parasitics and GDS of one package together, and never mix
files of the two.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - 800 MHz
     - 1 GHz
   * - ``clk_core`` period in ``func``
     - 1.25 ns
     - 1.0 ns
   * - Outside budgets: ``egr_*``, ``rdm_*`` and ``inv_*``, ``ing_*``,
       ``rst_core_n`` and test
     - 812, 560, 500, 625 ps
     - 650, 448, 400, 500 ps
   * - Port registers from the mean at SS, limit
     - 45.5 ps, 62.5 ps
     - 31.5 ps, 50 ps
   * - Power on the bench workload, 4 mW (800 MHz) or 5 mW (1 GHz) a macro
     - 68.59 mW
     - 86.07 mW
   * - Static drop at the sign-off feed points, VDD and VSS
     - 1.02%, 0.78%
     - 1.27%, 0.98%
   * - Constraints (``sdc/``) and timing models (``liberty/``)
     - period 1.25 ns
     - period 1.0 ns

Figures are sign-off's on the layouts of release 1.5 (run 42). Every delay in
a package's ``sdc/`` files is resolved at its grade's period,
and its Liberty files are written from its layout under those constraints.
The ring (5 ns) and scan shift (10 ns) are the same in both. The block's
share of the chip's 3% drop is 2% in both grades, which leaves the top 1% a
rail, and the grade's drop is measured at the same eighteen bump alignments
as the 800 MHz part's (``make GRADE=1ghz ir-sweep``).

The simulation models in ``sim_models/`` hold each SRAM's read data until its
next read, as the kit's views do. The bench's late-read checks rely on that:
a macro whose outputs change after a read, other than by the next read,
must be checked again against the bench before it replaces a model.

Release 1.2
===========

Release 1.2 adds one control bit, ``CTRL.WALK_CACHE_OFF`` (*smmu_write
interface*, sections Registers and Caching), as a change in metal only on
the layout of release 1.1. For the top level:

* The abstract is the same file as release 1.1's (``make handoff`` compares
  them), so pins, outline, blockages and the M9 supply pins are unchanged,
  and so are the floorplan and the power grid at the top.
* The netlist, GDS and parasitics are new and replace release 1.1's. No cell
  was added, removed, resized or moved, and the clock trees are unchanged.
* The timing models and constraints are rebuilt from the new layout. Of the
  port paths, the change touches only ``rst_core_n``'s, which gain the new
  register as one more endpoint. The clock arrivals at the port registers
  are as in release 1.1 (run 26 gives the figures).
* The RTL in the package is release 1.1's with the change's patch applied.
  Top-level simulation needs no new model.
* Software writes the reserved bits of ``CTRL`` as 0. ``ID`` is unchanged,
  so software finds the new bit by writing it and reading it back.

Hand-off package
================

``make handoff`` gathers the package from a clean checkout into
``build/handoff/``, afresh each time, and lists every file with its SHA-256
checksum in ``MANIFEST.sha256`` (``sha256sum -c MANIFEST.sha256`` in the
folder checks a copy). ``make handoff-check`` then reads it back as the top
level will. The package holds:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Folder
     - Contents
   * - ``rtl/``
     - the RTL of the release (for release 1.2, release 1.1's RTL with the
       change's patch applied), and ``files.f``, which lists it in compile
       order with paths from the package's top folder
   * - ``sim_models/``
     - simulation models of the five SRAM macros and of the clock-gate cell,
       for simulating the RTL, with the package in which the SRAM models
       count their accesses. ``files.f`` lists them in compile order, ahead
       of ``rtl/files.f``. They are not for synthesis.
   * - ``sdc/``
     - the constraints of each mode at each corner, ``func_slow.sdc`` to
       ``shift_fast.sdc``, with the port budgets as plain numbers
   * - ``library/``
     - ``restrict_lib.py``, which builds the restricted library from the kit,
       and ``removed.txt``, the cells it removes with the reason for each
   * - ``netlist/``
     - ``smmu_write.v``, the routed netlist with the scan chains stitched,
       without taps and fillers
   * - ``lef/``
     - ``smmu_write.lef``, the abstract: signal pins on the west, east and
       south edges, the M9 supply pins, and blockages on M1 to M8 over the
       whole outline. M9 has no blockage, because the block's only M9 metal
       is its supply pins.
   * - ``gds/``
     - ``smmu_write.gds``, the routed block merged with the cells' layouts.
       The SRAMs stay empty cells, since the kit has no layout of them.
   * - ``liberty/``
     - timing models of the functional mode at SS (``smmu_write_slow.lib``,
       0.63 V, 100 C), TT (``_typical``, 0.70 V, 25 C) and FF (``_fast``,
       0.77 V, 0 C)
   * - ``spef/``
     - ``smmu_write.spef``, the parasitics of the routed block
   * - ``scan/``
     - ``scan_chains.txt``, the ports, clock, length and order of each chain
   * - ``doc/``
     - these notes, *smmu_write interface* and *smmu_write: stage-2 write
       translation block*

The kit's cells come from the restricted library, which the top builds with
``python3 library/restrict_lib.py --platform $FLOW_HOME/platforms/asap7 --out
DIR``. It writes a Liberty file for each Vt and corner
(``asap7_restricted_RVT_SS.lib`` and so on) and a LEF for each Vt. The SRAMs'
views are the kit's own (``fakeram*.lib`` and ``.lef``).

Reading the constraints
-----------------------

Each file in ``sdc/`` holds one mode at one corner. It needs the kit's cells
and the SRAMs' Liberty loaded, because the input drivers and the SRAMs'
derates name them, and nothing else. The committed constraints count every
port budget from the clock arrival at a register of the block, which the
sign-off flow finds while it reads them. The package's files count from the
clock port instead: each delay takes in the clock arrival at the register
nearest the mean, with the 5% derate, late for an input's ``-max`` and an
output's ``-min`` and early otherwise. At SS, for example, an egress input
has its 812 ps outside plus 329.1 ps, so ``set_input_delay -clock clk_core
-max 1141.1``. The head of each file gives the arrivals that it used.

The block is read with its parasitics after the constraints::

    read_liberty DIR/asap7_restricted_RVT_SS.lib   ;# and LVT, SLVT, the SRAMs
    read_verilog netlist/smmu_write.v
    link_design smmu_write
    read_sdc sdc/func_slow.sdc
    read_spef spef/smmu_write.spef

On the routed block the package's files give exactly the input slacks of
the committed constraints. Outputs come out 12.7 to 31.8 ps worse at SS
(run 21),
because sign-off credits the part of the clock tree that a launching
register shares with the reference register, and a register outside the
block shares none of it.

Timing models
-------------

The models are written from the routed block after its parasitics are read,
under the functional constraints that sign-off reads, without the input
drivers, one corner a session. Their setup and hold arcs include the
block's derates, but their clock-to-output arcs do not, so the top derates
the block's instance by 5%, early and late, like any cell. Without that
derate the outputs read 9 to 34 ps better than flat timing (run 18, on
release 1.0's layout).

Every port of the models was compared with flat timing of the released
layout, in the same constraints (``make handoff-check``, run 21). The
differences, model minus flat slack in ps, are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Paths
     - SS
     - FF
   * - input to register, setup
     - -6.3 to +1.5
     - -4.4 to +1.6
   * - input to register, hold
     - -1.9 to +5.5
     - -2.0 to +3.3
   * - register to output, setup
     - -2.7 to -0.5
     - -2.4 to -0.4
   * - register to output, hold
     - -0.1 to +1.6
     - -0.1 to +1.6

Every port on ``clk_core`` is within 0.9 ps of flat. The wide ones are on
``clk_ring``: 99 ring ports (``ring_in_data``, ``ring_out_data``,
``ring_node_id``, the valids and ``rst_ring_n``) and the ring's scan pair,
``scan_in[16]`` and ``scan_out[16]``. The model lumps a port's wire onto
the pin, which run 18 traced on release 1.0's ring inputs, and the ring
inputs' hold reads up to 5.5 ps better on the model than flat at SS (3.3 ps
at FF), so the top keeps that much margin on the block's input hold or times
the block flat.

The worst path of every port starts or ends at a flop and passes no SRAM,
so no arc of the models rests on the SRAMs' typical-only views. Paths to and
from the SRAMs stay inside the block, and their figures are estimates. The
models are of the functional mode only: scan shift is timed flat, with the
netlist, the parasitics and ``shift_*.sdc``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - Notes
   * - ``clk_core``
     - 1.25 ns at 800 MHz and 1.0 ns at 1 GHz (``func``), 10 ns (``shift``)
     - pin at the middle of the south edge. The tree is built inside the
       block.
   * - ``clk_ring``
     - 5 ns (``func``), 10 ns (``shift``)
     - asynchronous to ``clk_core``, pin beside the ring pins

The port budgets count from the mean arrival of the clock at the block's
registers, so the top aligns its partners' clocks with that arrival. No
clock is divided inside the block, and every port is timed against
``clk_core`` except the ring ports and ``rst_ring_n``, which are timed against
``clk_ring``. The insertion delay from each clock pin to the registers, with
the pin driven by a BUFx4, is given below in ps, from the project's clock
report on the layouts of release 1.5 (run 42):

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 26 26

   * - Clock
     - Grade
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 800 MHz
     - 319.4 mean, 273.9 to 340.0, skew 66.2
     - 240.8 mean, 208.3 to 259.1, skew 50.8
     - 197.1 mean, 171.8 to 215.2, skew 43.3
   * - ``clk_core``
     - 1 GHz
     - 357.2 mean, 325.7 to 374.3, skew 48.6
     - 268.5 mean, 248.3 to 283.8, skew 35.6
     - 218.9 mean, 204.7 to 232.8, skew 28.1
   * - ``clk_ring``
     - 800 MHz
     - 144.8 mean, 141.9 to 146.6, skew 4.7
     - 111.2 mean, 109.7 to 112.3, skew 2.6
     - 92.5 mean, 91.0 to 93.4, skew 2.3
   * - ``clk_ring``
     - 1 GHz
     - 151.4 mean, 149.9 to 154.2, skew 4.3
     - 114.3 mean, 112.4 to 117.0, skew 4.6
     - 93.7 mean, 91.6 to 96.3, skew 4.7

The registers on ``clk_core`` port paths sit within 45.5, 32.4 and 25.3 ps of
the mean at SS, TT and FF at 800 MHz, and within 31.4, 20.2 and 14.3 ps at
1 GHz, against 5% of the period (62.5 and 50 ps). Sign-off's clocks check,
on its own extraction, gives the SS figures of the grade table. The ring's
port registers sit within 2.9 ps of its mean. Each SRAM is clocked through
its own clock gate, and the tree gives its clock pin a lead over the mean for
the 55 ps of hold that its inputs are checked against. The lead is 59 to 80
ps at SS, 49 to 62 ps at TT and 42 to 53 ps at FF at 800 MHz, and 59 to 77,
48 to 58 and 42 to 49 ps at 1 GHz.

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
     - M4
     - 701
     - 0.40 um
     - ``ing_b``, ``ing_w`` along the buffer column, ``ing_aw``
   * - east
     - M4
     - 924
     - 0.30 um
     - ``egr_b``, ``egr_aw``, ``egr_w``, ``inv``, ``rdm``
   * - south
     - M5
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

Every pin lies half a track pitch off the 0.048 um grid, counted from the
die's lower-left corner: the M4 pins at y = 0.024 + 0.048 n um and the M5
pins at x = 0.024 + 0.048 n um. The die is 3,036 pitches wide and 6,075 tall.
The top places each copy, in any of R0, MX, MY and R180, with the lower-left
corner of its placed outline at X = 0.036 um and Y = 0.036 um modulo
0.048 um. Every pin then lies on the platform's own tracks (M4 at
y = 0.012 + 0.048 n um, M5 at x = 0.012 + 0.048 n um) in every orientation,
and the top needs no second track pattern. For the supply grid the copies
also share one phase of the 6.336 um strap period in x (see Power). The
derivation is in *smmu_write: stage-2 write translation block*, section
Tracks and orientations.

``make handoff-check`` places eight copies of the LEF view in a small top
with the platform's tracks alone: four columns, each a pair that abuts at
the north edges (which have no pins), with the orientations R0 and MX, MY
and R180, R0 and R180, and MY and MX, so that each orientation appears twice.
It counts each copy's pins on the tracks, finds a way into every pin, routes
three pins of each edge of each copy to the top's edge, and checks that the
M9 pins of all copies lie on one grid of the top with no two nets on one
strap (run 21). West and east edges carry pins, so side by side the copies
stand in columns with a channel between them.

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
wide, which run the full height of the die. They are centred at
x = 3.168 j um for j = 1 to 45, VSS where j is odd and VDD where it is even,
which gives 23 VSS and 22 VDD pins, each net one every 6.336 um. The die is
46 strap pitches wide, so a copy mirrored left to right puts a strap of the
same net where each strap was, and a copy abutting on the east continues the
pattern with one empty place at the seam. A top-level M9 grid of pitch
3.168 um with the nets alternating lies over the pins of every copy in every
orientation if all copies sit at X = X0 modulo 6.336 um for one X0
(0.036 um modulo 0.048 um for the tracks); the top leaves the seam places
empty. Under the pins, M8 holds a 0.23 um strap over every standard-cell rail,
of the rail's own net, from the west edge to the east edge, so the top routes
no supply over the block on M8. The LEF view gives the exact shapes.

The block's static drop is held to 3% a rail, with 4 mW in each macro, and
the block takes 2% of the chip's 3% as its own share. Sign-off feeds the M9
pins from the top's bumps, taken as 16 um pads in a checkerboard of VDD and
VSS, in rows 50 um apart with each rail's bumps 51.84 um apart across, and a
bump feeds the pins of its rail under the pad. Because the block's place
under the bumps is not known, each rail is judged at the worst of eighteen
alignments of that pattern, which gave 1.68% (11.8 mV) on VDD and 1.34%
(9.36 mV) on VSS in run 21, both at the register files of the sync unit. On
release 1.0's straps, fed along every M9 pin's whole length as the top's own
straps do, the drop was 0.86% on VDD and 0.68% on VSS (run 11). A top whose
bumps differ from this pattern should measure the block's drop again at its
own bump places. The drops of the levels add, so the top must hold its own
drop, from its supply to the block's M9 pins, to 1% a rail (7 mV at 0.7 V).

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
     - both clocks 10 ns, ``test_mode`` held at 1, every port at 5 ns
       outside, ``scan_en`` among them. ``scan_en`` is timed as data, so its
       tree to every scan flop and clock gate must settle within the period.
       The clock gates pass the clock through their test enable, and the
       macros are disabled.

Scan
====

There are 17 chains of SDFH flops, stitched by location. Chains 0 to 15 are
on ``clk_core`` and chain 16 on ``clk_ring``, and no chain mixes the clocks.
``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends it. ``scan_en`` reaches
every flop through its own buffer tree. The chains also hold the spare
flops, which load 0 in capture and shift like any other flop. In release
1.1's netlist (run 22) the core chains hold 1,072 to 1,077 flops each, 62
spare flops among them, and the ring chain 138, with the two spare flops of
the ring node's groups, which run on ``clk_ring``. Every flop passes on the
complement of what it holds, so a chain of odd length inverts.
``scan/scan_chains.txt`` is traced from the routed netlist and gives each
chain's ports, clock and length, then its flops in shift order with the
polarity of each.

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
