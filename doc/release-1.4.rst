=========================
smmu_write, release 1.4
=========================

Release 1.4 of ``smmu_write`` has the function, outline and pins of release
1.3, and recovers power and area:

* Every SRAM's clock is gated with the macro's own enable in its wrapper (a
  register file each clock with its port's enable), so the clock pins toggle
  only on accesses. Rarely changing registers got clock gates too: the valid
  bits of the context and walk caches, the TLB's replacement bits, the sync
  unit's message queue and table entries and the tracker responses.
* The W output bank has seven entries instead of eight. The plan now
  derives the credit loop cycle by cycle (*smmu_write: stage-2 write
  translation block*, The data path), and seven is the least for one beat a
  cycle.
* The clock tree is built with each macro pin in its gate's place, so the
  macros keep their lead with the gate's delay in their clock. The
  registers that take an input port are clocked ahead of the mean, each
  group from the highest net of its branch that keeps it within 40 ps of the
  mean at SS. Hold repair keeps no reserve at ends that already meet its
  margin, and synthesis keeps the best of four draws.
* The bench is release 1.3's, locked. The changed plan was read by a
  reviewer with no part in it, and its findings G1 to G10 are in
  *smmu_write design review*, Review of release 1.4.

The RTL is frozen at 7c6b4cf.

What was signed off
===================

Run 34 took a fresh clone of main beside the project, with an empty build
folder, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which
built the layout from synthesis, the hand-off package and the sign-off run
(``runs/34_release.rst``). On the first clone sign-off passed, but the
project's scan shift check found seven chains cut: the TLB's new gate took
``scan_en`` through an implicit net, which synthesis tied low. The unit now
has the port (7c6b4cf), and ``make lint`` in CI fails on an implicit net. On
a second clone (5211b4c) sign-off gave SIGNOFF PASS with the lock (limits and
bench) judged, in the functional and scan-shift modes at SS, TT and FF with
extracted parasitics and 5% OCV, and both goals of this release met. The
project's checks, the equivalence of the final netlist and the bench from a
random start passed. With the record committed (7e5291b) and the notes
pulled (1d8c80b), ``signoff run signoff/smmu_write.toml --release`` in the
same clone gave SIGNOFF PASS, 29 checks passed with the lock and the record,
and ``make handoff-check`` passed with the abstract equal to release 1.1's.

Release 1.3 against release 1.4
===============================

Figures are sign-off's unless the source names the flow or a project check.
Release 1.3's come from run 31 and, for the flow's tables, from run 32 on the
same bench. Power by class is OpenROAD's analysis of the routed layout at TT
on the bench's workload (``make power-report``), and every figure that
touches the SRAMs rests on their typical-only views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3
     - Release 1.4
     - Source
   * - Power, bench workload, TT (with 4 mW a macro); goal at most 72 mW
     - 88.6 mW
     - 68.6 mW
     - sign-off power
   * - Power of the layout itself, TT
     - 48.77 mW
     - 28.76 mW
     - flow power table
   * - of it SRAMs (their clock pins)
     - 27.92 mW (25.82)
     - 11.62 mW (9.97)
     - flow power table
   * - of it clock tree buffers and gates
     - 4.39 mW
     - 3.63 mW
     - flow power table
   * - of it registers (their clock pins)
     - 9.50 mW (5.94)
     - 8.01 mW (4.87)
     - flow power table
   * - of it logic, repair, port and hold buffers
     - 6.89 mW
     - 5.44 mW
     - flow power table
   * - Standard-cell area, taps aside; goal at most 11,300 um2
     - 11,557.8 um2
     - 11,052.3 um2
     - sign-off goals
   * - of it logic of synthesis
     - 10,062.1 um2
     - 9,823.1 um2
     - ``make area-report``
   * - of it repair and port buffers
     - 712.3 um2
     - 724.7 um2
     - ``make area-report``
   * - of it hold buffers
     - 363.4 um2
     - 157.8 um2
     - ``make area-report``
   * - of it clock tree buffers and gates
     - 320.5 um2
     - 246.7 um2
     - ``make area-report``
   * - Hold buffers (project's ceiling 3,000)
     - 4,667
     - 1,900
     - hold buffer check
   * - Setup, func, SS / TT / FF
     - +56.6 / +156.1 / +208.7 ps
     - +60.1 / +158.8 / +210.0 ps
     - sign-off slack
   * - Hold, func and shift, SS / TT / FF
     - +18.1 / +9.4 / +2.3 ps
     - +12.6 / +10.9 / +3.8 ps
     - sign-off slack
   * - Setup, shift, SS / TT / FF
     - 4.10 / 4.34 / 4.48 ns
     - 4.05 / 4.33 / 4.48 ns
     - sign-off slack
   * - Port registers from the mean clock arrival, ``clk_core``, func, SS /
       TT / FF (limit 62.5 ps)
     - 10.6 / 7.6 / 5.6 ps
     - 41.6 / 31.2 / 25.8 ps
     - sign-off clocks
   * - Clock slew at TT (limit 60 ps)
     - not recorded
     - 39.0 ps
     - sign-off clocks
   * - Static drop, VDD / VSS (limit 3% a rail, block's share 2%)
     - 1.68% / 1.34%
     - 1.02% / 0.83%
     - sign-off ir
   * - Logic cells, buffers and ties aside
     - 51,433
     - 50,456
     - sign-off size
   * - Routed wire length
     - 627,653 um
     - 628,772 um
     - sign-off routing
   * - DRC
     - 0 judged on 90 of 450 windows; 73,096 in rules that stock blocks
       break too
     - 0 judged on 90 of 450 windows; 74,344 in those rules
     - sign-off drc
   * - Global-route overflow
     - 0
     - 0
     - global-route log
   * - Beats a cycle, workload
     - 1.00
     - 1.00
     - sign-off goals
   * - Coverage, lines / branches
     - 99.7% / 99.7%
     - 99.7% / 99.7%
     - sign-off coverage
   * - Mutants, default draw, whole design / control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - sign-off mutants

The SRAM saving rests on the kit's views, which charge 1.345 pJ at every
clock edge whatever the enable. A compiled SRAM that gates its own array on
the enable would save less, so the power figures are estimates. Setup at SS
moved by +3.5 ps. The port registers now lead the mean by design, which is
where their figure comes from; the worst is an ``inv`` register at 41.6 ps
at SS, 20.9 ps inside the limit. Hold at SS fell from +18.1 to +12.6 ps, on
``scan_in[16]``, a port of the ring's chain. The repair and port buffers are
the one class that grew (by 12.4 um2), after a synthesis whose logic came out
239 um2 smaller.

Hold buffers
============

``make hold-origin`` on the release's layout puts 1,701 hold buffers at
registers that take an input port (3,540 in release 1.3), 127 at scan inputs
fed by a register (622), 39 behind ``scan_in`` (45) and none at an SRAM input
(393). ``ing_wdata`` still has 942 of them (2,392), since the W input
register sits behind its clock gate and its lead is bound by the earliest of
its registers. The count moves with each tree: the development layouts of
run 33 had 2,597 to 3,388.

Open points and assumptions
===========================

Those of release 1.3 stand: typical-only SRAM views, so figures that touch
the SRAMs are estimates; DRC on 90 of 450 windows; the assumed bump plan;
the read-back abutting copies only at their north edges; the seed-3 survivor
at ``count_compare.sv:20`` proved only under an assumption, and the seed-4
survivor at ``smmu_tlb.sv:162`` (formerly line 152) reasoned only. For this
release:

* Behind its gate a macro's outputs keep the last read's data, and a
  register file's read clock has no idle edge, so the locked bench can no
  longer show a consumer that takes read data a cycle late (review finding
  G5). The consumers' RTL is release 1.3's, whose bench showed the changing
  pattern on every idle edge.
* A macro's chip enable and its gate take the same signal, and the gated
  registers keep their load enables, so a mutant that widens either one is
  equal to the design (finding G6). The seed-3 draw has one such survivor, at
  ``sram_cnt_64x64.sv:40``.
* The port registers lead by up to 41.6 ps at SS against the 62.5 ps window.
  The development layouts reached 52.0 ps, so a change to the tree has about
  10 ps of room there.
* Hold is met by 3.8 ps at FF, and the hold buffer count moved between 1,900
  and 3,388 over the layouts of this release, with the tree that each one
  got.

Rebuilding
==========

``make signoff THREADS=8`` rebuilds the layout from a clean checkout, signs
it off with the project's checks and proofs, and builds the hand-off
package. ``signoff run signoff/smmu_write.toml --release`` then applies the
release bars. ``make ci`` is the shorter test that CI runs, in about 19
minutes. Every make in one build folder must use the same ``THREADS``,
since the stage stamps include it.
