Release 1.5: both grades from a fresh clone
===========================================

Run 41 took a fresh clone of c9d48ec with an empty build folder and built
both layouts side by side::

    make layouts THREADS=8

Each grade was then signed off with its own checks::

    make signoff-grade THREADS=8 SIGNOFF_FLAGS=--record OWN_CHECKS="four_state_sim slvt_share scan_shift_sim hold_buffers"
    make GRADE=1ghz signoff-grade THREADS=8 SIGNOFF_FLAGS=--record OWN_CHECKS="four_state_sim slvt_share scan_shift_sim hold_buffers"

The drop sweep (``ir_sweep``) was left out of ``OWN_CHECKS``. Each of its
eighteen cases is a sign-off power and IR run of about 35 minutes that
peaks at 6.7 GB, and a first try of the grade's sweep, three cases at a
time beside both sign-off runs, took the machine's memory: the grade's
sign-off run was killed. That run was made again on its own in the same
clone (``signoff run signoff/smmu_write_1ghz.toml --record``), and the
sweep was stopped. Both layouts are byte for byte those of the main
checkout's build at the same commit.

Results
-------

Both grades gave SIGNOFF PASS, 28 checks passed each, with the lock
(limits and bench) judged and every goal met. The project's checks that ran
passed for both: four-state, SLVT share, scan shift through all 17 chains,
hold buffers, banned cells, floorplan and scan targets before and after
routing, the clock report, equivalence of the final netlist (equivalent with
scan held off), and the bench from random values at each grade's period.
With the 800 MHz part the project's bench build with its unit-level checks
(14 runs), ``make ack-order-proof`` and ``make mutant-proofs`` (with the
count compare proofs of run 39) passed.

==========================================  ==============  ==============
Figure (sign-off's unless named)            800 MHz         1 GHz
==========================================  ==============  ==============
Setup at SS / TT / FF (func)                +59.7 / +170.3  +33.8 / +115.1
                                            / +225.8 ps     / +155.2 ps
Setup at SS (shift)                         3.94 ns         3.77 ns
Hold at FF                                  +3.3 ps         +1.4 ps
Port registers from the mean at SS          35.5 ps of      32.9 ps of
                                            62.5 ps         50 ps
Clock slew at TT                            39.1 ps         38.4 ps
Power on the bench workload                 68.71 mW        85.65 mW
Drop at the feed points, VDD / VSS          1.01% / 0.78%   1.27% / 0.97%
Cell area (goal)                            11,044.7 um2    11,254.0 um2
                                            (11,300)        (11,400)
Synthesized cells                           50,685          50,704
Hold buffers (flow's count, ceiling 3,000)  2,652           2,771
SLVT share (project check, at most 28%)     0.8%            5.1%
Coverage, lines and branches                99.70%, 99.67%  99.70%, 99.67%
Mutants, default draw                       29 of 30,       29 of 30,
                                            17 of 20        17 of 20
==========================================  ==============  ==============

The worst setup paths are the egress readies at both grades::

    setup/func/SS 0.059723 ns (at least 0), egr_wready to u_egress.bank_count_less_one[3]$_SDFFE_PP1P_/D
    setup/func/SS 0.033842 ns (at least 0), egr_wready to u_egress.bank_count_less_one[0]$_SDFFE_PP1P_/D
    hold/func/FF 0.001364 ns (at least 0), egr_awready to u_egress.aw_out_valid$_SDFFE_PP0P_/D

On the grade the change gained about 4 ps over layout b of run 40 (+30.0 ps
on the same tree settings): the path is mostly the input's buffers along
the east strip and the flop's setup.


Trees
-----

The tree steps came out differently on each grade (``clock_tree.log``):

::

    800 MHz
    clock tree: gate u_ingress.u_aw_in_gate.u_icg with 108 port registers from 30.1 to 31.7 ps ahead at SS on a driver copy (earliest, predicted)
    clock tree: gate u_ingress.u_w_in_gate.u_icg stays, a copy of its driver would put it 21.3 ps ahead at SS
    clock tree: gate u_translate.u_walker.u_data_gate.u_icg with 120 port registers from -1.7 to 14.6 ps ahead at SS on a driver copy (earliest, predicted)
    clock tree: 158 gated branches against the registers that they feed, latest u_egress.g_entry_payload\[8\].u_gate.u_icg at 11.4 ps, 0 moved up
    1 GHz
    clock tree: gate u_ingress.u_aw_in_gate.u_icg stays, a copy of its driver would put it 23.3 ps ahead at SS
    clock tree: gate u_ingress.u_w_in_gate.u_icg with 576 port registers up to 21.6 ps ahead at SS (earliest, predicted)
    clock tree: gate u_translate.u_walker.u_data_gate.u_icg with 115 port registers from 17.6 to 18.9 ps ahead at SS on a driver copy (earliest, predicted)
    clock tree: 159 gated branches against the registers that they feed, latest u_egress.g_entry_payload\[24\].u_gate.u_icg at 8.1 ps, 0 moved up

The clock report put the port registers 34.0 ps (800 MHz, limit 40) and
27.6 ps (1 GHz, limit 30) from the mean at SS after repair, and 35.5 and
32.8 ps after routing on the flow's extraction.

Not run or open
---------------

* The drop sweep over eighteen bump alignments, on either grade. Eight cases
  on release 1.4's layout (0 to 38.88 um east, no shift north) gave at most
  1.02% on VDD, at the configuration's own VDD alignment, and 0.87% on VSS.
* The grade's hold at FF is met by 1.4 ps, under the flow's 4 ps margin.
* The drop sweep's ``ir_sweep`` rows stay in ``tb/pending``.

Hand-off
--------

``make handoff-check`` passed for both packages in the same clone: each
abstract equals release 1.1's (outline, 1,769 pins and their shapes, blocked
layers), eight copies read back in a small top with every pin reached, the
six constraint files of each package read with only the package and the
kit, and each timing model agrees with flat timing of its routed block
within bounds. Read with the package's constraints, the grade's worst hold
at FF is 0.6 ps and the 800 MHz part's 3.2 ps, where sign-off, which counts
from the registers' own clock arrivals, gives 1.4 and 3.3 ps.

Release runs
------------

With the records committed (390a5cd), ``signoff run ... --release`` in the
same clone gave SIGNOFF PASS under both configurations, 29 checks passed
each with the lock and the record among them.

Checks of the RTL change
------------------------

On the RTL change alone, outside this clone: the locked bench passed all 14
runs at 1.25 ns and at 1.0 ns, ``make lint`` and ``make test`` passed, the
synthesized netlists of both grades were proved equal to the RTL, and
``make bench-broken`` passed all 16 broken copies, with ``retimed_egress``
remade on the new egress (e1eb99e) and still passing. The four mutant draws
on the changed RTL gave release 1.4's counts: 29 of 30 and 17 of 20
(default), 27 and 19 (seed 2), 28 and 18 (seed 3), 30 and 18 (seed 4), with
the survivors listed in the README and none in the changed code. Timed from
the ready pins on the grade's synthesized netlists with ideal clocks,
``egr_awready`` went from 175.6 to 160.2 ps and ``egr_wready`` from 168.8 to
148.7 ps, and synthesis folds the pop back into the flops' enables, so the
plan's rule holds in the RTL but not structurally in the netlist.


