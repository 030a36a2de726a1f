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

Run 41 took a fresh clone of c9d48ec with an empty build folder, built both
layouts side by side (``make layouts THREADS=8``), and signed off each grade
(``make signoff-grade`` with and without ``GRADE=1ghz``, ``SIGNOFF_FLAGS=--record``),
which runs the sign-off command, the project's checks, the equivalence of the
final netlist and the bench from a random start. The grade's first sign-off
run was killed for memory while an alignment sweep ran beside it, and was run
again on its own in the same clone (``signoff run signoff/smmu_write_1ghz.toml
--record``). The sweep of eighteen bump alignments was not run to the end on
either grade (``tb/pending``).

Both grades gave SIGNOFF PASS with the lock (limits and bench) judged, in
the functional and scan-shift modes at SS, TT and FF with extracted
parasitics and 5% OCV, and with their goals met: 68.71 mW and 11,044.7 um2
at 800 MHz against 72 mW and 11,300 um2, 85.65 mW and 11,254.0 um2 at 1 GHz
against 90 mW and 11,400 um2. The project's checks passed for both, each
final netlist was proved equal to the RTL with scan held off, and the bench
passed from a random start at each grade's period. With the records committed (390a5cd), ``signoff run ... --release`` in the
same clone gave SIGNOFF PASS under both configurations, 29 checks passed
each with the lock and the record among them. ``make handoff-check`` passed for both packages, each abstract equal to release 1.1's.

Release 1.4 against release 1.5
===============================

Figures are sign-off's unless the source names the flow or a project check.
Release 1.4's come from run 34. Every figure that touches the SRAMs rests on
their typical-only views and is an estimate.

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
     - +59.7 / +170.3 / +225.8 ps
     - +33.8 / +115.1 / +155.2 ps
   * - Hold at FF
     - +3.8 ps
     - +3.3 ps
     - +1.4 ps
   * - Port registers from the mean at SS (limit)
     - 41.6 ps (62.5 ps)
     - 35.5 ps (62.5 ps)
     - 32.9 ps (50 ps)
   * - Power on the bench workload (goal)
     - 68.6 mW (72 mW)
     - 68.7 mW (72 mW)
     - 85.65 mW (90 mW)
   * - Cell area (goal)
     - 11,052.3 um2 (11,300 um2)
     - 11,044.7 um2 (11,300 um2)
     - 11,254.0 um2 (11,400 um2)
   * - Static drop at the feed points, VDD / VSS
     - 1.02% / 0.83%
     - 1.01% / 0.78%
     - 1.27% / 0.97%
   * - Hold buffers (ceiling 3,000, flow's count)
     - 1,900
     - 2,652
     - 2,771
   * - SLVT share (project check, at most 28%)
     - pass
     - 0.8%
     - 5.1%
   * - Synthesized cells
     - 50,617
     - 50,685
     - 50,704
   * - Line and branch coverage
     - 99.69%, 99.66%
     - 99.70%, 99.67%
     - 99.70%, 99.67%
   * - Mutants, default draw
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The 800 MHz part gained 752 hold buffers over release 1.4, within the
ceiling. Its tree takes the grade's new steps with its own 40 ps limit: the
AW and read-data gates got driver copies, and the W input gate stayed
(run 41).

What stays open
===============

* The eighteen-alignment sweep of static drop on both grades, not run to the
  end (about 35 minutes and 6.7 GB a case). Sign-off's drop at the
  configuration's feed points, the worst of run 21's alignments, is given
  above.
* The grade's hold at FF is met by 1.4 ps (``egr_awready`` into
  ``aw_out_valid``), under the flow's 4 ps margin.
* Synthesis folds the egress pop back into the flops' enables, so the rule
  that an egress input reaches only enables and selects holds in the RTL
  but not structurally in the netlist.
* Review findings H6 to H11 on the new tree steps, none of which breaks a
  limit on these layouts (*smmu_write design review*, Review of the 1 GHz
  grade).
* Everything listed as open in the README.
