Baseline of release 1.4: release 1.3's layout on the locked bench
=================================================================

Run 32 cloned 7600f3b (release 1.3 with the locked bench's open-item list)
into an empty folder with an empty build folder, ran ``make gds THREADS=8
PNR_CPUS=0-7`` and then ``make power-report area-report hold-origin``. The
layout came out as release 1.3's: 4,667 hold buffers, 66,793 cells on the
rows and setup +56.7 ps at SS by the flow's report. Run 28's power table came
from release 1.2 on an earlier bench, so the tables of this run are the ones
that every figure of release 1.4 is set beside.

The first ``make power-report`` stopped in the netlist build,

::

    %Error-MODMISSING: tb/smmu_write_tb.sv:90:3: no module, interface, program
    or primitive is named macro_pin_check

because the bench's top has instantiated the macro pin checker since the
bench was completed (run 30), and the power runs did not compile it. The
power runs now take ``tb/macro_pin_check.sv`` too (b9e6e2a).

Power
-----

The router's power analysis of the routed layout, with its extracted
parasitics and the activity of the bench's workload on the final netlist,
gives 48.77 mW at TT (an estimate, since the SRAM views are typical only).
Sign-off's 88.6 mW of run 31 adds the limits' 4 mW to each of the ten SRAMs.

=======================  ======  ========  =========  =======  ======
Class (mW at TT)         Cells   Internal  Switching  Leakage  Total
=======================  ======  ========  =========  =======  ======
SRAMs (estimate)         10      25.880    0.753      1.289    27.922
Clock tree buffers       933     1.440     2.789      0.005    4.234
Clock gates              157     0.121     0.033      0.004    0.158
Registers                17,283  8.646     0.851      0.005    9.503
Combinational logic      33,551  1.511     2.079      0.011    3.601
Repair and port buffers  9,220   0.480     2.163      0.006    2.650
Hold buffers             4,667   0.498     0.144      0.000    0.642
Total (estimate)         66,793  38.637    8.812      1.321    48.769
=======================  ======  ========  =========  =======  ======

The clock network takes 36.16 mW: 25.82 mW in the twelve SRAM clock pins,
5.94 mW in the register clock pins, 4.23 mW in the tree and 0.16 mW in the
gates. Of the SRAM clock pins' power, 15.85 mW falls in cycles with the
macro's enable low. The DB macros are idle on 30% of the cycles, CTX, TLB,
CNT0 and CNT1 on 78 to 82%, and WC on 99%. 13,049 of the 17,347 register
clock pins sit behind a gate. The widest ungated registers are the ones that
run 28 listed:

================================  ====  =============  ===========
Register                          Bits  Toggles/cycle  Clock pins
                                                       (mW)
================================  ====  =============  ===========
``u_sync.entry_limit``            256   0.000          0.223
context cache valid bits          256   0.016          0.223
walk cache valid bits             256   0.017          0.223
``u_translate.u_tlb.lru``         256   0.026          0.223
``u_sync.queue_message``          116   0.000          0.101
``u_egress.trk_resp``             96    0.006          0.084
================================  ====  =============  ===========

Every ungated register of eight bits or more together costs at least
2.75 mW in clock pins.

Area
----

The standard cells take 11,727.5 um2 with taps, 11,557.9 um2 without them
(sign-off's cell area).

=========================  ======  ==========
Class                      Cells   Area (um2)
=========================  ======  ==========
Logic of synthesis         50,691  10,062.1
Repair buffers             7,632   584.7
Port buffers               1,731   127.6
Hold buffers               4,667   363.4
Clock tree buffers         933     215.8
Clock gates                157     104.7
Spares and their ties      832     93.3
Ties                       140     6.1
Taps                       5,821   169.7
=========================  ======  ==========

Hold buffers
------------

Before hold repair, 868 registers that take an input port missed by 36.1 ps
on average (worst -46.8 ps). The hold buffers of the layout go to:

=================================  =======
Endpoint                           Buffers
=================================  =======
register that takes an input port  3,540
scan input from a register         622
SRAM input                         393
register from another register     47
scan input from ``scan_in``        45
spare flop and the scan input      20
after it
=================================  =======

``ing_wdata`` alone has 2,392 of them on its 512 registers, ``ing_wstrb``
307, ``rdm_rdata`` 261 and ``ing_awaddr`` 192. Of the hold cases on copies
of the tree, taking the 8 ps hold uncertainty out would save 1,885 buffers
and ending the reserve that repair keeps at ends meeting the margin 872.
Both stay as they are, since the uncertainty is the specification's and the
reserve protects the routed hold.

Not checked
-----------

The tables use the bench's workload from a random start with the power
runs' seed. Dynamic power at SS and FF, the scan shift mode and glitches
were not measured, as in run 28.
