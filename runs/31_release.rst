Release 1.3 from a fresh clone
==============================

Run 31 cloned 75efd6d into an empty folder beside the project, with an empty
build folder, and ran ``make signoff THREADS=8 PNR_CPUS=0-7
SIGNOFF_FLAGS=--record`` (20:52 to 21:04 UTC for synthesis and the layout).
Make took the rolled-in RTL from synthesis to GDS on release 1.1's
floorplan, built the hand-off package and ran sign-off. That first sign-off
failed in the gate-level check alone (``FAIL gatesim 0 of 24 items
passed``): every netlist run stopped at the first egress beat,

::

    ERROR cycle 536: egress W of write 0 beat 0: data or strobes differ
    (strobe ffffffffffffffff expected ffffffffffffffff, data[63:0]
    c92aa3181efee872 expected d2d4a826...)

The block's data were right. The ecc run's new table of stored flips was
read in the same expression that tested whether a beat had an entry, which
created the entry, and under the random start of the netlist runs its value
was random, so every beat was expected with flipped bits. The RTL bench
starts from zero and did not show it; the RTL bench run with
``+verilator+rand+reset+2`` failed in the same way. The lookup now tests
first and reads after (853b1b7). The clone pulled that commit and ran ``make
signoff`` again, which rebuilt nothing of the layout and ran sign-off and
the project's checks (22:08 UTC, sign-off 40 minutes).

The routed DEF, the final netlist and the synthesized netlist are byte for
byte those of the development build of the same commit on this machine, so
the tables of ``make power-report``, ``make area-report`` and ``make
hold-origin`` and the pictures in ``doc/images/`` are of this layout.

================================  ==========================================
Step                              Result
================================  ==========================================
``signoff/smmu_write.toml``       SIGNOFF PASS, 28 checks passed (lock
                                  judged; frozen, antenna, rebuilt, levels,
                                  faults not applicable; record written)
own checks                        four-state (RTL and final), SLVT share
                                  (1.4%), scan shift of 17 chains, banned
                                  cells in every stage and the GDS,
                                  floorplan placed and routed, clock
                                  report, the project's bench build (12 of
                                  12 runs), acknowledge and mutant proofs:
                                  pass
final equivalence                 EQUIVALENT (exit 0), scan held off
``signoff ... --release``         first run stopped (below); repeated run
                                  SIGNOFF PASS, 29 checks passed, record
                                  20 of 20
hand-off                          ``make handoff-check THREADS=8`` after
                                  the rebuild: abstract equal to release
                                  1.1's (outline, 1,769 pins, layers), six
                                  constraint files read with only the
                                  package and the kit, slacks within bounds
================================  ==========================================

The release run
---------------

The record was committed (7e9c2e9) and pulled into the clone, and
``signoff run signoff/smmu_write.toml --release`` started at 22:42 UTC.
Beside it, ``make handoff handoff-check THREADS=4`` was started at 23:01.
The flow stamps each stage with its thread count, so make redid the layout
from global placement with four threads, and deleted the routed files under
the running release check. Both were stopped at 23:09. The layout was rebuilt
with ``THREADS=8`` (``make handoff gds THREADS=8 PNR_CPUS=0-7``), and the
release run repeated on it (23:13 to 23:43 UTC): SIGNOFF PASS, 29
checks passed, the record 20 of 20. The routed DEF and final netlist of the
rebuild are byte for byte those of the first build. Every later make in the
clone names the release's thread count.

Layout
------

No flow setting was changed from release 1.1: the floorplan check and the
routed floorplan check passed with the die of 145.728 x 291.60 um, 53.4%
starting utilization, the ten macros in place and the 17 scan chains, and
``make handoff-check`` found the abstract equal to release 1.1's (outline,
1,769 pins, layers). Global routing ended with no overflow
(``Total 5408669 1138637 21.05% 0 / 0 / 0``), and detailed routing with 0
violations. No report of this layout called for a change. The hold slack at
FF fell from +5.8 to +2.3 ps, on the read master's data registers:

::

    hold/func/FF  0.002322 ns (at least 0), rdm_rdata[96] to
                  u_translate.u_walker.read_data[96]$_DFF_P_/D
    setup/func/SS 0.056566 ns (at least 0), egr_awready to
                  u_egress.awq_count[2]$_SDFF_PP0_/D

Both are inside their limits. The hold path is a port register whose hold
buffers were placed before routing, and 215 more hold buffers than release
1.2 went in, most of them behind ``ing_wdata`` (see the baseline below).

Figures beside release 1.2
--------------------------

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


Power, area and hold-buffer baseline
------------------------------------

``make area-report``, ``make hold-origin`` and ``make power-report`` ran on
the development build, whose layout is byte for byte this one (power from
the bench workload of 5e691e8, 8,073 core cycles). Their tables are in
``build/area/``, ``build/hold/`` and ``build/power/``; these are the lines
the power and area work starts from.

::

    hold buffer        4667   363.4 um2   0.88% of core
    clock tree, buffer  933   215.8 um2;  clock gates 157, 104.7 um2
    standard cells without fill 72604, 11727.5 um2; cells and macros over the core 60.28%
    power table: 48.769 mW at TT, activity on 100.00% of the pins
    SRAM macros (estimate)  27.922 mW  57.3%;  registers 9.503 mW  19.5%
    clock network (estimate) 36.156 mW, of it SRAM clock pins 25.824 mW
    Idle clock: clock-pin power on cycles with the enable low, 15.854 mW in all
    hold buffers: register from input port 3540, scan input from register 622,
                  SRAM input 393, register from register 47, scan input from port 45
    before input ports: ing_wdata 2392, ing_wstrb 307, rdm_rdata 261, ing_awaddr 192

Release 1.2 (run 28) drew 48.8 mW by the same analysis, with 3,522 hold
buffers at input-port registers and 453 at SRAM inputs. The what-if runs of
``make hold-origin`` again point at the hold uncertainty (2,771 buffers
without it) and at the slack kept in hand (3,784 without it); neither was
changed.

Not run or open
---------------

* The seeded mutant draws ran on the bench of 273b412, before the fix of
  the flip lookup (run 30).
* The power table was made with the bench of 5e691e8, whose workload ran
  8,073 cycles in the power window; the completed bench changes the
  workload's random stream slightly (6,853 measured cycles against 6,867).
  Sign-off's power, 88.6 mW, is from the completed bench.
* Hold buffers (4,667) stay above the 2,000 to 4,000 of review finding R21.
* The layout pictures were drawn from the development build's routed DEF,
  which is byte for byte this run's.
