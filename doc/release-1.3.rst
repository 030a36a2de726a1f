=========================
smmu_write, release 1.3
=========================

Release 1.3 of ``smmu_write`` has the function of release 1.2, with
``CTRL.WALK_CACHE_OFF`` now written in the RTL rather than applied as a
metal-only change, and a new layout made from that RTL:

* The RTL is release 1.2's patched RTL, file for file (commit 575f746). The
  bench and model are those of the patched copy, and release 1.2's patches,
  configuration and metal-only targets have left the build. The metal-only
  stage and its checks stay in the flow for the next such change.
* The layout is made again from synthesis to GDS on release 1.1's floorplan:
  the 145.728 x 291.60 um die, the pins, the power grid, the macro
  placement, the 768 spares in 64 groups and the clock-tree plan. No flow
  setting was changed, since no report of this layout called for it. The
  abstract keeps release 1.1's outline, pins and layers, so a top level that
  placed release 1.1 or 1.2 takes release 1.3 unchanged.
* The bench now covers scan shift in traffic, errors of three or more bits
  and the events on which each macro may be enabled, and four survivors of
  the mutant draws are proved equal to the RTL or reasoned out
  (``runs/30_bench_completed.rst``). The specification states each of them
  (*smmu_write interface*, Scan shift and Errors of three or more bits;
  *smmu_write: stage-2 write translation block*, Macro enables).

What was signed off
===================

Run 31 took a fresh clone of 75efd6d beside the project, with an empty build
folder, and ran ``make signoff SIGNOFF_FLAGS=--record``, which built the
layout from synthesis, the hand-off package and the sign-off run
(``runs/31_release.rst``). Its gate-level check failed on a fault of the new
bench, fixed in 853b1b7; the clone pulled the fix and ran ``make signoff``
again, which rebuilt nothing of the layout and gave SIGNOFF PASS with the
lock judged, in the functional and scan-shift modes at SS, TT and FF with
extracted parasitics and 5% OCV. The project's checks passed, and the final
netlist was proved equal to the RTL with scan held off. The record was
committed (7e9c2e9). The release run, ``signoff run
signoff/smmu_write.toml --release``, was started in the same clone but
stopped, because ``make handoff-check`` run beside it at another thread
count rebuilt the layout from global placement under it. The layout was
rebuilt at the release's thread count, byte for byte as before, and the
repeated release run gave SIGNOFF PASS, 29 checks passed with the lock and
the record. ``make handoff-check`` passed on the rebuilt package.

Release 1.2 against release 1.3
===============================

Figures are sign-off's unless the run names the flow or a project check.
Release 1.2's come from its release run (run 27) and the measurements of run
28. Slacks are at 5% OCV with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2
     - Release 1.3
     - Source
   * - Setup, func, SS / TT / FF
     - +47.2 / +145.9 / +198.4 ps
     - +56.6 / +156.1 / +208.7 ps
     - sign-off slack
   * - Hold, func and shift, SS / TT / FF
     - +17.7 / +13.7 / +5.8 ps
     - +18.1 / +9.4 / +2.3 ps
     - sign-off slack
   * - Setup, shift, SS / TT / FF
     - 3.93 / 4.24 / 4.41 ns
     - 4.10 / 4.34 / 4.48 ns
     - sign-off slack
   * - Port registers from the mean clock arrival, ``clk_core``, func, SS /
       TT / FF (limit 62.5 ps)
     - 9.8 / 9.2 / 8.8 ps
     - 10.6 / 7.6 / 5.6 ps
     - sign-off clocks
   * - Static drop, VDD / VSS (limit 3% a rail, block's share 2%)
     - 1.68% / 1.34%
     - 1.68% / 1.34%
     - sign-off ir
   * - Power, bench workload, TT (with 4 mW a macro)
     - 88.6 mW
     - 88.6 mW
     - sign-off power
   * - Logic cells, buffers and ties aside
     - 51,338
     - 51,433
     - sign-off size
   * - Standard-cell area
     - 11,574.2 um2
     - 11,557.8 um2
     - sign-off placement
   * - Hold buffers
     - 4,452
     - 4,667
     - ``make area-report``
   * - Routed wire length
     - 641,334 um
     - 627,653 um
     - sign-off routing
   * - DRC
     - 0 judged on 90 of 450 windows; 73,263 in rules that stock blocks
       break too
     - 0 judged on 90 of 450 windows; 73,096 in those rules
     - sign-off drc
   * - Global-route overflow
     - 0
     - 0
     - global-route log
   * - Spares used
     - 13 of 768
     - 0 of 768
     - floorplan check
   * - Coverage, lines / branches
     - 99.7% / 99.7%
     - 99.7% / 99.7%
     - sign-off coverage
   * - Mutants, default draw, whole design / control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - sign-off mutants


The new layout gives 9.4 ps more setup slack at SS on a different worst path
(``egr_awready`` to the egress AW queue count), and 3.5 ps less hold slack at
FF, on the read master's data registers (``rdm_rdata[96]``), with 215 more
hold buffers. Both are inside their limits. The router's wire is 2.1% shorter.
The cells differ from release 1.2 by the register and its gates that the
metal change had built from spares: synthesis now maps them, and the 13
spares are back in their groups.

Power, area and hold buffers
============================

``make power-report``, ``make area-report`` and ``make hold-origin`` ran on
the new layout (run 31). Their tables in ``build/power/``, ``build/area/`` and
``build/hold/`` are the baseline for the power and area work to come; the
main lines are in the run record. The power of the routed layout at TT on the
bench's workload is 48.8 mW by OpenROAD's analysis (an estimate, with
typical-only SRAM views), of which the clock network takes 36.2 mW and the
SRAMs' clock pins 25.8 mW of that. Sign-off's 88.6 mW adds the
specification's 4 mW to each of the ten macros.

Open points and assumptions
===========================

Those of release 1.1 stand: typical-only SRAM views, so figures that touch
the SRAMs are estimates; DRC on 90 of 450 windows; the assumed bump plan;
hold buffers above the review's expected 2,000 to 4,000; the read-back
abutting copies only at their north edges. For this release:

* The seed-3 survivor at ``count_compare.sv:20`` is proved equal only under
  an assumption on its inputs, and the assumption rests on reasoning. The
  seed-4 survivor at ``smmu_tlb.sv:152`` is reasoning only, since its proof
  ran out of time.
* The unit-level macro checks run in the project's build of the bench, not
  in sign-off's bench, netlist runs or mutants, which hold only the rules
  that the ports show.
* The plan lists macro reads that the function does not need. They are left
  for a later RTL release.

Rebuilding
==========

``make signoff`` rebuilds the layout from a clean checkout, signs it off with
the project's checks and proofs, and builds the hand-off package in about
an hour on 8 cores. ``signoff run signoff/smmu_write.toml --release`` then
applies the release bars. ``make ci`` is the shorter test that CI runs.
