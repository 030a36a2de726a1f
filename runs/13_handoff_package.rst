Hand-off package of run 08's layout
===================================

``make handoff`` gathered the package of run 08's routed layout in
``build/handoff/`` (54 files with their checksums in ``MANIFEST.sha256``), and
``make handoff-check`` read it back. The build folder was a copy of run 08's,
and the layout stages were rebuilt once by mistake with 2 threads instead of
8, since the thread count is part of the global placement's stamp. The
rebuilt ``final.def``, ``final.v`` and ``final.spef`` were byte for byte those of
run 08, and the GDS differed only in its date stamps.

Constraints
-----------

The committed constraints source sign-off's helper, which takes each port
budget from the clock arrival at a register found when the file is read.
The top level has neither the helper nor the register. The package's
constraints (one file a mode and corner) count from the clock port instead,
each delay taking in the arrival at that register with its derate: late for
input ``-max`` and output ``-min``, early otherwise. At SS that register sits at
282.1 ps early and 332.4 ps late against a mean of 307.3 ps.

The mean arrival alone would time every input 25 ps better than the
committed file at SS, in setup and in hold, which is the gap between the
mean and the register's late and early arrivals. The derated arrivals give
the committed input slacks exactly. Outputs come out worse, because sign-off
credits the clock path that the launching register shares with the
reference register:

=============================  ================  ================
Package minus committed (ps)   SS                FF
=============================  ================  ================
input to register, setup       0.0               0.0
input to register, hold        0.0               -0.1 to +0.1
register to output, setup      -18.8 to -11.0    -11.3 to -6.4
register to output, hold       -18.8 to -11.1    -11.2 to -6.4
=============================  ================  ================

The helper chooses its register when the file is read, so the file must come
after the parasitics, as sign-off reads it. ``flow/views.tcl`` read it before
them, so that its register was chosen on arrivals without wires. The models
do not use the port delays and came out identical once the order was
corrected.

With ``/opt/signoff`` hidden by a private mount, OpenSTA read the package's
netlist, each constraint file and the parasitics, with the restricted
library rebuilt by the package's own script (the same 264 cells removed).
No line of the constraints drew a warning:

::

    handoff read: func  slow    read cleanly, worst setup 69.3 ps, hold 21.1 ps
    handoff read: func  typical read cleanly, worst setup 168.6 ps, hold 16.3 ps
    handoff read: func  fast    read cleanly, worst setup 217.9 ps, hold 9.8 ps
    handoff read: shift slow    read cleanly, worst setup 4187.8 ps, hold 21.1 ps
    handoff read: shift typical read cleanly, worst setup 4436.4 ps, hold 18.5 ps
    handoff read: shift fast    read cleanly, worst setup 4570.4 ps, hold 10.6 ps

These slacks come from OpenSTA on the flow's extraction, not from sign-off's,
whose figures for run 08 are +75.6 ps and +4.6 ps.

Timing models
-------------

Every port was timed in the routed block and in its model at SS and FF,
under the package's functional constraints. The model's instance was derated
like any cell:

=============================  ================  ================
Model minus flat slack (ps)    SS                FF
=============================  ================  ================
input to register, setup       -4.2 to +0.2      -4.0 to +0.1
input to register, hold        -0.3 to +2.9      -0.2 to +3.0
register to output, setup      -0.6 to -0.2      -0.4 to -0.1
register to output, hold       -0.3 to +0.2      -0.2 to +0.1
=============================  ================  ================

The widest are ``ing_bready`` (setup -4.2 ps at SS, hold +3.0 ps at FF, where
flat timing gives 11.4 ps) and the ring data inputs (about -3 and +2.5 ps).
A sample from ``build/handoff_check/models.rpt``, the worst port of a few
interfaces:

::

    input to register, setup     egr_wready                   73.7       73.9     +0.1
    input to register, hold      ing_awaddr[31]                9.8        9.6     -0.2   (FF)
    register to output, setup    egr_awvalid                 142.3      141.8     -0.5
    register to output, hold     egr_wdata[499]               16.2       16.2     -0.0   (FF)

With the model's instance left underated, its outputs read 12 to 34 ps
better than flat, while its inputs did not move. The setup and hold arcs
carry the block's derates, but the clock-to-output arcs do not, which the
integration notes now state. The check fails a model more than 10 ps from
flat on any port, and that trial failed on 1,582 port checks.

No port's worst path passes an SRAM, so no arc of the models rests on the
SRAMs' typical-only views. The router warns that the models leave out the
exceptions that end on a clock (the crossing bounds), which can only make
them tighter.

Abstract
--------

The router's abstract blocked M9 over the whole outline, over the supply
pins too. The package's LEF leaves that blockage out: every one of the
44,437 M9 shapes of the routed block (straps and via pads) lies inside a pin
of its net, and every pin lies on a strap. Pins by edge: west 351 on M4 and
350 on M6, east 462 and 462, south 71 on M5 and 71 on M7, north none.

Two copies were placed in a 168.84 x 606.24 um top, abutting at their north
edges with the upper one mirrored, all pins were given nets, and three pins
of each edge and layer of each copy were routed to ports on the die edges:

=============================================  ==========================================
Trial                                          Result
=============================================  ==========================================
platform tracks only                           no way into the mirrored copy's routed M4
                                               pins (6)
upper copy 24 nm higher                        no way into its routed M6 pins (6)
second M4 pattern at y offset 0.036 um         all 3,534 pins reached, 36 nets routed,
                                               0 violations, 0 wiring faults
=============================================  ==========================================

The block is a whole number of M4 pitches tall, so in a mirrored copy all
813 M4 pins fall 24 nm off the platform's M4 tracks, and no position puts the
M4 and M6 pins on one pattern. The check keeps the third trial. Its supply
read:

::

    M9 supply straps: 90; 45 of 45 on the lower copy meet one of the same net on the upper;
    different nets at least 1.64 um apart (spacing 1.00 um), 0 pairs closer

Scan chains
-----------

``scan/scan_chains.txt`` is traced from the routed netlist: 17 chains, 16 on
``clk_core`` of 1,065 to 1,073 flops and one on ``clk_ring`` of 136, 17,282 flops
in all, each chain from ``scan_in[k]`` to ``scan_out[k]``.

Not run or not checked
----------------------

The package was not built from a fresh clone with an empty build folder. The
sign-off command was not run on it. The TT model was not compared with flat
timing, and shift mode has no model. The read-back judged supply by the
pins' shapes alone, with no grid of the top built over the pair. OpenSTA
warned 21 times about the kit's full-adder cells in the restricted library
(a timing group from an output pin), outside the constraints.
