Release 1.4 from a fresh clone
==============================

Run 34 cloned main into an empty folder beside the project, with an empty
build folder, and ran ``make signoff THREADS=8 PNR_CPUS=0-7
SIGNOFF_FLAGS=--record``. It took two clones.

The first clone (0541986) built a layout byte for byte that of run 33's
trial 8 and gave SIGNOFF PASS, with power at 69.07 mW and cell area at
11,095.7 um2. The project's scan shift check then failed on seven of the 16
``clk_core`` chains:

::

    chain  9 on clk_core: FAIL, scan_out never repeats scan_in within 2166 pulses
    ...
    chain 15 on clk_core: FAIL, scan_out never repeats scan_in within 2166 pulses

The result was the same with the cells' specify delays, so it was no race of
the zero-delay run. In the netlist the TLB's new replacement-bit gate had its
test enable tied low: ``smmu_tlb`` had no ``scan_en`` port, the RTL named
``scan_en`` all the same, and the tools took it for an implicit net, which
synthesis tied to 0. The 256 replacement bits then stood still in shift
mode. Sign-off's checks hold ``scan_en`` at 0 and did not see it, and the
bench's core_reset run, which shifts in the middle of traffic, passed with
it. The unit now takes
``scan_en`` through a port (7c6b4cf), and ``make lint``, which CI runs,
fails on an implicit net or an open port: it failed (exit 2) on the RTL before
the fix and passes after it. That commit freezes the RTL of release 1.4.

The second clone (5211b4c) built the layout again from synthesis. The one
changed net moved synthesis, and so the layout, a little:

========================  ============  =============
Figure                    First clone   Second clone
========================  ============  =============
Synthesized cells         50,172        50,617
Cell area (sign-off)      11,095.7 um2  11,052.3 um2
Power (sign-off)          69.07 mW      68.56 mW
Hold buffers              2,644         1,900
Setup, func, SS           +57.2 ps      +60.1 ps
Hold, FF                  +4.0 ps       +3.8 ps
Port registers, SS        51.9 ps       41.6 ps
========================  ============  =============

On the second clone sign-off gave SIGNOFF PASS, 28 checks passed with the
lock judged, the functional and scan-shift modes timed at SS, TT and FF with
extracted parasitics and 5% OCV, and both goals met (``power_mw`` 68.56 of
at most 72, ``cell_area_um2`` 11,052.3 of at most 11,300). The project's
checks passed: the four-state runs, the SLVT share, the scan shift of all 17
chains, the hold buffers (1,900 of at most 3,000), the floorplan and banned
cells, and the final netlist proved equal to the RTL with scan held off.
``make power-report area-report hold-origin`` then ran in the same clone.

The record was committed (7e5291b), and the clone pulled it with the release
notes (1d8c80b), which rebuilt nothing. ``signoff run
signoff/smmu_write.toml --release`` there gave SIGNOFF PASS with 29 checks
passed, the lock and the record (20 of 20) among them. ``make handoff
handoff-check THREADS=8`` then passed: the abstract is equal to release
1.1's, and the six constraint files of the package read cleanly with only
the package and the kit.

::

    abstract: pass, outline, 1769 pins and their shapes, and the blocked layers equal checks/abstract_release_1_1.txt
    handoff read: func  slow    read cleanly, worst setup 60.1 ps, hold 12.6 ps
    handoff read: func  fast    read cleanly, worst setup 210.5 ps, hold 3.8 ps
    handoff read: shift fast    read cleanly, worst setup 4479.2 ps, hold 3.8 ps
    slack compare: model against flat within bounds, written to build/handoff_check/models.rpt
    slack compare: package against committed within bounds, written to build/handoff_check/constraints.rpt

``make ci`` on a clean clone of 1d8c80b with an empty home folder passed in
12.5 minutes, beside the release run.

===================================  ================================
Check                                Result
===================================  ================================
``signoff/smmu_write.toml``          SIGNOFF PASS, 28 checks passed
                                     (frozen, antenna, rebuilt,
                                     levels, faults not applicable;
                                     record written)
setup, func, SS / TT / FF            +60.1 / +158.8 / +210.0 ps
hold, func and shift, SS / TT / FF   +12.6 / +10.9 / +3.8 ps
setup, shift, SS / TT / FF           4.05 / 4.33 / 4.48 ns
port registers from the mean,        41.6 / 31.2 / 25.8 ps (limit 62.5)
SS / TT / FF
clock slew at TT                     39.0 ps (limit 60)
static drop, VDD / VSS               1.02% / 0.83%
power, bench workload, TT            68.56 mW (flow's analysis of the
                                     layout alone 28.76 mW)
logic cells                          50,456
routed wire                          628,772 um
DRC                                  0 judged; 74,344 markers in 18
                                     rules that stock blocks break too
mutants, default draw                29 of 30, 17 of 20
hold buffers                         1,900
===================================  ================================

Mutant draws
------------

The seeded draws ran on the frozen RTL from a clone of 5211b4c
(``signoff run signoff/smmu_write.toml --only mutants --seed N -j 2``), and
the default draw inside the release's sign-off.

=======  ==============  =======
Draw     Whole design    Control
=======  ==============  =======
default  29 of 30        17 of 20
seed 2   27 of 30        19 of 20
seed 3   28 of 30        18 of 20
seed 4   30 of 30        18 of 20
=======  ==============  =======

Every draw meets the bars of 26 and 14. The survivors are those of release
1.3 (run 30), at lines that the change moved by up to 11, and two new ones:

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - Draw, no.
     - Place
     - Reason
   * - seed 3, 18
     - ``sram_cnt_64x64.sv:40``, CNT1's read enable stuck at 1 at the
       macro's pin
     - Equal to the design: behind its gate the macro's read clock has edges
       only when the read enable is high, so the pin's value on other cycles
       is never sampled (review finding G6). No locked test can kill it.
   * - seed 2, 24
     - ``sram_tlb_256x256.sv:29``, bit 104 of way 1 written as 1
     - Equal to the design: bits 104 to 127 of each way are written as 0 and
       no logic reads them. The draw of release 1.3 did not reach this bit.

Not checked
-----------

The seeded draws ran beside the release's sign-off on a loaded machine, and
each took 14 to 18 minutes. Dynamic power at SS and FF and the scan shift
mode's power were not measured.
