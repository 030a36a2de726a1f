First synthesis and the tracker depth
=====================================

The first synthesis of the whole block was run at the real clock (1.25 ns at
SS) with the restricted library, all three Vt, and the SRAMs as instances with
their timing views. Its purpose was to set ``TRACKER_DEPTH``, which the plan
leaves between 48 and 96 so that the block comes nearest 50,000 cells. The
count is the sign-off size check's ``logic_cells``, which leaves out buffers and
tie cells.

Cell count
----------

Two depths were synthesized from the same RTL. The tracker, the egress AW
queue and the buffer's command queue all grow with the depth, at about 124
cells an entry.

=============  ===========  ===========  =========  ===============
Depth          logic cells  all cells    registers  area (um2)
=============  ===========  ===========  =========  ===============
64 (plan)      52,209       52,290       17,795     21,888
48             50,218       50,279       17,202     21,525
=============  ===========  ===========  =========  ===============

The area includes 13,148 um2 of SRAM. The smallest accepted depth, 48, is the
nearest to 50,000, and a deeper tracker only moves further away, so the depth
is set to 48. With the RTL as it was then committed, depth 48 gives 50,129
logic cells (50,189 in all, 17,259 registers, 21,528 um2). SLVT cells are
0.9% of the instances and LVT cells 7.5%, far below the 28% limit on SLVT.

An earlier build, before the egress and sync units were complete, had 52,827
cells at depth 64, with 100 cells an entry, so the figures above will move a
little as the RTL settles.

Timing
------

By the synthesis estimate of wires and buffers, with the clock ideal at the
registers, every path of the functional mode meets 1.25 ns at depth 48:

=========================  ==========  ===========================================================
Kind of path               Slack (ps)  Worst path
=========================  ==========  ===========================================================
input to register          +63         ``rst_core_n`` to ``u_egress.trk_resp``
register to SRAM input     +69         ``u_translate.t3_pointer`` to the issue count's read enable
register to SRAM input     +77         ingress W register to a buffer SRAM's data
egress input to register   +99         ``egr_awready`` to ``u_egress.awq_count``
register to egress output  +194        ``u_egress.aw_out_valid`` to ``egr_awvalid``
=========================  ==========  ===========================================================

The estimate reports one path as 27 ps short: ``rst_ring_n`` into the first
stage of the acknowledge synchronizer in the ring node. That gate also takes the
acknowledge from clk_core, whose crossing is bounded at 1,250 ps, and the
estimate keeps only the tighter of the two required times at the gate. The
reset itself has 2,460 ps there, which the sign-off timer checks path by path.

The first build had two real misses, which the RTL of these runs no longer
has. ``egr_awready`` reached the tracker's reservation flag through an adder,
510 ps after the pin against a 398 ps budget, and now reaches only the AW
queue count. The sync table's count compare was a chain of about 25 AND-OR
cells after the completion SRAM, and is now a compare module of its own.

Port delays count from the registers' clock edge in these runs, as the
sign-off port budgets do. Counted from the clock source instead, each output
lost the depth of the tree (about 165 ps) and synthesis spent some 1,600 more
cells on the ports.

Checks
------

The netlists at both depths passed the banned-cell check and were proved equal
to the RTL (scan enable held at 0). The early sign-off check of the constraints
passed on the synthesized netlist and on the placed layout. Hold, the clock
tree and the shift mode were not timed, since synthesis times setup only.
