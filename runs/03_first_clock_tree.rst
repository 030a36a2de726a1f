First clock tree and route
==========================

The first tree was built on the placed design with LVT BUFx12f buffers, a
BUFx24 root, clock wires estimated on M5 and a skew limit of 30 ps. The SRAM
clock pins were taken off the tree before it was built and hung on it after,
each on a copy of its nearest leaf buffer.

Clock slew in the W bank
------------------------

The tree builder could not put buffers inside the two boxes that held the
egress registers during global placement, so the W bank's leaves were driven
from the box edge, 15 to 30 um away. 780 clock pins in the W bank and the
output registers were over 55 ps, against sign-off's 60 ps at the typical
corner.

::

    clk_core typical: ... worst slew 90.4 at u_egress.g_bank_entry[2].beat_q[492]$_DFF_P_/CLK
    Net clknet_leaf_11__019201_  driver clkbuf_leaf_11__019201_ (114, 187), sinks at x 129 to 143

The boxes only serve global placement, so they are now released before the
tree (and later, right after global placement). The worst clock slew fell to
39 ps at the typical corner.

SRAM clock taps
---------------

With every SRAM on a copy of a leaf buffer, the paths into the data buffer
macros missed hold at the fast corner by 18 to 35 ps, while their setup
slack was 120 to 187 ps. The register files had the opposite case (setup
-60 ps into ``raddr_in``). Each SRAM now gets the tap, zero to two buffers
above its leaf, that gives the best of its input setup slack less 60 ps, its
output setup slack less 60 ps and its input hold slack at the fast corner.
The data buffer macros, the walk cache and the TLB sit two levels up; the
issue-count register file stays at the leaf.

Hold buffers
------------

Hold repair then needed about 6,000 BUFx2, over the 2,000 to 4,000 that the
plan budgets. Most go to the 700 ingress inputs: their minimum input delay is
0 against the mean clock arrival, and with 5% derates on about 300 ps of
clock latency (early at the reference register, late at the capturing one)
each misses hold by 35 to 60 ps at both corners. Moving the port registers
to a leaf copy driven from one level higher did not help, because the copy
then drives a long wire from the branch point. That attempt was dropped.

Detailed route
--------------

Global routing with the platform's 0.25 layer adjustment ended with 3,317
overflowed tracks, at the west edge of the W bank box. With 0.15 it was
1,959, and the router's own estimate put only 0.8% of the die over what detailed
routing can fill. The detailed route came down to 7 to 10 M4 and M6 spacing
markers and then restarted without gaining for over ten minutes, so it was
stopped. A time limit (1,500 s) now bounds the step.

========================  ==========  ============
Figure                    first tree  boxes released
========================  ==========  ============
worst clock slew, TT      90.4 ps     39.4 ps
clk_core skew, SS         60.0 ps     54.6 ps
setup WNS after repair    +35.3 ps    +23.6 ps
hold WNS after repair     +6.9 ps     +5.6 ps
hold buffers              6,899       6,049
========================  ==========  ============

Setup and hold here are from the placement estimate at the slow and fast
corner.
