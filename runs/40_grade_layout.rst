The 1 GHz grade's own layout: port-register lead, hold buffers and a routing reserve
====================================================================================

Run 40 built the grade in its own build folder (``make GRADE=1ghz route``,
8 threads on CPUs 7 to 14) from release 1.4's RTL, then with the egress
change, and timed each layout with sign-off's timing groups under the grade's
configuration (``signoff run signoff/smmu_write_1ghz.toml --only
corners,parasitics,slack,clocks,electrical``). The floorplan is release
1.1's, and the settings are release 1.4's except the port-register lead
limit, which is 30 ps at 1 GHz (``PORT_LEAD_LIMIT_PS``).

Lead limit of 30 ps (layout a, 59bea42)
---------------------------------------

Sign-off passed 33 of 33 slack items, +31.0 ps at SS, with the port
registers 28.3 ps from the mean at SS against 50 ps. The worst path was the
egress input class of run 36:

::

    setup/func/SS 0.030968 ns (at least 0), egr_awready to u_egress.awq_count[3]$_SDFF_PP0_/D
    port_skew/func/SS/clk_core 0.028338 ns (at most 0.05), u_ingress.aw_in_data[75]$_DFF_P_/CLK at 0.3158, mean 0.3441

The layout had 3,079 hold buffers, over the ceiling of 3,000. Traced to the
ends that they delay (``flow/hold_trace.tcl``), 1,553 were on the W input
registers ``u_ingress.w_in_data``, 313 on the walker's read data from the read
master port, and about 550 on scan inputs. Release 1.4 at 800 MHz had 942 on
the W input registers. The W registers sat only 14.5 ps ahead of the mean at
SS (12.0 to 18.9) and 8.0 ps at FF, because their gate
(``u_ingress.u_w_in_gate``, already ICGx8DC) could not climb: the level above
it is 32 ps earlier at SS, which would have put the earliest register past
30 ps.

Driver copy for port-register gates (layout b, ee78508)
-------------------------------------------------------

A port-register gate that cannot climb a level now gets a copy of its
driving tree buffer, beside the gate and fed from the level above, which
drives only the gate. The copy is kept only if the earliest register stays
within the limit. At 1 GHz the W input gate went from 12.5 to 18.5 ps ahead
(predicted, earliest) and the walker's data gate from -3.3 to 13.0 ps.

===========================================  ==========  ==========
Figure (sign-off, grade's settings)          Layout a    Layout b
===========================================  ==========  ==========
Setup at SS / TT / FF                        +31.0 /     +30.0 /
                                             +106.4 /    +108.1 /
                                             +146.6 ps   +149.2 ps
Hold at FF                                   +4.3 ps     +3.8 ps
Port registers from the mean at SS           28.3 ps     29.5 ps
Hold buffers (flow's count)                  3,079       2,305
Clock buffers                                967         969
===========================================  ==========  ==========

The clock report after repair, before routing, gave the port registers
28.4 ps from the mean at SS, 1.6 ps inside the 30 ps limit, and 29.4 ps after
routing on the flow's extraction. The report now fails above the limit
before routing, and was seen to fail with a limit of 25 ps.

The tree's new check of gated branches compared 159 gates with the ungated
registers that they feed. The latest was a sync slot row at 9.9 ps, so no
gate was over 10 ps and none moved. The data path's decode, held-beat and
output gates were within 2 ps of their registers.

Sign-off's power and drop checks on layout b gave 85.9 mW on the workload at
1.0 ns with 5 mW a macro, and a drop of 1.27% on VDD (8.87 mV at the
completion count SRAM) and 0.98% on VSS (6.83 mV at the issue count SRAM)
at the feed points of the configuration.

TLB sweep step (finding H5)
---------------------------

``make worst-paths PATHS_TO=...`` on layout a with its sign-off parasitics
timed the paths to the TLB's gate enable and write enable:

::

    slack  launch capture cells logic(ps)  start -> end
     62.0  376.8   223.2    16     618.3   u_translate.u_tlb.held_addr[1] -> u_translate.u_tlb.u_array.u_clock_gate.u_icg
    147.4  376.8   262.9    16     663.5   u_translate.u_tlb.held_addr[1] -> u_translate.u_tlb.u_array.u_macro

The worst path to the gate's enable starts at the held invalidation address,
not at the TLB's read data. From the read data (``PATHS_FROM``) the flow's
extraction of layout c gave +134.9 ps to the gate enable and +265.3 ps to
the write enable. The plan's estimate of 40 ps short did not hold because
the sweep's match is a few levels of logic after the macro's output, not
590 ps of it.

The 800 MHz part with the egress change (layout c)
--------------------------------------------------

With the egress change (b7adc38) the 800 MHz layout's second global route
ended with one M7 gcell edge over by one track, at (101.46, 209.76) um,
where the router still had free tracks (M7 carries 19% of its tracks). With
10% of M7 kept in hand in place of 15% (20828bb) it routed with no overflow,
and the grade's layout was rebuilt from global routing with the same
setting. The figures of both layouts at that commit are those of the
release run (run 41).

Not run
-------

The bench, power and layout checks other than sign-off's timing groups ran
only on layout b's power and drop. Layouts a and b carried release 1.4's
RTL.
