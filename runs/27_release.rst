Release 1.2 from a fresh clone
==============================

Run 27 cloned e29bb7f into an empty folder with an empty build folder and
ran ``make signoff THREADS=8 PNR_CPUS=0-7 SIGNOFF_FLAGS=--record`` (09:01 to
10:03 UTC). Make rebuilt synthesis and release 1.1's layout, whose routed DEF
is byte for byte that of runs 21 to 23, applied the change (``make eco``,
whose DEF is byte for byte that of run 26), built the hand-off package of
release 1.2, and ran sign-off on both configurations with the project's
checks on both layouts.

================================  ==========================================
Step                              Result
================================  ==========================================
``signoff/smmu_write.toml``       SIGNOFF PASS, 27 checks passed
``signoff/smmu_write_eco1.toml``  SIGNOFF PASS, 28 checks passed, goals 13
                                  of 13 (cells added, removed, resized,
                                  moved 0; nets rerouted 24; walk reads 16
                                  and 72)
own checks, release 1.1 layout    four-state, SLVT share, scan shift,
                                  floorplan (placed and routed): pass
own checks, release 1.2 layout    four-state, SLVT share, scan shift,
                                  banned cells, floorplan and spare check:
                                  pass
project equivalence               both routed netlists proved equal to their
                                  RTL (exit 0)
hand-off                          package built, abstract equal to release
                                  1.1's
================================  ==========================================

Lock is not applicable in a clone outside the project's folder, since the
lock has no copy there. ``--record`` wrote both configurations' figures to
``runs/signoff.csv``; release 1.1's rows came out unchanged, and release
1.2's were committed in a3531ba.

Sign-off figures
----------------

=============================  =======================  =======================
Figure                         Release 1.1              Release 1.2
=============================  =======================  =======================
Setup func SS / TT / FF        +46.8 / +145.6 / +198.4  +47.2 / +145.9 / +198.4
Hold func SS / TT / FF         +17.3 / +13.5 / +5.8     +17.7 / +13.7 / +5.8
Shift setup SS / TT / FF (ns)  3.93 / 4.24 / 4.41       3.93 / 4.24 / 4.41
Port registers, func SS (ps)   9.8                      9.8
Drop VDD / VSS                 1.68% / 1.34%            1.68% / 1.34%
Power, workload at TT          88.6 mW                  88.6 mW
Logic cells                    51,338                   51,338
Coverage, lines / branches     99.7% / 99.7%            99.7% / 99.7%
Mutants caught                 29 of 30, 17 of 20       29 of 30, 17 of 20
=============================  =======================  =======================

Slacks are in ps unless marked. The bench of release 1.2 ran its 12 runs in
sign-off's simulator and again on the synthesized and final netlists
(gatesim 24 of 24), with the fixed sequence of misses giving 16 reads with
the bit at 0 and 72 with it at 1.

What changed after the clone
----------------------------

The clone is of e29bb7f. Later commits change only documents, the record
(a3531ba) and the bench patch, whose two new tests now run their bodies as
processes of their own (03f712e). That halves the simulator's build and
leaves every run's output as it was: sign-off's ``lock,design,bench`` on the
new patch passed in 264 s with the same figures, and CI passed on a clean
clone of 7a36d42 in 10.5 minutes.

Not run or open
---------------

* ``signoff run signoff/smmu_write_eco1.toml --release`` ran in the same
  clone after pulling a3531ba (11:42 to 12:05 UTC, 29 checks, the record
  check 20 of 20): SIGNOFF PASS. It judged the final bench patch in full.
* ``make handoff-check`` was not run in this clone; it passed on the same
  package in run 26.
* The mutant check's default draw took no mutant from the change's logic
  (see the README).
