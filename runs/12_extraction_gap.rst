Extraction gap between the ECO stage and sign-off
=================================================

The ECO stage extracts the filled layout, times it at the slow and fast
corners and repairs the ends that fall short of its margins. The final stage
extracts the finished layout again for its report. Both stages used the
router's own extractor, with the platform's rules file and sign-off's via
resistances. Sign-off extracts the final DEF with OpenROAD's
``extract_parasitics`` and reads that one SPEF at every corner. On run 08 the
flow reported 10.1 ps of hold at the fast corner where sign-off found 4.6 ps.
The ECO stage kept a 10 ps hold margin for this gap, whose cause was unknown.
The run 08 record gives 5 ps for that margin (Hold buffers, input clock taps
and split macro stacks, section Fixes), but the stage ran with 10 ps and
found 65 ends under it.

Cause
-----

The two extractors read the same wires differently. The timing set-ups
agree. We timed run 08's routed database as the flow does (restricted
libraries, both corners, constraints read again after the parasitics), once
with each SPEF. With sign-off's SPEF the worst hold end at the fast corner
came to 4.62 ps, against sign-off's 4.61 ps. With the router's SPEF it came
to 10.26 ps.

Per-corner extraction is not the cause. The rules file holds a single model,
and sign-off's SS, TT and FF parasitics are the same file three times. The
router applies a SPEF read without ``-corner`` to every corner. OpenROAD's
timer does not. In an OpenROAD session with both corners, one ``read_spef``
left wd_in[37] at 1.71 ps at the fast corner, and ``read_spef -corner`` for
each corner gave 4.61 ps. Any OpenROAD session that times more than one
corner needs the second form.

Sign-off's extraction, compared net by net with the router's on run 08's
final layout (67,628 nets):

=====================  ======  ========  ==========  ==========  ===========  ===========
Nets                   count   router    sign-off    total C     coupling     resistance
                               C (pF)    C (pF)      router      share        router
                                                     over        router /     over
                                                     sign-off    sign-off     sign-off
=====================  ======  ========  ==========  ==========  ===========  ===========
clock tree             684     5.54      5.04        +10.0%      9% / 27%     -2.1%
signal, under 2 fF     55,514  27.38     23.65       +15.8%      13% / 43%    -1.8%
signal, 2 to 10 fF     9,798   48.77     45.32       +7.6%       30% / 47%    -1.5%
signal, over 10 fF     1,632   24.73     23.93       +3.3%       40% / 52%    -1.3%
all                    67,628  106.42    97.94       +8.7%       27% / 46%    -1.6%
=====================  ======  ========  ==========  ==========  ===========  ===========

The router puts 8.7% more capacitance on the wires and keeps much less of it
as coupling. Both timers ground the couplings at their full value, so the
split itself does not matter, but the totals do. Short signal nets gain the
most. Several long trunk nets of the clock tree come out lower instead, so
clock branches run faster on the router's extraction while logic runs slower.
The router's extraction options (coupling threshold and reach, context
depth, resistor limit and its older extraction versions) all left the totals
within 2.5% of the default.

On the worst hold path (u_walker.read_data[37] through rebuffer4928 to
wd_in[37] of the context SRAM) the data arrive at the same time on both
extractions. The SRAM's clock arrives 6.0 ps later on sign-off's. The fast
corner's figures, in fF, ohms and ps:

=======================  ==============  ==============  ===========  ============
Net                      C router (cc)   C sign-off      R router /   wire delay
                                         (cc)            sign-off     router /
                                                                      sign-off
=======================  ==============  ==============  ===========  ============
_003957_ (data)          3.48 (0.15)     3.05 (0.57)     690 / 696    2.04 / 1.99
net4928 (data)           13.83 (3.69)    13.21 (5.00)    1914 / 1939  18.19 / 18.03
clknet_0_clk_core        10.87 (0.86)    11.28 (1.11)    1147 / 1154  7.62 / 8.07
clknet_1_0_0_clk_core    11.83 (0.50)    13.25 (0.59)    1237 / 1243  8.89 / 9.78
clknet_2_0_0_clk_core    18.19 (1.89)    19.26 (3.14)    2048 / 2063  6.93 / 8.02
clknet_3_1_0_clk_core    14.26 (0.38)    14.83 (0.96)    1560 / 1573  4.21 / 4.45
clknet_leaf_4_clk_core   19.50 (3.69)    20.19 (5.14)    2098 / 2118  19.19 / 20.43
=======================  ==============  ==============  ===========  ============

::

                                   router     sign-off's extraction
    data arrival at wd_in[37]      240.55     240.70
    SRAM clock arrival             180.55     186.57
      wires on the clock path       54.32      58.34
      buffers on the clock path    126.22     128.22
    hold slack                      10.26       4.62

At the setup end wdata_in[54] of the completion counter, the router's heavier
loads on the 23 data nets of the path add 6.9 ps of cell delay, and the
capture clock again arrives 6.0 ps early, so the flow saw 68.84 ps where
sign-off found 79.83 ps.

Fix
---

The fix is to extract in the ECO and final stages as sign-off does.
The stage writes the layout's DEF, and a short OpenROAD script reads it with
the flow's LEF files, sets sign-off's via resistances, selects the rules'
only model (``define_process_corner -ext_model_index 0``) and runs
``extract_parasitics`` and ``write_spef``. The router reads the SPEF once, for
both corners. On run 08's final DEF this SPEF equals sign-off's byte for
byte, apart from the date line. Each extraction takes 35 s and 0.6 GB.

Slack on the same ends, from run 08's routed database in the flow's timing
set-up, against sign-off run 08 (ps):

================================================  =====  ========  =======  =========
End                                               check  sign-off  router   sign-off's
                                                                   extr.    extr.
================================================  =====  ========  =======  =========
context SRAM wd_in[37]                            hold   4.61      10.26    4.62
context SRAM wd_in[117]                           hold   19.84     27.71    19.90
ingress w_in_data[96] (port input)                hold   19.65     20.31    20.96
completion counter wdata_in[54]                   setup  79.83     68.84    78.73
egress bank_count[2] (from egr_wready)            setup  75.57     73.77    76.38
egress trk_resp[77]                               setup  142.82    119.38   137.74
worst, fast corner                                hold   4.61      10.13    4.62
worst, slow corner                                setup  75.57     68.84    76.38
worst, slow corner                                hold   19.71     20.70    19.66
worst, fast corner                                setup  218.77    218.18   219.70
================================================  =====  ========  =======  =========

Over the 16,388 ends with less than 30 ps of hold at the fast corner, the
flow read a median 0.68 ps and at most 7.87 ps more hold than sign-off on the
router's extraction. The 896 SRAM inputs among them were all optimistic, by a
median 3.3 ps. On sign-off's extraction the median is 0.00 ps and the largest
gap 1.32 ps. Over the 79 ends with less than 150 ps of setup at the slow
corner, the gap went from -23.4 to +2.4 ps to -5.1 to +0.8 ps.

Two small gaps remain, both in timing rather than extraction:

* Port budgets count from the register nearest the mean clock arrival at
  every corner of the session. Sign-off times one corner at a time and picks
  a register for each, and the flow picks one for both. Port-input registers
  read 1.2 to 1.3 ps more hold and 0.7 to 0.8 ps more setup in the flow.
* The router's timer takes a few cell arcs slower than OpenSTA on the same
  parasitics (AO221x1 A1 to Y on the trk_resp[77] path, 53.49 against
  49.07 ps at the slow corner). OpenROAD with the flow's own libraries and
  corners gave sign-off's 142.82 ps there. This errs on the safe side, by at
  most 5.1 ps of setup.

The ECO's hold margin therefore has to cover about 1.5 ps, and its 3 ps
covers it.

Trial ECO
---------

We reran the run 08 ECO stage (57b715f) from its filled database with the
new extraction, at the old 10 ps hold margin and at 3 ps. "Sign-off set-up"
is OpenROAD timing one corner at a time with sign-off's libraries and run
08's constraints on the extracted SPEF. It gives run 08's four sign-off
figures exactly (218.77, 4.61, 75.57 and 19.71 ps).

==========================  ========  =======  =====================  ==================
ECO                         ends      hold     worst hold, fast       worst setup, slow
                            under     buffers  (flow / sign-off       (flow / sign-off
                            margin             set-up)                set-up)
==========================  ========  =======  =====================  ==================
run 08, router, 10 ps       65        57       10.13 / 4.61 (run 08)  68.84 / 75.57
sign-off's extr., 10 ps     133       129      10.10 / 9.25           76.38 / 75.58
sign-off's extr., 3 ps      8         8        3.53 / 3.54            76.38 / 75.66
==========================  ========  =======  =====================  ==================

Before its repair the trial saw wd_in[117] of the context SRAM at -0.62 ps,
where the router's extraction of the same database had shown +5.97 ps.

Not checked
-----------

The trial layouts did not go through sign-off, and its DRC did not see them.
The router left no marker in either trial. Only the functional mode at the
slow and fast corners was compared. The typical corner and the shift mode
were not. The router's extractor was not studied beyond its options.
