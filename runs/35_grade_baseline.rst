Release 1.4 at the 1 GHz grade's limits
=======================================

Run 35 times release 1.4's routed layout under the 1 GHz grade's
configuration, so that the grade's plan starts from measured paths. The
layout was built by ``make gds THREADS=8`` from the commit that made the
core period a variable of the constraints (24c332f). Its ``final.def`` is
byte for byte the one of release 1.4's fresh clone (run 34, 5211b4c), so
these are the release's paths.

Both configurations ran sign-off's timing group on the same build, each in
its own folder::

    signoff run signoff/smmu_write.toml --only timing,record --out build/signoff/timing800
    signoff run signoff/smmu_write_1ghz.toml --only timing --out build/signoff/grade_timing

The 800 MHz run passed with the release's figures (setup +60.1 ps at SS, hold
+3.8 ps at FF, ``record`` 8 of 8), so taking the period, port budgets, slew
limit and crossing bound from ``CORE_PERIOD_PS`` changed nothing. The first
try of the 1 GHz run stopped with ``openroad exited with -9`` at every check:
the machine ran out of memory while four bench builds compiled beside it (one
compiler took 35 GB). Bench builds now take turns (``BENCH_BUILD_LOCK`` in
``tb/bench.mk``), and the second try ran through.

::

    FAIL  slack        32 of 33 items passed, 240 s
            fail setup/func/SS: -0.18987 ns (at least 0), u_egress.b_valid_q$_SDFF_PP0_/QN
            to u_egress.u_resp_gate.u_icg/ENA; 401 of 35600 endpoints miss, by 21.19 ns in all
    PASS  clocks       16 of 16 items passed, 1357 s

Corners
-------

The tables come from sign-off's endpoint slacks by ``make slack-classes
SIGNOFF_RUN=build/signoff/grade_timing`` (``flow/slack_classes.py``).

======  ==============  =========  =======  =========  =============
Corner  Setup WNS (ps)  TNS (ps)   Failing  Endpoints  Hold WNS (ps)
======  ==============  =========  =======  =========  =============
SS      -189.9          -21,185.5  401      36,643     +12.6
TT      +70.8           0.0        0        36,643     +10.9
FF      +122.0          0.0        0        36,643     +3.8
======  ==============  =========  =======  =========  =============

Only SS fails. Hold does not depend on the period and is the release's.

Failing endpoints by class
--------------------------

Each endpoint counts once, in the class of its worst path (by the units of
its start and end, and whether either is a port, a gate enable or a macro
pin). Classes that the plan budgets are listed even where none fails.

===========================================  =======  =========  ========  =========
Class, SS                                    Failing  Endpoints  WNS (ps)  TNS (ps)
===========================================  =======  =========  ========  =========
register gate enable, egress (tracker B)     1        64         -189.9    -189.9
counter and sync compares                    50       4,026      -185.9    -3,628.1
CNT1 write data and address                  43       78         -175.8    -3,581.0
macro gate enable                            4        12         -147.8    -281.1
egress, B match to tracker and completion    86       7,294      -142.2    -2,805.8
CNT0 address and write data                  10       78         -136.8    -795.5
buffer read and SEC-DED                      149      8,856      -128.2    -7,859.5
context lookup into translation              10       16         -115.4    -585.8
translation pipeline                         2        654        -95.6     -118.3
CTX address                                  7        134        -79.6     -384.0
walker                                       16       905        -65.1     -443.9
TLB hit                                      8        852        -43.8     -309.6
TLB address                                  4        266        -28.4     -61.0
register gate enable, translation            1        4          -28.1     -28.1
egress port in                               5        25         -23.5     -79.8
scan and reset, core reset in                1        1,236      -17.2     -17.2
context lookup (fill state)                  1        275        -11.2     -11.2
DB0 to DB4 write data                        1        1,320      -4.1      -4.1
registers                                    2        528        -1.4      -1.6
egress port out                              0        656        +45.8     0.0
read master port in / out                    0        122 / 50   +210.6    0.0
invalidation port in / out                   0        58 / 6     +110.5    0.0
ingress port in / out                        0        686 / 13   +165.5    0.0
ring port in / out                           0        102 / 49   +1,775.6  0.0
scan and test controls in / out              0        17 / 17    +208.4    0.0
every other class                            0        8,244      +0.6      0.0
===========================================  =======  =========  ========  =========

The egress inputs that fail all run from ``egr_awready`` and ``egr_wready``
through the load enable and the queue or bank pointer into the counts
(``awq_count``, ``bank_count``), -23.5 ps against the 310 ps that a 650 ps
outside delay leaves.

The 20 worst paths
------------------

From ``make worst-paths SIGNOFF_RUN=build/signoff/grade_timing
PATHS_PERIOD_PS=1000``, which times the layout again with the run's SS
parasitics (``flow/worst_paths.tcl``, same worst slack as sign-off). Launch
and capture are the clock latencies at the two registers; the mean arrival is
315 ps. Cells and logic count the cells between the registers and their
delay.

======  ======  =======  =====  ======  ==========================================================
Slack   Launch  Capture  Cells  Logic   Start to end
(ps)    (ps)    (ps)            (ps)
======  ======  =======  =====  ======  ==========================================================
-189.9  343.8   227.1    24     987.8   ``u_egress.b_valid_q`` to the tracker response gate enable
-186.3  343.8   277.9    29     1072.1  ``u_sync.cnt1_write_slot_q[5]`` to ``inv_ack_tag_q[1]``
-184.3  343.8   294.2    30     1107.9  the same start to ``entry_ready[0]``
-181.9  343.8   294.1    29     1104.8  the same start to ``entry_ready[1]``
-176.2  343.8   234.3    23     998.7   the same start to CNT1's write data (``wdata_in``)
-164.2  343.8   288.6    27     1051.8  the same start to ``entry_busy[2]``
-161.1  343.8   277.1    26     1056.4  the same start to ``entry_busy[0]``
-160.0  343.8   234.3    22     981.7   the same start to CNT1's write data
-159.9  343.8   288.6    28     1037.2  the same start to ``entry_busy[3]``
-158.4  343.8   294.4    29     1068.1  the same start to ``inv_ack_tag_q[2]``
-158.2  343.8   294.4    29     1068.2  the same start to ``inv_ack_tag_q[0]``
-156.2  343.8   288.6    28     1066.2  the same start to ``entry_busy[1]``
-155.6  343.8   294.2    29     1071.5  the same start to ``inv_ack_tag_q[3]``
-150.4  343.8   234.3    22     973.0   the same start to CNT1's write data
-147.6  352.1   186.3    20     816.0   ``u_translate.t3_pointer[1]`` to CNT0's read gate enable
-142.7  320.4   279.3    27     1068.0  ``u_egress.b_id_q[5]`` to ``u_egress.cmpl_slot_q[0]``
-142.4  343.8   234.3    21     964.6   ``cnt1_write_slot_q[5]`` to CNT1's write data
-142.2  343.8   234.3    23     964.8   the same
-141.5  343.8   234.3    21     963.3   the same
-141.5  343.8   293.7    29     1048.8  the same start to ``ack_turn[0]``
======  ======  =======  =====  ======  ==========================================================

The stages that the four kinds of path pass, from the RTL:

* Tracker B match (1st and 16th). The registered B (``b_valid_q``,
  ``b_id_q``) is compared with the ID of each of the 48 tracker entries, the
  oldest outstanding match is found from the head, and its grant goes to the
  tracker response gate's enable, or through a 48-way AND-OR to the slot of
  the completion report. The response gate's clock arrives 117 ps before the
  B register's, and the gate wants 75 ps of setup.
* Completion count update (15 of the 20). The write slot of the last
  completion is compared with the read slot to choose the bypass, which then
  selects all 64 bits of the count. The count goes
  through the 64-bit increment into CNT1's write data, and through four
  64-bit compares with the waiting limits into ``satisfied``, the oldest-first
  acknowledge choice, and the acknowledge's tag, turn and entry state. The
  write data ends at the macro, whose gated clock arrives at 234 ps.
* CNT0 read gate (15th). The T3 pointer selects the issuing entry's slot,
  which becomes the issue count's read enable at the read gate. That gate is
  clocked 166 ps before the pointer.
* SEC-DED (the worst of its 149 endpoints, -128.6 ps). From ``decode_beat``
  the syndrome of a codeword is three FAx1 sum outputs in series (100 to
  125 ps each), and the double-error flags of all eight codewords gather
  into every strobe of the beat. The gated ``decode_beat`` is clocked 50 ps
  after ``wb_strb``.

Every one of these paths is launched 5 to 37 ps after the mean (320 to
352 ps), and ends at a register clocked up to 38 ps before the mean or at a gate
clocked 80 to 130 ps before the mean. The tree that served 1.25 ns adds that skew
to each, 40 to 166 ps a path.

Other figures
-------------

=========================================  ==========================================
Figure                                     Value
=========================================  ==========================================
Hold at FF                                 +3.8 ps (the release's)
Port registers from the mean, SS, TT, FF   41.6, 31.2, 25.8 ps, against 50 ps (pass)
Clock slew at TT                           39.0 ps, against 60 ps
SLVT share (routed)                        1.3% (843 of 62,573 cells)
=========================================  ==========================================

The port registers pass the grade's 50 ps window by 8.4 ps at SS. The worst
register is ``u_sync.pin_message[36]``, 41.6 ps before the mean.

Not run
-------

Only sign-off's timing group ran. Power, IR drop with the grade's 5 mW in
each macro, the bench at 1.0 ns and the layout checks were not run on this
layout under the grade's configuration.
