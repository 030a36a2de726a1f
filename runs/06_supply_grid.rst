Supply grid and IR drop
=======================

Run 05 failed the static IR drop at 44.6%, against 3% per rail. To find the
cause without a full route, we ran OpenROAD's drop analysis on the placed
database with the resistances that sign-off uses for ASAP7 (1.27 ohm a
square on M1, 0.40 on M8 and M9, 17 ohm a cut on V1 to V3, 6.3 on V8), 4.5 mW
in each macro and a uniform 0.2 input activity for the cells. These are
estimates for finding the weak spots, not sign-off figures.

::

    Worstcase IR drop: 9.94e-02 V
    Percentage drop  : 14.20 %
    worst: u_sync.u_issue_count.u_macro (72.9, 16.1), u_sync.u_complete_count.u_macro (72.9, 44.3)
    largest currents: M9 at x = 70.12 and 76.60 um, 6.5 mA each, from y = 62 um down to 2 um

The two register files of the sync unit were fed only from the ends of the
two M9 straps above them, 60 um long, because the M8 straps stopped short of
the register files. The M8 straps were also narrow (0.288 um) and 24 rows
apart, so the current of a bump could hardly spread across the straps of its
rail, and the cells west of the data buffer column sat 20 to 29 mV down.

Fixes
-----

Each step was judged with the same analysis on the placed design.

============================================================  ==========  ==========
Step                                                          VDD drop    VSS drop
============================================================  ==========  ==========
M8 strap 0.288 um wide on every 24th rail (run 05 grid)       14.2%
M8 strap 0.23 um wide over every rail, cut around the         3.03%
macros' stacks of the other net
bumps fed as 16 um pads, three points on each M9 strap        2.40%
under the pad, in place of one point a bump
macro grid halo 0.5 um in place of 2 um                       1.81%       2.37%
V8 rows where M8 and M9 straps of one net cross over a macro  1.81%       1.54%
============================================================  ==========  ==========

With the 2 um halo that placement also uses, pdngen removed 442 stacks of
the VDD strap at x = 31.2 um beside the data buffer column (PDN-0195), so
those rows were fed from 6.5 um further away. The macro grid now keeps only a
0.5 um halo. The bump model follows the top level's plan of 16 um pads in a
checkerboard, and signoff/bump_sources.py writes the points into the sign-off
configuration.

Sign-off
--------

The full sign-off run on the routed layout with this grid (RTL and flow as
of 8ac6864) passed the drop:

::

    PASS  ir           2 of 2 items passed
    ir_drop_pct 1.43, ir_drop_mv 10.0, at u_sync.u_complete_count.u_macro (72.87, 44.30); VSS 8.2 mV
    FAIL  drc          3 of 4 items passed
    fail rule/M7.W.2: 305 of 'Max. horizontal width of M7 : 640nm' at (53.92, 28.85), (99.28, 213.94) ...

All 305 markers lie on the stacks from the macros' M4 bars to M9, which
pdngen built 14 cuts across, so their M7 pads were 1.6 um wide on a vertical
layer. The macro stacks are now four cuts across, and a stack's M7 pad is
0.43 um wide. Other figures of this run: setup +86 ps (func, SS), hold
+6.5 ps (func, FF), power 90.7 mW, clock latency 320 ps, skew 40 ps.
