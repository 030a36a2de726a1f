IR drop over bump alignments
============================

Run 08 passed the static drop at 1.43% with one bump pattern at one place
over the block. The block sits at sixteen places on the die, and a copy may
be mirrored, so the top's bumps can lie anywhere over it. We ran sign-off's
IR check (``--only ir``) on run 08's routed layout (57b715f, the same
``final.def``, GDS and synthesized netlist that run 08 signed off) with the
bump pattern moved, and once with every M9 strap fed along its whole length
as the top's own straps feed the block's pins. Each case is a copy of the
sign-off configuration whose sources ``signoff/bump_sources.py`` wrote with
``--shift-x`` and ``--shift-y`` (or ``--straps``), run on CPUs 13 and 14.

The pattern is 16 um pads in a checkerboard, rows 50 um apart and each rail's
bumps 51.84 um apart across. Half a bump pitch across (25.92 um) is four
strap pitches, so it leaves every pad centred on a strap, and we added shifts
of half a strap pitch (3.24 um), where a pad covers two straps of its rail in
place of three.

Results
-------

Shifts are east and north of run 08's pattern. Each drop is at the register
file of the sync unit named, ``u_sync.u_complete_count`` (count) or
``u_sync.u_issue_count`` (issue), except where a cell is named.

======================  =====================  ===========================  ==============================
Shift (um)              VDD                    VSS                          Folder
======================  =====================  ===========================  ==============================
0, 0 (run 08)           1.43%, 10.0 mV,        1.17%, 8.2 mV,               h4_signoff_present
                        count                  count
25.92, 0                1.59%, 11.1 mV,        1.14%, 8.0 mV,               h4_signoff_shift_x
                        count                  count
0, 25                   1.50%, 10.5 mV,        1.20%, 8.4 mV,               h4_signoff_shift_y
                        issue                  issue
25.92, 25               1.48%, 10.4 mV,        1.17%, 8.2 mV,               h4_signoff_shift_xy
                        count                  issue
3.24, 0                 1.49%, 10.5 mV,        1.33%, 9.3 mV,               h4_signoff_strap_half
                        count                  issue
29.16, 0                **1.75%, 12.2 mV**,    1.22%, 8.6 mV,               h4_signoff_shift_x_strap_half
                        count                  count
3.24, 25                1.64%, 11.5 mV,        1.31%, 9.1 mV,               h4_signoff_shift_y_strap_half
                        issue                  count
29.16, 25               1.67%, 11.7 mV,        **1.33%, 9.3 mV**,           h4_signoff_shift_xy_strap_half
                        count                  issue
every M9 strap, whole   0.86%, 6.0 mV,         0.68%, 4.8 mV,               h4_signoff_m9_pins
length                  count                  ``clkbuf_2_0_0_clk_core``
VDD 29.16, 0 and        1.74%, 12.2 mV,        1.33%, 9.3 mV,               h4_signoff_committed
VSS 29.16, 25           count                  issue
(configuration of
fe4c51b)
======================  =====================  ===========================  ==============================

Folders are under ``/var/cache``. The worst VDD case, from sign-off's
report and the solver's log:

::

    PASS  ir           2 of 2 items passed, 598 s
        note: static, with ideal supplies: VDD at the 99 points of power.sources; VSS at the 108 points of power.sources
    drop/VDD 1.7451 % (at most 3), 12.2 mV at u_sync.u_complete_count.u_macro (72.868, 44.304)
    Worstcase IR drop: 1.22e-02 V
    Average IR drop  : 1.66e-03 V

Where the drop lies
-------------------

Every case passed the 3% limit with at least 8.8 mV in hand, so the grid of
run 08 stays as it is and the flow was not rerun.

About half of the worst drop lies between M9 and the register files, and
does not move with the bumps: fed along every M9 strap, VDD still loses
6.0 mV there. Each register file draws 8.5 mW (4.5 mW from the workload and
the 4 mW of the limits) over 19 VDD bars on M4. The solver draws each bar's
current at the middle of the macro, and the largest currents near it are the
same 0.38 mA on every bar, between x 70.75 and 72.87 um. The bar's 5.1 ohm/um
over 2 to 4 um and the 14-cut stacks give the 6 mV.

The rest is the spreading from the bumps' feed points through M9 and M8, 4 to
6 mV. It is largest when the nearest VDD pads lie about 20 um east and 30 um
north of the register files and cover two straps each (shift 29.16, 0).
There the largest currents near the register file are on the M9 straps at
x 89.6 and 70.6 um (1.5 and 1.1 mA), and the largest through one V8 row of
the net is 0.38 mA.

Sign-off configuration
----------------------

``signoff/smmu_write.toml`` now feeds each rail at its own worst alignment:
VDD with the pattern shifted 29.16 um east, and VSS 29.16 um east and 25 um
north (``bump_sources.py --shift-vdd 29.16 0 --shift-vss 29.16 25 --config
signoff/smmu_write.toml``, fe4c51b). Each rail is solved on its own, with
only its own sources, so pairing two alignments gives each rail its worst
found case. The IR check with that configuration, on run 08's layout and the
testbench of fe4c51b, gave 1.74% (12.2 mV) on VDD and 1.33% (9.3 mV) on VSS,
so the next whole sign-off run should report about 1.74% in place of run
08's 1.43%. The small change from 1.75% is the testbench's workload, whose
power fell from 89.8 to 87.9 mW after run 08. For VSS the two worst cases
differ by little (1.329% at 29.16, 25 against 1.327% at 3.24, 0).

Not checked
-----------

* Only the eight alignments above were run, not a continuous sweep. Other
  offsets, such as a quarter of a strap pitch, may give a little more.
* The bumps are ideal sources. The top's own drop, the bumps' and package's
  resistance and any other bump pattern are not modelled.
* The drop is static. Dynamic drop and current density were not judged.
* The SRAM power comes from typical-only views and the 4 mW of the limits,
  so these figures are estimates.
* The run 08 alignment was run from the working copy at 1205795, and the
  other alignments from a clean checkout of 1205795. Its figures equal
  run 08's to the last digit.
