=========================
smmu_write, release 1.2
=========================

Release 1.2 of ``smmu_write`` adds one control bit, ``CTRL.WALK_CACHE_OFF``,
which turns off the walker's use of the walk cache so that software can run
every walk from memory (*smmu_write interface*, sections Registers and
Caching). It is made in metal only on the routed layout of release 1.1:

* The RTL, bench and reference model of release 1.1 stay as they are, and
  ``make`` still rebuilds release 1.1's routed database byte for byte. The
  change is a set of patches in ``eco/walk_cache_off/`` that ``make`` applies
  to a copy: the model first, then the RTL (one register, its write and
  read-back, and the gate on the two walk-cache hits), then the bench.
* ``make eco`` finds the nets that the change joins by their function in
  release 1.1's netlist, takes 13 spare cells of groups 44 and 39, and
  reroutes 24 nets on M2 to M7. No cell is added, removed, resized or moved
  (*smmu_write: stage-2 write translation block*, section Release 1.2).
* The change has its own sign-off configuration,
  ``signoff/smmu_write_eco1.toml``, with the same locked limits, a frozen
  check against release 1.1's routed DEF and goals of its own.
* The specification and the plan of the change were reviewed before any
  layout work (*smmu_write design review*, W1 to W9).

What was signed off
===================

Run 27 took a fresh clone with an empty build folder and ran ``make signoff
SIGNOFF_FLAGS=--record``, which rebuilt release 1.1's layout, applied the
change, ran sign-off on both configurations with the project's checks on
both layouts, and built the hand-off package (``runs/27_release.rst``). The
release run, ``signoff run signoff/smmu_write_eco1.toml --release``, was
run in the same clone afterwards, on a3531ba, and gave SIGNOFF PASS. Both sign-off runs of ``make signoff`` gave SIGNOFF PASS, in the
functional and scan-shift modes at SS, TT and FF with extracted parasitics
and 5% OCV. The goals of the change held: cells added, removed, resized and
moved 0, nets rerouted 24, and the bench's 16 and 72 reads of the fixed
sequence of misses.

Release 1.1 against release 1.2
===============================

Figures are sign-off's unless the run names the flow or a project check.
Both columns come from run 27, which signed off both layouts from one clone;
release 1.1's match those of its release run (run 23).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1
     - Release 1.2
     - Run
   * - Setup, func, SS / TT / FF
     - +46.8 / +145.6 / +198.4 ps
     - +47.2 / +145.9 / +198.4 ps
     - 27 (sign-off slack)
   * - Hold, func, SS / TT / FF
     - +17.3 / +13.5 / +5.8 ps
     - +17.7 / +13.7 / +5.8 ps
     - 27
   * - Setup, shift, SS / TT / FF
     - 3.93 / 4.24 / 4.41 ns
     - 3.93 / 4.24 / 4.41 ns
     - 27
   * - Hold, shift, SS / TT / FF
     - +17.3 / +13.5 / +5.8 ps
     - +17.7 / +13.7 / +5.8 ps
     - 27
   * - Port registers from the mean clock arrival, ``clk_core``, func, SS /
       TT / FF (limit 62.5 ps)
     - 9.8 / 9.2 / 8.8 ps
     - 9.8 / 9.2 / 8.8 ps
     - 27 (sign-off clocks)
   * - Static drop, VDD / VSS (limit 3% a rail, block's share 2%)
     - 1.68% / 1.34%
     - 1.68% / 1.34%
     - 27
   * - Logic cells, buffers and ties aside
     - 51,338
     - 51,338
     - 27 (sign-off size)
   * - Spares left by kind
     - NAND2 128, NOR2 128, INV 128, AOI21 64, OAI21 64, XOR2 64, BUFx2 64,
       BUFx4 64, flop 64
     - NAND2 126, NOR2 124, INV 125, AOI21 62, OAI21 64, XOR2 64, BUFx2 64,
       BUFx4 63, flop 63
     - 27 (floorplan check)
   * - Hold buffers
     - 4,452
     - 4,452
     - 27 (unchanged cells)
   * - Power, bench workload, TT
     - 88.6 mW
     - 88.6 mW
     - 27
   * - DRC
     - 0 markers judged on 90 of 450 windows; 73,261 in rules that stock
       blocks break too
     - 0 markers judged on 90 of 450 windows; 73,263 in those rules
     - 27
   * - Nets rerouted from release 1.1
     - none
     - 24
     - 27 (sign-off frozen)
   * - Cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0
     - 27 (sign-off frozen)
   * - Walk reads of the fixed sequence, bit at 0 / 1
     - no such bit
     - 16 / 72
     - 27 (bench run walk_cache)

The two worst setup paths and the worst hold paths are untouched by the
change. Their slack at func SS and TT moved by 0.2 to 0.4 ps between the
layouts, which the rerouted wires nearby can give through their coupling;
it was not traced further. The slack of every rerouted net, before and after,
is in run 26.

Open points and assumptions
===========================

Those of release 1.1 stand (typical-only SRAM views, DRC on 90 of 450
windows, the assumed bump plan, 4,452 hold buffers, the read-back abutting
copies only at their north edges, four surviving mutants of release 1.1's
RTL). For the change:

* The spare flop that holds the new bit never changes in the equivalence
  tool's random runs, so it could not be paired with the RTL register by its
  behaviour. The checker's copy of the netlist gives it the RTL register's
  name, which guides the proof without weakening it (``tools/README.rst``).
* The read-back joins the only net that carries "address not 0", which
  starts 46.8 um from group 39, beyond the plan's spare reach. Its paths keep
  327 ps of setup (review finding W2).
* 13 of the 768 spares are used. Group 44 has no gate left but its OAI21,
  XOR2 and BUFx2, so a later fix near the walker's hit logic takes cells
  from the neighbouring groups 41 and 43.
* Release 1.2 keeps release 1.1's ``ID`` value, so software finds the bit by
  writing it and reading it back.

Rebuilding
==========

``make signoff`` rebuilds release 1.1's layout, applies the change, and signs
off both, with the hand-off package of release 1.2, in about two hours on 8
cores. ``signoff run signoff/smmu_write_eco1.toml --release`` then applies the
release bars to the change. ``make ci`` is the shorter test that CI runs.
