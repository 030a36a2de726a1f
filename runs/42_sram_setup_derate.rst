Setup derate at the SRAM inputs, both grades signed off again
===============================================================

The plan's budget before a macro counts its 50 ps setup as 55 ps derated,
but the constraints derated only the early cell checks of the typical-only
SRAM views, which covers hold. Every macro input (address, write data,
write enable and chip enable of the ten macros, and both ports of the two
counter register files) was therefore checked for setup against the
typical 50 ps at SS, TT and FF. Both modes now carry the late cell-check
derate of 1.10 beside the early one (d84bee5), so the setup check is 55 ps
at every corner. In the scan-shift mode no macro input is timed at all,
since ``test_mode`` holds the macros' chip enables, and with them their
clock gates, off, so the change acts on the functional mode only.

Timing run 41's layouts again
-----------------------------

Run 41's layouts were rebuilt in the main checkout at 9f2bedb (their
worst setup and hold at SS and FF equal run 41's to the femtosecond) and
timed by sign-off (``--only parasitics,slack``) under the old and the new
constraints. ``make macro-setup`` gives the worst setup slack at a macro
input from sign-off's endpoint tables, and times the worst path again with
sign-off's parasitics:

===========  ======  ===============  ===============  ===============
Grade        Corner  Run 41 layout,   Run 41 layout,   Run 42 layout
                     old constraints  new constraints
===========  ======  ===============  ===============  ===============
800 MHz      SS      +92.3 ps         +87.3 ps         +149.7 ps
800 MHz      TT      +383.1 ps        +378.1 ps        +404.3 ps
800 MHz      FF      +499.7 ps        +494.7 ps        +508.9 ps
1 GHz        SS      +89.9 ps         +84.9 ps         +44.7 ps
1 GHz        TT      +288.2 ps        +283.2 ps        +268.1 ps
1 GHz        FF      +364.3 ps        +359.3 ps        +352.9 ps
===========  ======  ===============  ===============  ===============

Each corner moved by exactly 5.0 ps, and the worst endpoint stayed the
issue count register file's write data (``u_sync.u_issue_count.u_macro``,
from ``cnt0_read_slot_q``) at 800 MHz and its read address or write data at
1 GHz. Every class of both grades passed. The worst path at SS on the 800
MHz layout, before and after::

    1479.1 ^ u_sync.u_issue_count.u_macro/wclk (fakeregfile_64x64)
     -50.0 1429.1   library setup time
    ...
    1479.1 ^ u_sync.u_issue_count.u_macro/wclk (fakeregfile_64x64)
     -55.0 1424.1   library setup time
                              86.6   slack (MET)

and at TT and FF the check is 55.0 ps as well (``1354.0`` and ``1315.7``
required). On the 1 GHz layout the same lines read -55.0 at all three
corners. On the layouts of run 42 (below) the worst macro input at 1 GHz is
the completion count register file's write port, from ``cnt1_write_slot_q``,
timed again at +44.3 ps with the 55 ps check::

    1263.5 ^ u_sync.u_complete_count.u_macro/wclk (fakeregfile_64x64)
     -55.0 1208.5   library setup time
                              44.3   slack (MET)

The layouts change with the constraints
---------------------------------------

Synthesis reads the same constraints and times its estimate of the layout
with them, so its netlist changed too: 50,765 cells where run 41 had 50,685
at 800 MHz, and 50,782 where it had 50,704 at 1 GHz. Every later stage
follows from that netlist, so neither layout stays as it was, and both were
built and signed off again.
A fresh clone of 4e64448 with an empty build folder built both grades
(``make layouts THREADS=8``, 16 minutes), whose DEFs equal the main
checkout's byte for byte, and signed off each with its own checks::

    make signoff-grade THREADS=8 SIGNOFF_FLAGS=--record OWN_CHECKS="four_state_sim slvt_share scan_shift_sim hold_buffers"
    make GRADE=1ghz signoff-grade THREADS=8 SIGNOFF_FLAGS=--record OWN_CHECKS="four_state_sim slvt_share scan_shift_sim hold_buffers"

The second was started while the first ran its own checks. The drop sweep
(``ir_sweep``) was left out, as in run 41.

Results
-------

==========================================  ===============  ===============
Figure (sign-off's unless named)            800 MHz          1 GHz
                                            run 41 / run 42  run 41 / run 42
==========================================  ===============  ===============
Setup at SS (func)                          +59.7 / +95.8    +33.8 / +15.2
Setup at TT / FF (func), run 42             +185.3 / +227.5  +101.1 / +147.8
Setup at SS (shift)                         3.94 / 4.03 ns   3.77 / 3.88 ns
Hold at FF                                  +3.3 / +3.4      +1.4 / +3.8
Port registers from the mean at SS          35.5 / 45.5      32.9 / 31.5
(limit)                                     (62.5)           (50)
Clock slew at TT                            39.1 / 37.1      38.4 / 33.5
Power on the bench workload (mW)            68.71 / 68.59    85.65 / 86.07
Drop at the feed points, VDD / VSS          1.01 / 1.02%,    1.27 / 1.27%,
                                            0.78 / 0.78%     0.97 / 0.98%
Cell area (um2, goal)                       11,044.7 /       11,254.0 /
                                            11,084.4         11,311.9
                                            (11,300)         (11,400)
Synthesized cells                           50,685 / 50,765  50,704 / 50,782
Hold buffers (flow's count, ceiling 3,000)  2,652 / 2,736    2,771 / 2,649
==========================================  ===============  ===============

Both grades gave SIGNOFF PASS, 28 checks passed each, with the lock
(limits and bench) judged and every goal met. The worst paths::

    800 MHz  setup/func/SS 0.095751 ns (at least 0), egr_awready to u_egress.u_aw_out_gate.u_icg/ENA
    800 MHz  hold/func/FF 0.00336 ns (at least 0), rdm_rdata[44] to u_translate.u_walker.read_data[44]$_DFF_P_/D
    1 GHz    setup/func/SS 0.015184 ns (at least 0), egr_awready to u_egress.u_aw_out_gate.u_icg/ENA
    1 GHz    hold/func/FF 0.003816 ns (at least 0), u_egress.g_bank_entry[3].beat_q[196]$_DFF_P_/QN to u_egress.g_bank_entry[0].beat_q[224]$_DFF_P_/SI

The 1 GHz grade lost 18.6 ps of setup and the 800 MHz part gained 36.1 ps.
Neither worst path touches a macro: the rebuilt netlist and layout differ
throughout, and the egress-input class stays the worst of both.

The project's checks that ran passed for both grades, with one exception:
four-state, SLVT share (3.2% and 4.3%), scan shift through all 17 chains,
hold buffers, banned cells, floorplan and scan targets before and after
routing, equivalence of the final netlist (equivalent with scan held off),
and the bench from random values at each grade's period. With the 800 MHz
part the project's bench build with its unit-level checks (14 runs),
``make ack-order-proof`` and ``make mutant-proofs`` passed.

The exception is the 800 MHz clock report before routing::

    clk_core slow: 3440 port registers, furthest 44.5 from the mean at u_sync.pin_message[24]$_DFF_P_/CLK, -4.5 inside the limit of 40.0
    clock report: port registers too far from the mean: slow u_sync.pin_message[24]$_DFF_P_/CLK 44.5

The register was already 44.5 ps ahead right after the tree (the same
report on ``7_cts``). Its clock comes from ``clkbuf_port_7``, a BUFx8 copy
of a leaf that now drives only four ``pin_message`` registers, and the
tree's step predicted 36.3 ps for them (``clkbuf_leaf_171_clk_core with 4
port registers from 0.1 to 36.3 ps ahead``). The prediction keeps the
delay of the leaf under its full load, and the lightly loaded copy is
faster, by 8.2 ps here. After routing the register is 45.5 ps from the
mean, against sign-off's 62.5 ps, and the final clock report passes. The
row ``clock_report`` in ``tb/pending`` lists the miss. At 1 GHz the port
registers sit 22.3 ps from the mean before routing (limit 30) and 31.4 ps
after.

Hand-off
--------

``make handoff-check`` passed for both packages in the same clone. Each
package's six constraint files carry both cell-check derates of the SRAM
views, and its Liberty was written again from the new layout. Each abstract
equals release 1.1's (outline, 1,769 pins and their shapes, blocked layers),
the copies read back in a small top, the constraint files read with only the
package and the kit, and each timing model agrees with flat timing of its
routed block within bounds (setup arcs within 4.3 ps at 800 MHz and 1.7 ps
at 1 GHz). Read with the package's constraints, the worst setup at SS is
98.1 ps at 800 MHz and 14.0 ps at 1 GHz, and the worst hold at FF 3.8 ps in
both.

Release runs
------------

With the records committed (b384639), ``signoff run ... --release`` in the
same clone gave SIGNOFF PASS under both configurations, 29 checks passed
each with the lock and the record among them. The two runs were started
12 minutes apart and overlapped.

Not run or open
---------------

* The 800 MHz clock report before routing fails by 4.5 ps (above), so
  ``make signoff-grade`` exits with an error on that grade while sign-off
  passes. The row ``clock_report`` in ``tb/pending`` lists it. A fix needs
  the tree to time each driver copy after placing it (finding H7), and with
  it a new layout and sign-off of both grades.
* The drop sweep over eighteen bump alignments, on either grade, as in run
  41: its rows stay in ``tb/pending``.
* The 1 GHz grade's setup at SS fell from +33.8 to +15.2 ps with the
  rebuilt layout. It passes, and no work went into recovering it.
