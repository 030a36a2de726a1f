Power, area and hold buffers of release 1.2
===========================================

Run 28 cloned 67250ab (release 1.2 with its documents) into an empty folder
with an empty build folder and ran ``make eco handoff-check THREADS=8
PNR_CPUS=7-14``. The routed DEF and netlist of release 1.1 came out byte for
byte those of runs 21 to 27, and release 1.2's ``eco1.def`` and ``eco1.v``
those of run 27. On that build the run measured where the power, the area
and the hold buffers of release 1.2's layout go. Nothing in the RTL, the
constraints or the layout was changed, and nothing on the lists of changes
at the end of each section was built.

The release 1.2 hand-off package passed ``make handoff-check`` in this clone.
Its abstract is equal to release 1.1's, the eight copies in the small top
have every pin on the tracks with access, and the six constraint files were
read with only the package and the kit:

::

    handoff read: func  slow    read cleanly, worst setup 46.1 ps, hold 16.7 ps
    handoff read: func  fast    read cleanly, worst setup 198.4 ps, hold 5.8 ps
    handoff read: shift fast    read cleanly, worst setup 4408.2 ps, hold 5.8 ps
    slack compare: model against flat within bounds, written to build/handoff_check/models.rpt
    slack compare: package against committed within bounds, written to build/handoff_check/constraints.rpt

The same clone ran the change's equivalence step with a crossed register map
(``make equiv-eco-crossed``), in which the spare flop carries
``CTRL.ENABLE``'s register name. The checker gave no answer and reported
that the paired registers differ, so the step does not pass on it. With the
right map in its place the checker proved the netlist and the target failed,
as it must. The tools' notes keep the log lines.

In short, the clock network takes three quarters of the power, most of it
in the SRAMs' clock pins, which the fakeram views charge on every edge
whatever the enable. The hold buffers are 3% of the cell area, and four in
five of them delay registers that take an input port, not the SRAM inputs
that the plan expected. The largest savings on the lists are a clock gate on
each SRAM (about 16 mW, an estimate), an earlier clock for the port
registers (1,700 to 2,400 hold buffers) and a seven-entry W output bank
(210 um2).

Power
-----

Release 1.2's routed layout draws 48.8 mW at TT on the bench's workload
(an estimate), by OpenROAD's power analysis of ``build/pnr/eco1`` with its
extracted parasitics. Three quarters of it is the clock network, and the
SRAMs' clock pins alone take 25.8 mW. Sign-off records 88.6 mW for the same
layout because it adds the specification's 4 mW to each of the ten SRAMs.
Every figure that touches the SRAMs rests on the kit's typical-only fakeram
views and is an estimate.

Run 28 used a fresh clone of 67250ab with an empty build folder, built by
``make eco handoff-check THREADS=8`` without error, and ran ``make
power-report THREADS=8 PNR_CPUS=0-3`` with ``POWER_REFERENCE`` set to run
27's sign-off instance table (about 6 minutes on four cores). The release's
``eco1.def`` and ``eco1.v`` came out byte for byte those of run 27, and
``eco1.spef`` differs only in its date line.

Method
~~~~~~

The simulator ran release 1.2's testbench (``+test=workload
+period_ns=1.25``) on ``eco1.v`` with the kit's cell models and the
project's SRAM models, and recorded a SAIF of every net and pin of the
design under test over the whole run: 0 to 10,090.6 ns, 8,073 core cycles,
of which the bench measures 4,096 (1.00 beat a cycle). The router read the
layout, ``eco1.spef``, ``constraints/func.sdc`` with propagated clocks and
that SAIF, one corner a session, and wrote each instance's power
(``flow/power.tcl``). All 258,547 pins got their activity from the SAIF,
clock pins included, against the 95% that sign-off asks. Leakage at SS and
FF comes from the same run with those corners' Liberty. The SRAMs have one
view, which every corner reads.

``flow/power_table.py`` sorts the instances into classes by the project's
names (``clkbuf``, ``hold``, ``spare_``) and by a trace of each clock from
its port through buffers and clock gates to the pins it clocks. The traced
tree and the ``clkbuf`` cells are the same 1,068 cells. The clock pins'
own cost is a second pass in which every other pin of each clocked cell is
held still. SRAM accesses are counted at the macro pins in the netlist run,
and the reads whose data no register takes in an RTL run of the same
workload, with monitors bound into the units (``tb/power_reads.sv``). The
table writer stops on any line it cannot read, and was seen to fail on an
appended unparsed line, on a run that did not pass and on activity that
covered 46% of the pins.

Power by class
~~~~~~~~~~~~~~

=======================  ======  ========  =========  =======  ======
Class (mW at TT)         Cells   Internal  Switching  Leakage  Total
=======================  ======  ========  =========  =======  ======
SRAMs (estimate)         10      25.880    0.801      1.289    27.969
Clock tree buffers       1,068   1.356     2.742      0.005    4.103
Clock gates (ICG)        157     0.136     0.032      0.005    0.173
Registers                17,282  8.659     0.856      0.006    9.521
Combinational logic      33,674  1.514     2.089      0.012    3.615
Repair and port buffers  9,269   0.485     2.208      0.007    2.700
Hold buffers             4,452   0.523     0.143      0.000    0.666
Spares (13 in use)       832     0.061     0.000      0.000    0.061
Ties                     140     0.000     0.000      0.000    0.000
Total (estimate)         66,884  38.614    8.870      1.324    48.808
=======================  ======  ========  =========  =======  ======

Tree buffers carry the switching of the nets they drive, clock leaf nets
included. Repair and port buffers are the ``rebuffer``, ``load_slew``,
``input`` and ``output`` cells. Fillers and taps have no power.

The clock network, split by where its power is spent:

==========================================  =======  =====
Part                                        Count    mW
==========================================  =======  =====
Tree buffers and the wires they drive       1,068    4.10
Clock gates and their gated wires           157      0.17
Register clock pins (64 spare flops too)    17,346   5.95
SRAM clock pins (estimate)                  12       25.82
Clock network (estimate)                             36.05
==========================================  =======  =====

Of the 17,346 register clock pins, 13,049 (75.2%) sit behind a clock gate
and cost 2.27 mW. The 4,297 ungated ones cost 3.67 mW. The largest gates
(640 registers each) are the decode register's, enabled on 69.7% of the
cycles, and the held half row's and the pairing register's, on 34.7% and
34.8%. Each of the W output bank's entries (577 registers) is enabled on
8.7%.

SRAMs
~~~~~

===========  ===========  ============  ===========  ============  ==========
SRAM         Reads/cycle  Writes/cycle  Idle cycles  Unused reads  mW (est.)
===========  ===========  ============  ===========  ============  ==========
DB0 to DB4   0.350 each   0.348 each    30%          0 (24 half)   2.36 each
CTX          0.186        0.000         81%          53            2.36
TLB          0.186        0.037         78%          51            2.48
WC           0.004        0.002         99%          36            2.36
CNT0         0.176        0.187         82%          0             4.48
CNT1         0.177        0.187         82%          0             4.49
===========  ===========  ============  ===========  ============  ==========

Reads, writes and idle cycles come from the netlist run, and idle cycles
are clock edges with the enable low (both clocks averaged for the register
files). Unused reads come from the RTL run, which agrees with the netlist's
counts within one access. A read is unused when, in the cycle after it, its
write has been squashed or has faulted (CTX, TLB), or the walk cache probe
missed (WC). All 36 walk-cache probes of the workload miss, since its walks
all come during warm-up with the cache empty. A half read takes one beat of
a two-beat row.

The views charge 1.345 pJ on every clock edge whatever the enable, and
0.013 pJ for each toggle of another pin. So 25.8 of the SRAMs' 28.0 mW is
clock, and the accesses themselves cost almost nothing in this model.

Leakage by Vt
~~~~~~~~~~~~~

=========================  ======  ======  ======  ================  ======
Corner (uW)                RVT     LVT     SLVT    SRAMs (estimate)  Total
=========================  ======  ======  ======  ================  ======
SS, 0.63 V, 100 C          133.6   98.0    98.1    1,289             1,619
TT, 0.70 V, 25 C           9.9     9.2     15.9    1,289             1,324
FF, 0.77 V, 0 C            6.9     4.8     10.1    1,289             1,311
=========================  ======  ======  ======  ================  ======

The cells are 61,374 RVT, 4,664 LVT and 836 SLVT. FF leaks less than TT
because its Liberty is characterized at 0 C. The SRAMs' leakage is the
typical view's at every corner.

Against sign-off
~~~~~~~~~~~~~~~~

============================  ===============  ===================
Figure (mW)                   Run 28           Sign-off, run 27
============================  ===============  ===================
Total (estimate)              48.81            88.62
SRAMs (estimate)              27.97            67.97
Sequential (OpenSTA's group)  9.58             9.55
Combinational                 6.98             6.82
Clock                         4.28             4.28
Internal (estimate)           38.61            38.51
Switching (estimate)          8.87             8.79
Leakage (estimate)            1.32             1.32
Window (ns)                   10,090.6         10,084.4
============================  ===============  ===================

Sign-off adds the limits' 4.0 mW to each SRAM instance (``[power]
macro_mw``), 40.0 mW in all. Without it sign-off's figure is 48.62 mW, 0.19
mW below this run's, and that rest is activity. Against run 27's instance
table of the same layout, the SRAM, clock tree, clock gate and hold buffer
classes agree within 1 uW, while the combinational logic differs by +0.150
mW and the registers by +0.033 mW, spread over many cells in both
directions. The workload ran five cycles longer here than in sign-off's run
(6,872 cycles to the bench's end against the 6,867 of ``runs/signoff.csv``).

Changes that would recover power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing below was built. Savings are at TT on this workload.

====  ======================================  ====  ==============  ============================================
Rank  Change                                  Kind  Saving (mW)     Reason in the tables above
====  ======================================  ====  ==============  ============================================
1     Gate each SRAM's clock with its enable  RTL   15.9            SRAMs idle on 30% (DB) to 99% (WC) of the
      in the ``sram_*`` wrappers                    (estimate)      cycles, and 25.8 mW of SRAM clock pins. By
                                                                    SRAM: CNT0 and CNT1 3.5 each, WC 2.1, CTX
                                                                    1.8, TLB 1.7, DB0 to DB4 0.65 each
2     Clock gates on ungated registers that   RTL   2.7 at least    4,297 ungated clock pins take 3.67 mW. The
      rarely change: ``u_sync.entry_limit``,                        four 256-bit arrays toggle on under 3% of
      the valid bits of the context cache                           the cycles and cost 0.22 mW each
      and walk cache, the TLB's ``lru``,
      ``u_sync.queue_message``,
      ``u_egress.trk_resp``
3     Rebuild the clock tree with fewer and   flow  1.4 at most     Tree buffers 4.10 mW, of which 1.36
      smaller leaf buffers (``-max_slew`` 50                        internal. Their switching (2.74 mW) is
      ps now, sign-off's limit 60 ps)                               mostly the sinks' pins and stays
4     Power recovery on the repair buffers    flow  0.5 at most     9,269 repair and port buffers, 0.49 mW
      of paths with slack                                           internal, 2.21 mW switching of the wires
                                                                    they drive
5     Fewer hold buffers                      flow  0.7 at most     4,452 hold buffers, 0.67 mW. By a query
                                                                    of ``eco1.odb``, they drive register D
                                                                    pins (879), scan inputs (415),
                                                                    inverters (438) and each other, and no
                                                                    SRAM pin
6     Skip reads whose data no register       RTL   0.04 after      140 unused reads (CTX 53, TLB 51, WC 36).
      takes: walk-cache probes with the             item 1, none    Only the clock edge that they cost
      valid bit clear, context and TLB              before          counts, once the SRAM clocks are gated
      reads of squashed writes
7     Swap LVT and SLVT cells with slack to   flow  0.02 (0.18 at   LVT and SLVT leak 25 uW at TT and 196 uW
      RVT                                           SS)             at SS
====  ======================================  ====  ==============  ============================================

Item 1 is as large as it is because the fakeram views put all of an SRAM's
dynamic power on its clock pin. A compiled SRAM that gates its own array on
the enable would save less. The gate also adds its delay to the SRAM
clocks, which are built to lead the registers for hold, so the tree and
hold repair would change with it. Items 3 to 5 are bounds, not estimates,
and a trial of each would give the figure.

Not measured
~~~~~~~~~~~~

* Power over the bench's 4,096-cycle window alone. The whole run includes
  reset, the core's initialization, warm-up walks and the drain at the end,
  as sign-off's does.
* Glitches. The netlist runs without delays, as in sign-off.
* The scan shift mode, dynamic power at SS and FF, and the drop at this
  power (sign-off's ``ir`` check was not rerun).
* Timing and area of any change on the list.

Area
----

Release 1.2's routed layout (``build/pnr/eco1.odb``) holds 72,695 standard
cells in 11,744 um2 and the ten SRAMs in 13,148 um2, on a core of 41,265 um2.
Fill takes the rest of the rows (14,590 um2), and 1,783 um2 of the core has
no row (halos and core edges). Cells and macros together cover 60.3% of the
core, the figure that the table of runs keeps. The standard cells alone cover
44.6% of the row area.

The area scripts are ``flow/area.mk``, ``flow/area_classes.tcl``,
``flow/area_tables.py``, ``flow/hold_origin.tcl``, ``flow/hold_trace.tcl``
and ``flow/hold_tables.py``, run as ``make area-report hold-origin THREADS=8
PNR_CPUS=4-6``. They read the build's databases and write ``build/area/``
and ``build/hold/``.

Cells by class
~~~~~~~~~~~~~~

A cell counts as logic from synthesis when its name is in the netlist after
scan insertion (``3_scan_swap``). Cells that the router added are told apart
by their names, and each is dated by the first stage DEF that holds it. Clock
gates come from synthesis but are counted with the clock tree. A spare is in
use when its output drives a pin or a data input is on a net that no tie cell
drives. A cell that fits no rule stops the script.

Leakage is read at TT on the layout's extracted parasitics. The SRAM figures
rest on their typical-only views and are estimates.

=============================  =======  ==========  =======  ========  =======
Class                          Cells    Area (um2)  Core     Standard  Leakage
                                                             cells     (uW)
=============================  =======  ==========  =======  ========  =======
logic from synthesis           50,058   10,006.6    24.25%   85.21%    15.46
logic rebuilt by setup repair  755      76.6        0.19%    0.65%     0.71
repair buffers                 7,681    586.4       1.42%    4.99%     4.49
port buffers                   1,731    127.2       0.31%    1.08%     0.40
hold buffers                   4,452    354.7       0.86%    3.02%     0.36
clock tree buffers             1,068    221.9       0.54%    1.89%     5.03
clock gates                    157      101.3       0.25%    0.86%     5.13
spares, unused                 755      89.1        0.22%    0.76%     0.10
spares, in use                 13       1.4         0.00%    0.01%     0.00
spare ties                     64       2.8         0.01%    0.02%     0.00
ties                           140      6.1         0.01%    0.05%     0.00
taps (row and boundary)        5,821    169.7       0.41%    1.45%     0.00
all standard cells             72,695   11,743.9    28.46%   100%      31.66
fill                           512,037  14,589.9    35.36%
SRAMs (estimate)               10       13,148.4    31.86%             1,289.0
=============================  =======  ==========  =======  ========  =======

Of the cells from synthesis, 7,137 have another master than after scan
insertion (5,008 of them only another threshold voltage), for 40.4 um2 more in
all, so sizing has cost almost no area. The repair buffers came mostly from
timing-driven global placement, and the hold buffers almost all from the hold
repair behind the tree:

=====================================  =========  ======  ==========
Inserted by                            Class      Cells   Area (um2)
=====================================  =========  ======  ==========
global placement (timing-driven)       repair     6,269   410.8
design repair after placement          repair     806     132.7
port buffering after placement         port       1,731   127.2
timing repair behind the tree          repair     561     39.0
hold repair behind the tree            hold       4,373   348.1
repair after global routing            repair     45      3.8
repair after global routing            hold       78      6.5
ECO on extracted wires                 hold       1       0.1
=====================================  =========  ======  ==========

The 806 buffers of design repair include 133 (11.6 um2) behind the tie cells
of SRAM pins. Of the port buffers, 940 sit on inputs (69.5 um2) and 791 on
outputs (57.7 um2). The hold buffers are 3,418 BUFx2 and 1,034 BUFx4, all
RVT. Of the standard cells, 836 are SLVT (1.2%) and they give 13.9 uW of the
31.7 uW of standard-cell leakage.

Registers make up most of the logic. The 17,282 flops of synthesis take about
6,300 um2, and the widest groups are:

======================================  =====  ==========
Register group                          Flops  Area (um2)
======================================  =====  ==========
``u_egress.g_bank_entry[].beat_q``      4,616  1,682.6
``u_ingress.g_queue[].stored``          1,620  590.5
``u_sync.g_slot_row[].vmid_q``          1,024  373.3
``u_data_buffer.cmd_entry``             768    280.0
``u_data_buffer.decode_beat``           640    233.7
``u_data_buffer.held_beat``             640    233.3
``u_ingress.pair_beat``                 640    233.3
``u_ingress.w_in_data``                 512    190.7
======================================  =====  ==========

Density beside the macros
~~~~~~~~~~~~~~~~~~~~~~~~~

Density is the standard-cell area (fill left out) over the row area within a
band of distance from each SRAM's outline, against 44.6% over the whole core.

========================  ========  ========  ========
SRAM                      0-10 um   10-20 um  20-40 um
========================  ========  ========  ========
DB0                       57.7%     54.7%     44.6%
DB1                       58.6%     55.7%     39.8%
DB2                       61.1%     56.7%     43.1%
DB3                       61.6%     60.6%     49.2%
DB4                       39.5%     41.2%     53.6%
TLB                       47.4%     48.5%     41.5%
CTX                       49.3%     51.5%     51.2%
WC                        39.8%     49.3%     48.0%
issue count SRAM          68.0%     64.2%     46.2%
completion count SRAM     61.2%     62.2%     48.3%
========================  ========  ========  ========

DB0 to DB4 are ``u_data_buffer.g_macro[0]`` to ``[4]``, and the counter SRAMs
are ``u_sync.u_issue_count`` and ``u_sync.u_complete_count``.

The cells crowd the pin faces of DB0 to DB3 and of both counter SRAMs, at up
to 68% within 10 um against 45% on average. Neighbouring macros stand 0.22 to
1.53 um apart, so no row runs between them. The one exception is the 8.4 um
gap between WC and the completion count SRAM, whose 128 um2 of rows are
filled to 23.6%.

Hold buffers
------------

Release 1.0 had 3,987 hold buffers and releases 1.1 and 1.2 have 4,452. The
plan expected 2,000 to 4,000 (*Design review*, finding R21), on the reasoning
that every SRAM input wants about 50 ps of hold. The SRAM inputs turn out to
take a tenth of them. Four in five delay registers that take an input port.

Misses behind the tree
~~~~~~~~~~~~~~~~~~~~~~

We timed ``7_cts.odb`` as the repair stage does (same scenes, constraints read
again after the placement estimate, clock wires on M5). TT was timed in a
session of its own. The shift mode gave the same endpoints with the same
slacks at every corner, because the functional mode also times every scan
input and every port at 0 ps minimum input delay.

======  ======  ==========  =========  ==========  ===========
Corner  Misses  Worst (ps)  TNS (ps)   Mean miss   Within 4 ps
======  ======  ==========  =========  ==========  ===========
SS      878     -65.9       -43,627    -49.7       0
TT      879     -51.8       -38,112    -43.4       5
FF      928     -47.1       -34,694    -37.4       99
======  ======  ==========  =========  ==========  ===========

Endpoints by their worst hold slack on the tree (ps):

================  ====  ====  ====
Slack             SS    TT    FF
================  ====  ====  ====
-70 to -60        4     0     0
-60 to -50        562   19    0
-50 to -40        205   694   574
-40 to -30        75    73    190
-30 to -20        26    70    86
-20 to -10        4     19    26
-10 to 0          2     4     52
0 to 10           2     36    577
10 to 20          12    219   1,362
================  ====  ====  ====

Setup repair closes a few ps of these. Just before hold repair, 1,006
endpoints were under the flow's 4 ps margin in one scene or another, which is
the count that the repair log gives:

===================================  =========  =========  ==========
Endpoint                             Endpoints  Mean (ps)  Worst (ps)
===================================  =========  =========  ==========
register that takes an input port    869        -35.9      -46.4
scan input from a register           89         +0.5       -12.5
SRAM input (estimate)                21         +3.0       +1.4
scan input from ``scan_in``          16         -31.3      -51.4
spare flop                           6          -0.8       -4.1
scan input after a spare flop        3          +0.6       +0.1
other register                       2          +3.4       +2.9
===================================  =========  =========  ==========

The worst path at FF on the tree shows why the port registers miss. The
input delay counts from the early arrival of the reference register, and the
input register captures on its own late arrival, 40.3 ps later. No common
clock path is credited for a port:

::

     218.36  218.36   clock network delay (propagated)
       0.00  218.36 v input external delay
       8.45  227.50 v input12704/Y (BUFx3_ASAP7_75t_SL)
             227.52   data arrival time
     258.67  258.67   clock network delay (propagated)
       8.00  266.67   clock uncertainty
       0.00  266.67   clock reconvergence pessimism
       7.91  274.58   library hold time
     -47.05   slack (VIOLATED)

Where each hold buffer goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each hold buffer of the layout was traced forward through its fan-out to the
endpoints it delays (4,449 of the 4,452 delay exactly one). The endpoint was
then classed, and put in a column by its worst slack just before hold repair.

=================================  =====  =======  ======  =======  =====
Endpoint                           < -8   -8 to 0  0 to 4  4 to 20  All
=================================  =====  =======  ======  =======  =====
register that takes an input port  3,481  11       7       23       3,522
SRAM input (estimate)              0      0        34      419      453
scan input from a register         6      29       61      293      389
scan input from ``scan_in``        58     0        0       0        58
spare flop                         0      5        5       8        18
scan input after a spare flop      0      0        3       4        7
other register                     0      0        2       3        5
all                                3,545  45       112     750      4,452
=================================  =====  =======  ======  =======  =====

The ingress write data alone takes more than half of them. Its 512 registers
missed by 40.9 ps on average and have 2,294 buffers, and the 64 strobe
registers have 303 more. ``rdm_rdata`` (120 registers, 340 buffers) and
``ing_awaddr`` (64 registers, 208 buffers) follow.

An endpoint of stage 8 takes about one buffer for every 10 ps that it misses
by. The 750 buffers in the column "4 to 20" sit at endpoints that met the
margin before the repair. The router's hold repair keeps some slack in hand
at such ends for the wires to come, and it gave almost every endpoint between
+4 and +20 ps exactly one buffer:

=================  =========  =======  ============
Slack before (ps)  Endpoints  Buffers  Per endpoint
=================  =========  =======  ============
-60 to -50         1          5        5.00
-50 to -40         411        2,009    4.89
-40 to -30         307        1,082    3.52
-30 to -20         54         165      3.06
-20 to -10         90         187      2.08
-10 to 0           47         71       1.51
0 to 10            527        542      1.03
10 to 20           312        312      1.00
all                1,749      4,373    2.50
=================  =========  =======  ============

Hold repair on copies of the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case below is one run of ``flow/hold_origin.tcl``. It reads
``7_cts.odb``, repeats the repair stage up to hold repair, changes one
setting (margin_in_uncertainty repairs as the ECO stage does) and counts the
hold buffers on the placement estimate. Its database
is kept in ``build/hold/``. The flow case repeats the stage exactly (4,373
buffers, 4,370 of hold repair and 3 of setup repair, as in the repair
stage's log), although the cases run the router with 4 threads and the flow
with 8. No case left an endpoint failing on the estimate, and none
was routed.

======================  =======  ======  ==========  ===========================
Case                    Buffers  Change  Area (um2)  Change made
======================  =======  ======  ==========  ===========================
flow                    4,373            347.7       none
margin_0                4,437    +64     348.3       hold margin 0 instead of
                                                     4 ps
margin_in_uncertainty   5,001    +628    408.4       as the ECO stage repairs,
                                                     the 4 ps in the hold
                                                     uncertainty and a margin
                                                     of -0.1 ps
no_reserve              3,649    -724    291.7       no slack kept in hand at
                                                     ends that meet the margin
no_uncertainty          2,788    -1,585  249.5       hold uncertainty 0 instead
                                                     of the SDC's 8 ps
sram_derate_off         4,218    -155    333.4       SRAMs at the 5% of every
(estimate)                                           cell and their hold needs
                                                     as the views give them
shift_out               4,373    0       347.7       no hold check in shift mode
scan_inputs_out         3,802    -571    312.4       no hold check at scan
                                                     inputs
spares_kept             4,373    0       347.7       spare flops kept from hold
                                                     repair
buffer_x2_only          5,102    +729    372.0       BUFx2 RVT the only buffer
======================  =======  ======  ==========  ===========================

Taken together with the trace, the 4,452 buffers come from these sources:

* The flow's margin costs little by itself. 112 buffers sit at ends that met
  hold by under 4 ps, but a margin of 0 gave 64 more buffers, not fewer. What
  does cost is the slack that the repair keeps in hand on a placement at ends
  that meet the margin (750 traced, 724 fewer without it). A margin under 0
  does not end that reserve. Repairing as the ECO stage does only shifts every
  end by the 4 ps and adds 628 buffers. The SDC's 8 ps of hold
  uncertainty costs 1,585 buffers, but it is the specification's figure.
* The SRAM derates cost 155 buffers (an estimate). All 453 buffers at SRAM
  inputs sit at ends that met the margin before repair, so they are the
  repair's reserve, not misses.
* Scan paths take 447 buffers (571 in the case without scan checks). The
  shift mode adds none of its own. Of them, 293 are reserve at ends that met
  hold, and 58 sit behind the ``scan_in`` ports, which miss like any other
  port.
* The spare groups take 25 buffers, at spare flops and at the scan inputs
  after them. Keeping the spare flops from hold repair changes nothing,
  because the repair buffers their scan nets all the same.
* The rest, 3,527 buffers, delay registers that take an input port (3,522)
  and five other registers. That is where the buffers beyond the plan's
  estimate come from.

The hold buffers leak 0.36 uW at TT, 1.1% of the standard cells' leakage.
Their power with the timer's default activity is 0.34 mW of 77.5 mW (0.4%,
SRAMs included as estimates). The bench's workload was not used, so this is a
rough share. The ingress data that most of them sit on toggles with every
beat, so the real share will be higher.

Changes that would recover area
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these was built. Savings are estimates from the tables above, ranked
by area. Saving a hold buffer saves about 0.08 um2 and, with the default
activity, about 0.08 uW of power.

1. Cut the W output bank from 8 to 7 entries (RTL, ``WBANK_DEPTH`` in
   ``smmu_write.sv``). That saves 577 flops (210 um2, 1.8% of the
   standard-cell area) with their gate and read mux. The plan
   (*smmu_write: stage-2 write translation block*, section The data path)
   derives seven as the least for one beat a cycle, so the workload run must
   show that the rate holds.
2. Clock the port registers earlier (clock tree script), as the SRAMs are
   clocked ahead of their registers. The 869 registers that take an input
   port miss by 36 ps on average, and each 10 ps earlier saves about one
   buffer at each of them. A lead of 20 to 30 ps at FF would save 1,700 to
   2,400 buffers (140 to 190 um2). Sign-off holds port registers within
   62.5 ps of the mean (9.8 ps at SS in run 27), and a lead grows at SS, so
   the lead at SS sets the limit. Setup into the port registers and hold out
   of them each lose the lead.
3. End the reserve that hold repair keeps at ends meeting the margin (hold
   repair, ``flow/repair_timing.tcl``). That saves 724 buffers (56 um2) on the
   estimate. Only the router's own option ends it, and the layout scripts gave
   that option up in run 14 to keep to OpenROAD's commands, so it would have
   to come in through the tools' make include (as the trial's does). Routing
   will then break a few ends that the repair after global routing mends, so
   the routed saving is smaller, and sign-off hold (+5.8 ps at FF in run 27)
   must be checked on a routed run. Part of this saving overlaps item 2.
4. Output port buffers (port buffering). The 791 output buffers take 58 um2
   where flops already drive the pins. Whether the pins meet slew and port
   timing without them was not checked. The 940 input buffers give about
   8 ps of hold delay each (``input12704`` above), so taking them out would
   add hold buffers.
5. Shorter clock insertion (clock tree). Part of each port miss is the 5%
   derate on both clock paths, 218 and 259 ps long at FF in the path above.
   Each 20 ps off the insertion delay is worth about 2 ps at every port
   register, some 170 buffers (14 um2). The tree's own 1,068 buffers
   (222 um2, mostly BUFx8 and BUFx12f LVT) were not sized against anything
   smaller.
6. Real SRAM views (library). Without the 10% typical-view derate, 155
   buffers (14 um2) go. That is not in our hands.
7. Threshold voltage (sizing). The 836 SLVT cells leak 13.9 uW, 44% of the
   standard cells' leakage, for 1.2% of the instances. Power recovery on the
   paths with slack could take back most of that (about 10 uW, no area).
   Sizing itself has added only 40 um2, so there is no area to recover there.
8. Spares. The 832 spare cells take 93 um2 and 13 are in use. Fewer groups
   would shrink the reach that the plan sets for metal-only changes, so we
   do not propose it.

The report lines behind the list, by item (``build/area/area.rpt`` and
``build/hold/hold_origin.rpt``)::

    1  u_egress.g_bank_entry[].beat_q[]                         4616     1682.6
    2  register from input port                       869      -35.9      -46.4
    2  ing_wdata                  512      2294      -40.9
    2  -45 to -40             362      1768         4.88
    2  -15 to -10              35        70         2.00
    3  +5 to +10              394       394         1.00
    3  no_reserve           3649     -724    291.7     -56.0 none
    4  port buffer, output                         791       57.7    0.14    0.49       0.28      769.8
    4  port buffer, input                          940       69.5    0.17    0.59       0.12       82.6
    5  clock tree, buffer                         1068      221.9    0.54    1.89       5.03     4260.6
    6  sram_derate_off      4218     -155    333.4     -14.3 none
    7  logic              SLVT      526       59.0       6.18
    7  clock tree         SLVT       54       32.4       4.36
    7  repair buffer      SLVT      253       23.5       3.28
    8  spare, unused                               755       89.1    0.22    0.76       0.10       77.6
    8  spare, used                                  13        1.4    0.00    0.01       0.00        7.5

Three changes were looked at and left out. Taking out the ingress W input
register would save its 576 flops (214 um2), but the data and strobe bits
pass the SEC-DED encoder unchanged, so the short port paths and their
buffers would move to the pairing register and the SRAM write inputs. BUFx2
alone for hold costs 729 buffers and 24 um2 more than the BUFx4 mix. The
8 ps hold uncertainty is the specification's. The core outline is fixed by
the plan's starting utilization, so any of these changes lowers cell area,
leakage and power, and not the die.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The hold cases count buffers on the placement estimate of stage 8 only. The
79 buffers that global routing and the ECO added are not redone in them, and
no case was routed or run through sign-off. Power uses the default activity,
not the workload. The savings of the list are estimates from these counts.
Each table script was seen to stop on a bad input once. The area tables stop
on a dump line with missing fields and on a cell that no rule classes
(``area classes: no class for mystery1 (INVx1_ASAP7_75t_R)``). The hold
tables stop on a trace line whose endpoint list is short and on an endpoint
of no known kind.
