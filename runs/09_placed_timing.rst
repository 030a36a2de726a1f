Placed timing by kind of path
=============================

``make place-report`` timed the placed database of the flow of 5f20b27 (the
layout that run 08 signed off) at the slow corner, with scan flops, clock
gates, 5% OCV and 40 ps of setup uncertainty, clocks ideal and wires
estimated from a trial global route. Both modes are well inside the aim of
-62 ps (5% of the period):

=======  ===============  =========  ===============
Mode     worst setup      TNS        worst hold
=======  ===============  =========  ===============
func     +54.4 ps         0          +7.0 ps
shift    +4,164 ps        0          +7.0 ps
=======  ===============  =========  ===============

The trial global route left one edge short of tracks (overflow 1).

Worst path of each budgeted kind, func mode (``placed_groups.rpt``):

==================================  ==========  ===============================================
Kind of path                        Slack (ps)  Endpoint
==================================  ==========  ===============================================
egress outputs                      +173.0      ``egr_wdata[6]``
egress inputs                       +88.4       ``u_egress.awq_count[3]``
ingress outputs                     +284.6      ``ing_bvalid``
ingress inputs                      +226.6      ``u_egress.ob_id[0]``
read master and message port        +167.0      ``inv_ack_valid``
SRAM read, all macros               +106.9      ``u_sync.inv_ack_tag_q[0]``
SRAM write, all macros              +55.8       ``u_translate.u_tlb.u_array.u_macro/addr_in[5]``
TLB hit                             +235.1      ``u_translate.t3_slot[3]``
buffer read to decode register      +830.6      ``u_data_buffer.decode_beat[546]``
SEC-DED decode and correct          +54.4       ``u_data_buffer.wb_strb[3]``
counter update                      +106.9      ``u_sync.inv_ack_tag_q[0]``
==================================  ==========  ===============================================

The SEC-DED correction into the write-buffer strobes and the SRAM address
inputs are the tightest kinds, as in the earlier placements. After the tree
and routing, sign-off measured +75.6 ps of setup (run 08).
