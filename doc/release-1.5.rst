=========================
smmu_write, release 1.5
=========================

Release 1.5 adds the 1 GHz grade of ``smmu_write`` beside the 800 MHz part.
Both are built from one RTL, one flow and one checkout, with the same
function, cycles, outline, pins, macros and M9 supply pins, so the top level
can take either copy unchanged:

* The egress readies now reach only load enables, gate enables and 2:1
  selects. Each count of the AW queue and W bank keeps its value less one and
  a non-zero flag in flops, and each read pointer its successor (b7adc38).
  This is the only RTL change, and it moves no cycle at the ports.
* The grade builds in ``build/1ghz/`` (``make GRADE=1ghz``), at a 1.0 ns core
  period, with the port registers held within 30 ps of the mean before
  routing (40 ps at 800 MHz). A port-register gate that cannot climb a whole
  level of the tree gets a copy of its driver, and a gated branch that lands
  over 10 ps after the registers that it feeds climbs toward them.
* Global routing keeps 10% of M7 in hand, since the 800 MHz layout with the
  egress change ended one M7 track over.
* The bench is release 1.4's after run 38, locked. Open items stand in
  ``tb/pending``.
* The count-compare assumption behind the seed-3 survivor is proved at the
  tracker's depth of 48 (run 39), with one counting step left to reasoning.

Release 1.4 remains buildable from its commit, 1d8c80b.

What was signed off
===================

The constraints derate the SRAMs' setup checks by 10%, as they derate
their hold checks, so every macro input is checked against 55 ps. Synthesis
reads the same constraints, so the released layouts are those of run 42.
Run 42 took a fresh clone of 4e64448 with an empty build folder, built both
layouts side by side (``make layouts THREADS=8``), and signed off each grade
(``make signoff-grade`` with and without ``GRADE=1ghz``,
``SIGNOFF_FLAGS=--record``), which runs the sign-off command, the project's
checks, the equivalence of the final netlist and the bench from a random
start. The sweep of eighteen bump alignments was not run to the end on
either grade (``tb/pending``).

Both grades gave SIGNOFF PASS with the lock (limits and bench) judged, in
the functional and scan-shift modes at SS, TT and FF with extracted
parasitics and 5% OCV, and with their goals met: 68.59 mW and 11,084.4 um2
at 800 MHz against 72 mW and 11,300 um2, 86.07 mW and 11,311.9 um2 at 1 GHz
against 90 mW and 11,400 um2. Each final netlist was proved equal to the RTL
with scan held off, and the bench passed from a random start at each
grade's period. The project's checks passed for both grades except the
800 MHz clock report before routing (see What stays open). With the
records committed (b384639), ``signoff run ... --release`` in the same clone
gave SIGNOFF PASS under both configurations, 29 checks passed each with the
lock and the record among them. ``make handoff-check`` passed for both
packages, each abstract equal to release 1.1's.

Release 1.4 against release 1.5
===============================

Figures are sign-off's unless the source names the flow or a project check.
Release 1.4's come from run 34 and release 1.5's from run 42. Every figure
that touches the SRAMs rests on their typical-only views and is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4, 800 MHz
     - Release 1.5, 800 MHz
     - Release 1.5, 1 GHz
   * - Core period
     - 1.25 ns
     - 1.25 ns
     - 1.0 ns
   * - Setup at SS / TT / FF (func)
     - +60.1 ps
     - +95.8 / +185.3 / +227.5 ps
     - +15.2 / +101.1 / +147.8 ps
   * - Hold at FF
     - +3.8 ps
     - +3.4 ps
     - +3.8 ps
   * - Port registers from the mean at SS (limit)
     - 41.6 ps (62.5 ps)
     - 45.5 ps (62.5 ps)
     - 31.5 ps (50 ps)
   * - Power on the bench workload (goal)
     - 68.6 mW (72 mW)
     - 68.59 mW (72 mW)
     - 86.07 mW (90 mW)
   * - Cell area (goal)
     - 11,052.3 um2 (11,300 um2)
     - 11,084.4 um2 (11,300 um2)
     - 11,311.9 um2 (11,400 um2)
   * - Static drop at the feed points, VDD / VSS
     - 1.02% / 0.83%
     - 1.02% / 0.78%
     - 1.27% / 0.98%
   * - Hold buffers (ceiling 3,000, flow's count)
     - 1,900
     - 2,736
     - 2,649
   * - SLVT share (project check, at most 28%)
     - pass
     - 3.2%
     - 4.3%
   * - Synthesized cells
     - 50,617
     - 50,765
     - 50,782
   * - Line and branch coverage
     - 99.69%, 99.66%
     - 99.70%, 99.67%
     - 99.70%, 99.67%
   * - Mutants, default draw
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The 800 MHz part has 836 hold buffers more than release 1.4, within the
ceiling. Its tree takes the grade's new steps with its own 40 ps limit: the
AW input gate got a driver copy, the read-data gate climbed a whole level,
and the W input gate stayed (run 42).

What stays open
===============

* The eighteen-alignment sweep of static drop on both grades, not run to the
  end (about 35 minutes and 6.7 GB a case). Sign-off's drop at the
  configuration's feed points, the worst of run 21's alignments, is given
  above.
* At 800 MHz the port register ``u_sync.pin_message[24]`` sits 44.5 ps from
  the mean at SS before routing, over the tree's own 40 ps limit, so the
  project's clock report fails there. Its driver copy is faster than the
  leaf whose delay the tree's prediction keeps (36.3 ps predicted). After
  routing it is 45.5 ps from the mean, inside sign-off's 62.5 ps.
* The grade's setup at SS is met by 15.2 ps (``egr_awready`` into the AW
  output gate's enable).
* Synthesis folds the egress pop back into the flops' enables, so the rule
  that an egress input reaches only enables and selects holds in the RTL
  but not structurally in the netlist.
* Review findings H6 to H11 on the new tree steps, none of which breaks a
  limit on these layouts (*smmu_write design review*, Review of the 1 GHz
  grade).
* Everything listed as open in the README.
