Clock gates, port-register lead, seven-entry bank and hold repair
=================================================================

Run 33 built the changes of release 1.4 one after another in the
development build folder at ``THREADS=8``, each from the stage it changed,
and judged each on the routed layout with the flow's reports, the clock
report, ``make power-report`` and the hold buffer check. Figures are set
beside run 32, release 1.3's layout on the same bench. Power is the flow's
analysis at TT on the bench's workload; sign-off adds 40 mW for the ten
SRAMs. Cell area is without taps, as sign-off counts it.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 12 12 8

   * - Trial
     - Hold buffers
     - Setup at SS (ps)
     - Cell area (um2)
     - Power at TT (mW)
     - Kept
   * - run 32, release 1.3
     - 4,667
     - +56.7
     - 11,557.9
     - 48.77
     -
   * - 1 SRAM and register gates, port registers one level up
     - 2,639
     - +57.5
     - 11,598.9
     - 29.13
     - yes
   * - 2 a second level for groups leading by under 25 ps at SS
     - 3,135
     - +40.8
     -
     -
     - no
   * - 3 data inputs only, one level
     - 2,597
     - +54.3
     - 11,569.9
     - 29.08
     - yes
   * - 4 seven-entry W bank, synthesis best of four draws
     - 3,052
     - +59.0
     - 11,255.9
     -
     - yes
   * - 5 each macro gate at its pin
     - 3,388
     - +46.7
     - 11,160.9
     -
     - yes
   * - 6 groups climb by measured arrival (the layout of 5)
     - 3,388
     - +46.7
     - 11,160.9
     -
     - yes
   * - 7 gates climb after their leaves (the layout of 5)
     - 3,388
     - +46.7
     - 11,160.9
     -
     - yes
   * - 8 hold repair without reserve
     - 2,644
     - +58.0
     - 11,095.9
     - 29.25
     - yes

Setup is the flow's final report at SS. Trial 8 is the layout that the
release builds.

SRAM clock gates
----------------

Each SRAM wrapper gates its macro's clock with the macro's enable (a
register file each clock with its port's enable), and the floorplan sizes
the twelve gates up to ICGx8DC. The SRAMs' power fell from 27.92 to
11.62 mW, and the twelve clock pins from 25.82 to 9.97 mW, since the views
charge 1.345 pJ an edge and the pins now toggle only on accesses (DB 70% of
the cycles, CTX 19%, TLB 22%, WC 1%, CNT0 and CNT1 18 to 19% a port). This
rests on the kit's views, which charge every edge whatever the enable, and
is an estimate.

The tree is built with each macro pin in its gate's place, its lead raised
from 60 to 110 ps for the gate's delay at SS. In trial 8 the macros lead the
register mean by 37 to 53 ps at FF (42.4 to 42.8 ps at the DB column, 37.2 at
the TLB), against 24 to 42 ps before, and no SRAM input has a hold buffer
(run 32: 393).

In trial 4 the placer had put CNT0's read-clock gate 120 um from its
register file, and the clock report gave

::

    clk_core typical: ... worst slew 97.9 at u_sync.u_issue_count.u_macro/rclk

against sign-off's 60 ps. Each macro gate now goes to its pin before the
tree is built. The worst clock slew at TT is 33.8 ps in trial 8.

Register clock gates
--------------------

Gates on the valid bits of the context and walk caches, the TLB's
replacement bits, the sync unit's message queue and table entries and the
tracker responses took the register clock pins from 5.94 to 4.89 mW
(trial 1). Their enables were on 0.3% (context valid bits), 0.4% (walk
cache), 17.9% (TLB replacement bits), 0.0% (sync) and 31.4% (responses) of
the cycles. Synthesis put the block at 21,844.8 um2 with them and 21,739.8
without them, while each group of gates alone gave 21,722.9 to 21,732.7: a
single draw moved by about 100 um2 with small RTL edits, which is what
made synthesis keep the best of four draws (21,709.4 on the same RTL).

Port registers
--------------

In trial 1, 874 registers that take an input port (data or scan input) were
clocked one level up the tree. Hold buffers fell to 2,639 and the port
registers stayed within 49.8 ps of the mean at SS. The W input register led
by only 4.6 ps at FF, since it sits behind its clock gate in a deep branch,
and kept 1,464 buffers. Trial 2 moved groups that led by under 25 ps at SS a
second level; the clock report then stopped with

::

    clock report: port registers too far from the mean: slow u_egress.b_resp_q[1]$_DFF_P_/CLK 77.4

and the hold buffers rose to 3,135, so it was dropped. Trial 3 took scan
inputs out (review finding G9): 861 registers, 2,597 buffers. From trial 6
each group climbs to the highest net that keeps its earliest register within
40 ps of the mean at SS on the placement's wires. On trial 5's tree that was
one level for every group, and no gate could climb after its leaves, so the
layout stayed the same. In trial 8 the port registers are within 52.0 ps of
the mean at SS, 29.1 ps at FF and 37.4 ps at TT (limit 62.5).

Seven-entry W bank and synthesis
--------------------------------

The W output bank went from eight entries to seven, which the plan derives
as the least for one beat a cycle. With the best of four synthesis draws,
the synthesized block fell from 21,844.8 to 21,483.3 um2 (with the macros)
and from 53,104 to 50,182 cells. All twelve bench runs pass, from a zero and
from a random start, with 1.00 beats a cycle in the workload. The tree then
came out deeper (11 levels and 1,018 buffers against 9 and 689), and the
hold buffers rose to 3,052.

Hold repair
-----------

Trials 5 to 7 had 3,388 hold buffers: 3,082 from the repair stage and 306 from
the repair after global routing, of which 105 at ``rdm_rdata``'s registers
and 45 at ``inv``'s. Run 32 put 750 of release 1.3's buffers at ends that met
the 4 ps margin before repair, and its no-reserve case saved 872. The
what-if on trial 5's tree gave

::

    case flow          hold_buffers 3082 260.6
    case no_reserve    hold_buffers 2592 223.3

so the repair stage now keeps no reserve (the make include's option). In
trial 8 the stage added 2,589, global routing 38 and the ECO 14, with hold
+3.9 ps at FF by the flow's final report.

Sign-off on trial 8
-------------------

``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained``
on trial 8 passed corners, parasitics, slack (33 of 33) and electrical (13 of
13). The release run (run 34) signs off the whole layout.

Not checked
-----------

Dynamic power at SS and FF, the scan shift mode's power and glitches were not
measured. The register gates' power was measured only in trial 1 against
run 32, with the eight-entry bank.
