Unknown scan output and narrower macro stacks
=============================================

Four-state run
--------------

After run 06, the project's four-state check of the routed netlist failed,
while the same bench passed on the RTL:

::

    four-state final: FAIL
      unknown control outputs in 932 samples, first:
        UNKNOWN scan_out = 1fffX at 81.25 ns

A dump of the netlist run traced bit 1 to the end of chain 1,
``u_data_buffer.head_beats[7]``. Its D input went unknown through the
command queue's read mux, from ``cmd_entry`` rows that were never written.
The head of the write-data buffer reloaded its fields whenever it was free,
also with the queue empty, so after the first command it took the next,
unwritten row. The valid flag was right, so nothing was sent wrong, but the
register did hold an unknown value. On the RTL the bench cannot see it,
since there the scan outputs are tied low. The head's fields now load only
on a pop (ebde19d), and the check passes on the RTL and on the routed
netlist.

Macro stacks
------------

The supply stacks from the macros' M4 bars to M9 were made four cuts across
to clear the M7 width rule of run 06. Sign-off then passed DRC, but the drop
at the register file doubled:

::

    PASS  drc          3 of 3 items passed
    FAIL  ir           1 of 2 items passed
    fail drop/VDD: 3.0913 % (at most 3), 21.6 mV at u_sync.u_complete_count.u_macro (72.868, 44.304)

The register file draws 8.5 mW (4.5 mW from its Liberty view and the
4 mW of the limits), and its VDD bars are joined only under the M9 strap at
x = 70.1 um, so its 18 stacks carry 12 mA. With four cuts in place of 14,
each stack has 3.5 times the resistance. Run 08 takes up this miss.

======================  ===========  ===========
Figure                  run 06       run 07
======================  ===========  ===========
setup, func, SS         +86 ps       +62 ps
hold, func, FF          +6.5 ps      +7.4 ps
IR drop                 1.43%        3.09%
DRC markers judged      305          0
power                   90.7 mW      89.9 mW
logic cells             50,885       51,613
placed cells            64,117       65,618
======================  ===========  ===========

Synthesis of the changed RTL gave 728 more logic cells, 3.2% above the
50,000 aim. The cause was not looked into.
