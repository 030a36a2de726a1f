The unchanged RTL placed at 1.0 ns
==================================

Run 36 is a measurement for the grade's plan, not the grade's layout. It
cloned main at ca47efa (release 1.4's RTL, constraints with the period as a
variable) into a folder of its own and ran the release flow with the grade's
period, so that synthesis, placement, sizing and the Vt mix worked to 1.0 ns
with scan flops, clock gates, OCV and uncertainty in::

    make place-report CORE_PERIOD_PS=1000 THREADS=8 PNR_CPUS=7-14

Release 1.1's floorplan (outline, macro places and pins) and every setting
of release 1.4 were kept. The same placed-timing report ran on release 1.4's
placed database with the grade's constraints, and ``make placed-repair``
(``flow/placed_repair.tcl``) then ran a setup repair on each placed design
with ideal clocks, to see what sizing and the Vt mix recover before the tree.
Because the trial met timing once repaired, it was also taken on through the
tree, repair and routing (``make gds`` with the same settings) and timed by
sign-off under the grade's configuration, as a second measurement.

Placed, at SS with ideal clocks
-------------------------------

=========================================  =================  ==================  ================
Figure                                     Release 1.4 at     Release 1.4 placed  Trial, placed
                                           1.25 ns            at 1.0 ns           at 1.0 ns
=========================================  =================  ==================  ================
Synthesized cells                          50,627             50,627              50,506
Synthesized area (macros in)               21,505.0 um2       21,505.0 um2        21,501.1 um2
Placed logic cells                         54,421             54,421              55,434
Placed logic area                          10,081.4 um2       10,081.4 um2        10,162.1 um2
Setup WNS                                  +48.1 ps           -201.9 ps           -171.2 ps
Setup TNS                                  0                  -31,762 ps          -4,921 ps
Failing endpoints                          0                  745                 131
SLVT share                                 4.7%               4.7%                5.8%
After setup repair: WNS, SLVT              +76.6 ps, 3.1%     +46.2 ps, 3.3%      +43.0 ps, 3.6%
Power, vectorless (estimate)               36.6 mW            43.4 mW             44.4 mW
=========================================  =================  ==================  ================

Synthesis at 1.0 ns came out within 0.2% of the release's cells and area, and
its own estimate (``the clock of 1000 ps is missed by 23 ps``, on a ring
reset input) saw almost nothing to do. It removed five sixths of the failing
endpoints and 85% of the TNS, but only 31 ps of the WNS. The placed trial
still failed on the TLB sweep step (``engine_state``, -171.2 ps), the
walker's read address (-159.7 ps), the ingress AW array pointers (-95.1 ps)
and the SEC-DED strobes (-48.7 ps).

A setup repair on the placed design then met 1.0 ns with ideal clocks on
both netlists, with less SLVT than before (3.3 to 3.6%, against the
specification's 28%) and no more area (-0.1%). Sizing and the Vt mix alone
therefore close the logic of release 1.4 at 1 GHz before the tree; what is
left at the routed layout is the tree and the wires. The power figures come
from a vectorless analysis at placement (every input toggling one cycle in
ten, macros from their typical views) and serve only to set the three
placements beside each other: the grade's clock costs 19% at the same
placement, and the trial's own sizing 2% more.

Routed, under the grade's configuration
---------------------------------------

The trial's routed layout, by ``signoff run signoff/smmu_write_1ghz.toml
--only timing --out build/signoff/grade_timing`` in its own folder:

::

    PASS  slack        33 of 33 items passed, 196 s

======  ==============  ========  =======  =============
Corner  Setup WNS (ps)  TNS (ps)  Failing  Hold WNS (ps)
======  ==============  ========  =======  =============
SS      +30.0           0.0       0        +16.6
TT      +105.4          0.0       0        +9.1
FF      +147.6          0.0       0        +4.1
======  ==============  ========  =======  =============

=====================================  =============  ==============
Class, SS (worst slack)                Release 1.4    Trial at 1 GHz
=====================================  =============  ==============
egress port in                         -23.5 ps       +30.0 ps
walker                                 -65.1 ps       +61.2 ps
buffer read and SEC-DED                -128.2 ps      +64.1 ps
macro gate enable                      -147.8 ps      +70.9 ps
counter and sync compares              -185.9 ps      +78.7 ps
TLB hit                                -43.8 ps       +118.5 ps
egress port out                        +45.8 ps       +126.1 ps
every other class                      -189.9 ps      +41.2 ps
=====================================  =============  ==============

=========================================  =============  ==============
Figure                                     Release 1.4    Trial at 1 GHz
=========================================  =============  ==============
Cell area (as sign-off counts it)          11,052.3 um2   11,269.7 um2
Logic cells on the rows                    54,528         55,635
Clock buffers                              703            975
Hold buffers                               1,900          2,144
SLVT share (routed)                        1.3%           5.5%
Port registers from the mean, SS           41.6 ps        47.8 ps
Clock slew at TT                           39.0 ps        35.1 ps
=========================================  =============  ==============

Sign-off's timing group passed in full (``clocks`` 16 of 16 among its eight
checks), but the port registers came within 2.2 ps of the grade's 50 ps
window at SS (``u_sync.pin_message[43]``, 47.8 ps before a mean of 344.2 ps),
against 8.4 ps of room in release 1.4's layout. The tree stage's 40 ps target
leaves too little for routing's movement at the grade.

The worst path of the trial runs from ``egr_awready`` into the AW queue count
(``awq_count[1]``), the class that the architecture's rule for egress
inputs forbids and that the grade's plan removes. The cell area is 217 um2
(2.0%) over the release's and within 31 um2 of release 1.4's goal of
11,300 um2. The trial's tree has 272 more buffers than the release's; their
cause was not looked into.

What this trial does not show
-----------------------------

It is one draw of synthesis and one layout, with no margin beyond +30 ps.
Only sign-off's timing group ran on it: power with the workload, IR drop
with 5 mW in each macro, the bench and the layout checks were not run. The
flow was not changed for it, so its settings are release 1.4's, tuned at
1.25 ns (the port-register lead of 40 ps among them). The trial's database
is not kept as the grade's layout: the grade starts from the plan's changes.
