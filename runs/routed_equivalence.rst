Equivalence of the routed netlist
=================================

``make equiv-final`` proves the netlist of the final database equal to the
RTL, as ``equiv-synth`` and ``equiv-place`` do for the synthesized and placed
netlists, and ``make signoff`` now runs it after the project's own checks.
Beyond the placed netlist, the routed one holds the clock trees with the SRAM
clock buffers and the input gates tapped higher up the tree, the scan chains
reordered after the tree, the hold buffers and the ECO stage's changes. The
job holds ``scan_en`` at 0, takes the scan outputs off both sides, is guided
by the synthesis stages, and passes only on a complete proof.

We ran it on the routed netlist of run 08 (the layout signed off from
57b715f), with a copy of the synthesized netlist and stages that this layout
was built from, on two threads. Three copies of the same netlist, each with
one cell changed, were checked the same way.

=====================================  ==========  ========  ==================================================
Netlist                                Result      Time      First difference
=====================================  ==========  ========  ==================================================
run 08, as routed                      equal       21 s
AND2 ``_054478_`` made an OR2          not equal   92 s      TLB SRAM write enable, 2 cycles from power-up
hold buffer ``hold14474`` made an      not equal   170 s     write data bit 57 of buffer SRAM 4, 528 cycles
inverter
leaf clock buffer                      not equal   106 s     write data bit 127 of buffer SRAM 0, 527 cycles
``clkbuf_leaf_1_clk_core`` made an
inverter
=====================================  ==========  ========  ==================================================

The proof covers 3,346 compare points: 781 output bits, 2,094 pins of the ten
SRAMs and 471 register inputs, with registers matched by behaviour rather than
one to one (17,439 in the netlist against 17,447 in the reference). It took
1.5 GB. The sign-off run of run 08 left 691 of its own 54,721 equivalence
points to random cycles, and this proof leaves none open.

Nothing in the routed netlist needed a setting of its own. The tree buffers
(``clkbuf_*``), the ten SRAM clock buffers, 3,618 hold buffers, 140 tie cells
and the 157 clock gates that the tree builder resized are plain logic to the
check, and no instance was dropped or left unmatched. ``test_mode`` was left
free. In the RTL it only forces the SRAM enables off, the netlist keeps that
gate, and the proof holds for both values, so holding it at 0 would only
narrow the claim. The flow writes the netlist without taps and fillers. A
copy with one tap, one filler and one decap cell added was still proved
equal, and the three cells without pins were reported as dropped.

No test was added under ``tests/``, because the check needs a routed build,
which ``make test`` does not have, and the failing copies take 1.5 to 3
minutes. Each copy differs from the routed netlist in the cell name of one
line, and can be checked again with ``make equiv-final ROUTED_NETLIST=COPY``.
Scan shift (``scan_en`` at 1) is outside this check, and the scan-shift
simulation covers the chains. ``make signoff`` has not yet run the new step on
a fresh build.
