Cell count after the head-load change
=====================================

Run 07 found 728 more logic cells after ebde19d, which makes the write-data
head's fields load only on a pop, and left the cause open. We synthesized the
RTL of ebde19d^ (8ac6864) and of ebde19d, each from its own checkout into its
own build folder, with the project's synthesis script at ``TRACKER_DEPTH`` = 48
on two threads. The netlist of ebde19d came out byte for byte the one that
run 08 placed, which was synthesized on eight threads.

Counts
------

The sign-off size check gives two figures. ``synth_cells`` counts every
instance of the synthesized netlist except the ten SRAM macros, and is the
figure that ``runs/signoff.csv`` records (51,682). ``logic_cells`` also leaves
out buffers and tie cells, and is the one that the README and the plan hold
against 50,000 (51,613). At ebde19d the 69 between them are 43 buffers and 26
tie cells. Registers and clock gates count in both.

==========================  ========  ========  ======
Figure                      8ac6864   ebde19d   Change
==========================  ========  ========  ======
instances                   50,966    51,692    +726
``synth_cells``             50,956    51,682    +726
buffers                     45        43        -2
tie cells                   26        26        0
``logic_cells``             50,885    51,613    +728
registers                   17,282    17,282    0
clock gates                 157       157       0
==========================  ========  ========  ======

For a count by unit, both commits were synthesized once more with the
hierarchy kept for the report only, after optimization across the module
borders, so that each cell is grouped into the unit it serves. These runs gave
the same totals as the flat ones.

=================  ========  ========  ======
Unit               8ac6864   ebde19d   Change
=================  ========  ========  ======
``u_egress``       13,666    14,213    +547
``u_translate``    10,141    10,309    +168
``u_data_buffer``  9,478     9,500     +22
``u_ingress``      4,431     4,441     +10
``u_ring``         437       443       +6
``u_sync``         6,310     6,306     -4
``u_registers``    1,432     1,418     -14
top level          5,061     5,052     -9
all                50,956    51,682    +726
=================  ========  ========  ======

Cause
-----

The change itself costs the data buffer 22 cells. Most of the rise is in the
egress, whose RTL did not change. Its W output register (``w_out_data``, 512
data bits, 64 strobes and last) takes the head of the eight-entry W bank
through a one-hot AND-OR mux. At 8ac6864 each of the 577 bits was mapped as
two OA222, an OA211 and a final OAI21, whose inversion fits the complement
that the register holds. At ebde19d each bit has two OA222, an OA22, an AND3
and a separate inverter, one cell more. Bit 100 in the two netlists, traced
from the register back to the bank entries (each entry ORed with its inverted
select):

::

    8ac6864  OAI21x1(entry 0, OA211x2(entry 1, OA222x2(entries 4, 2, 3), OA222x2(entries 7, 6, 5)))
    ebde19d  INVx1(AND3x1(OA222x2(entries 7, 6, 5), OA22x2(entries 1, 0), OA222x2(entries 4, 2, 3)))

The 577 cones hold 2,308 cells at 8ac6864 and 2,885 at ebde19d. The whole
design's cell report shows the same exchange (RVT, before and after):

::

         6601      288.728   INVx1_ASAP7_75t_R      7150      312.741   INVx1_ASAP7_75t_R
          731       63.948   AND3x1_ASAP7_75t_R     1165      101.914   AND3x1_ASAP7_75t_R
          955      139.239   OA22x2_ASAP7_75t_R     1438      209.660   OA22x2_ASAP7_75t_R
          710       82.814   OAI21x1_ASAP7_75t_R     113       13.180   OAI21x1_ASAP7_75t_R
         1174      136.935   OA211x2_ASAP7_75t_R     643       75.000   OA211x2_ASAP7_75t_R

The translate unit's +168, mostly in the walker (+126) and the TLB (+43), is
of the same kind, in logic that did not change either.

The new enable alone sets this off: ebde19d with the fields loading on
``head_load`` again (the split of the always block kept) synthesizes to
exactly the netlist of 8ac6864. So the rise is not logic that
the fix needs but another mapping that synthesis chose for the flat block once
28 register enables changed, and the count can move by about 1.4% on such a
small edit. Nothing in the RTL was changed for it, and the count stays at
51,613 logic cells, 3.2% above the aim of 50,000.

No layout was run, so there is no row in ``runs/runs.csv``, which lists
layout runs.
