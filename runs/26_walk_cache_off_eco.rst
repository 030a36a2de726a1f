Release 1.2 in metal: CTRL.WALK_CACHE_OFF on the spares
=======================================================

Run 26 makes the change of release 1.2 on the routed layout of release 1.1,
in the build folder of runs 21 and 22 (release 1.1's routed DEF, byte for
byte that of run 23). ``make eco THREADS=8`` applied the patches to a copy,
synthesized the patched RTL, wrote the edit list and ran
``flow/metal_eco.tcl``. ``make eco-slack``, ``make equiv-eco``, the
project's checks on the change's layout (``checks-eco``,
``check-banned-eco``, ``check-floorplan-eco``), ``make handoff`` and
``make handoff-check`` followed, and sign-off ran on
``signoff/smmu_write_eco1.toml`` with ``--only`` every layout and timing
check (the bench was still being written).

The netlist difference
----------------------

``eco/walk_cache_off/plan.py`` found every net it needed by function in
4,096 vectors, in 8 s (the nets and their pins are in the plan, section
Release 1.2). The level-2 hit is one net, ``_032458_`` with four loads, and
the level-1 hit exists as no net, so both were gated at their probe's valid
bit as planned. The edit list has 12 new nets and 38 pin connections. No
instance was added, removed, resized or moved (the script compares every
instance's master, place and orientation before and after, and sign-off's
frozen check agrees).

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Group
     - Spares used
     - Joined to
   * - 44, control, (111.24, 196.83), 8.3 um from its pins' centre
     - flop, NOR2 x2, AOI21, NAND2 x2, INV x2, BUFx4
     - CTRL write enable ``_049363_``, write data ``net10369``, inverted
       reset ``net5711``, valid bits ``_032420_`` and ``net10236`` (and
       their loads ``remap15503/B`` and ``_080206_/A2``)
   * - 39, west band, (13.77, 171.72), 5.5 um from ``reg_ack_rdata[1]``
     - NOR2 x2, AOI21, INV
     - not accepted ``net3604``, address not 0 ``_042336_``, register write
       ``net1870``, old D ``_042355_`` and the flop's D pin

The router rerouted the 24 nets in 2.3 s on eight threads. It met one cut
spacing fault on V5, then V6, in its first five passes and ended with none,
and the check of the whole layout found none. The new nets add about 300 um
of wire, 135 um of it the buffered register output that runs west to the
read-back.

Timing of the touched paths
---------------------------

Slack through the driver of each rerouted net, with sign-off's extraction of
each layout and each corner in a session of its own (``make eco-slack``,
``build/pnr/eco1_slack``). Worst over the 24 nets, before (release 1.1) and
after:

========  =======  ======================  ====================
Mode      Corner   Setup (ps)              Hold (ps)
========  =======  ======================  ====================
func      SS       +106.1 -> +104.4        +61.7 -> +88.9
func      TT       +227.4 -> +226.9        +37.6 -> +55.8
func      FF       +285.2 -> +286.6        +21.5 -> +35.1
shift     SS       +4481.1 -> +4479.4      +61.7 -> +88.9
shift     TT       +4602.4 -> +4601.9      +37.6 -> +55.8
shift     FF       +4660.2 -> +4661.6      +21.5 -> +35.1
========  =======  ======================  ====================

The paths that the change lengthens, in the functional mode (setup at SS,
hold at FF):

==============================  =====================  ====================
Through                         Setup (ps)             Hold (ps)
==============================  =====================  ====================
level-2 valid bit (gated)       +231.8 -> +185.9       +115.3 -> +128.0
level-1 valid bit (gated)       +180.0 -> +127.2       +157.2 -> +176.3
``reg_ack_rdata[1]`` D          +236.0 -> +190.8       +49.4 -> +63.9
address not 0 (new branch)      +348.6 -> +327.4       no hold check
CTRL write enable               +507.0 -> +443.5       +176.8 -> +186.5
new register's D                (tied) -> +280.5       (tied) -> +60.4
spare flop's output             +1,089.4 -> +711.3     +21.5 -> +35.1
==============================  =====================  ====================

The plan's budgets held: the level-1 valid bit lost 53 ps of its budgeted
120, and the read-back 45 of 115. The worst touched path stays the reset
net's (+104.4 ps), which the change loads by 1.7 ps. The block's worst slacks
did not move: sign-off gave setup +47.2 ps at func SS on
``egr_awready`` to ``u_egress.awq_count[2]`` (untouched) and hold +5.8 ps at
func FF, port registers within 9.8 ps of the mean arrival at SS.

Sign-off and checks
-------------------

==========================  ==============================================
Check                       Result
==========================  ==============================================
frozen                      ports, pins, pin order, outline, placement,
                            base layers and clock tree: 0 changes; cells
                            added, removed, resized, moved 0; nets
                            rerouted 24
equiv                       pass (change's layout against the patched
                            synthesized netlist)
rtl                         pass (against the patched RTL)
slack, clocks, electrical   pass in both modes at SS, TT and FF
routing, drc, lvs           pass; 0 markers judged on 90 of 450 windows
                            (73,263 in rules that stock blocks break,
                            release 1.1: 73,261)
ir, power                   1.68% VDD, 1.34% VSS; 88.6 mW, as in release
                            1.1
own checks                  four-state run (patched RTL and the change's
                            netlist), scan shift through all 17 chains,
                            SLVT share 1.3%, banned cells, floorplan and
                            spare check: pass
project equivalence         pass, after the register map below
hand-off                    package built; abstract equal to release
                            1.1's; read back in four orientations
==========================  ==============================================

The spare check now reads the edit list: 13 spares are in use, each rewired
pin is on the net the list names, and the spares left are 126 NAND2, 124
NOR2, 125 INV, 62 AOI21, 64 OAI21, 64 XOR2, 64 BUFx2, 63 BUFx4 and 63 flops.
The farthest logic cell from a spare of each kind is still within the
check's limits (22.4 um in control, 30.3 um in the data path).

What failed
-----------

* The project's equivalence check first ended with no answer (exit 2), with
  the release's and then the patched synthesis's stages as hints: the
  golden's new register never changes in the checker's random runs, so it
  could not be paired with the spare flop. A run with the reset named had
  not ended after 35 minutes and was stopped. In the checker's copy of the
  netlist the spare flop now carries the RTL register's name
  (``flow/rename_registers.py``), and the proof took about a minute.
  ``tools/README.rst`` has the details.
* A first ``make eco-slack`` was given ``THREADS=4``. The thread count is
  part of the global placement stage's stamp, so make began to redo the
  release's flow from global placement. It was stopped within four minutes,
  before it reached the routed stages. The routed results were left as they
  were (checked by their SHA-256), and the stamps were written back at
  ``THREADS=8``. The build folder's placed stages 4 to 7 are from that
  four-thread run and no longer match its routed stages, so release figures
  come from fresh clones only.

Not checked in this run
-----------------------

* The bench, coverage, mutants, gate-level runs and the read-count goals of
  the change's configuration (run 27 runs them with the final bench).
* DRC beyond sign-off's 90 windows.
