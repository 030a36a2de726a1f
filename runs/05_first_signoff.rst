First full sign-off
===================

The first complete sign-off run, in both modes and at all three corners, was
made on the routed layout of run 04 (netlist synthesized from the RTL of
3f5e340). Its verdict was FAIL. Only the figures below were kept from its
report.

==================  ======================================================
Check               Result
==================  ======================================================
slack               setup +80 ps (func, SS), hold +0.6 ps (func, FF),
                    shift setup +4.17 ns
clocks              latency 298 ps, skew 34 ps, clock slew 36 ps
power               89.7 mW
routing             0 router violations, 576 mm of wire
ir                  FAIL, 44.6% (312 mV)
drc                 FAIL, 236 markers in rules that stock blocks keep clean
design              FAIL, the flow's make include had been renamed
rtl                 FAIL, the layout was older than the last RTL change
mutants             FAIL, run on a bench older than the error-injection run
record              ERROR, no runs/signoff.csv yet
==================  ======================================================

All other checks passed: lock, bench, coverage, gatesim, size, equiv,
structure, crossings, placement, macros, grid, lvs, corners, parasitics,
electrical, sdc, constrained, exceptions and goals.

The design, rtl and mutants misses needed no change to the layout: the
configuration was corrected, and the next run starts from the current RTL
and bench. The IR drop and the DRC markers are taken up in run 06.
