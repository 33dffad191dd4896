057: the top's clock on two extractions
=======================================

The top's own clock spread read 42.8 ps in shift mode at FF in ``make
reports`` and 39.5 ps in the flat skew script, on the same release 1.3
layout (run 056). This run traces the difference on run 056's build. ``make
clock-compare-eco2`` times the top in one router session for each set of
wires, with the same cells, netlist, channel views and constraints as the
timing report, and expands the clock paths of the earliest and the latest
top flop. ``make flat-eco2-signoff-wires`` then ran the flat timing and
skew checks of release 1.3 on the wires that sign-off extracted at each
level, in place of the router's.

Cause
-----

The two readings differ only in their wires. With sign-off's wires the
script reads what the report reads, and with the router's it reads what the
flat script reads, in all four scenes:

======================== ============== ============== =====================
Top's own spread         Sign-off wires Router wires   Router minus sign-off
======================== ============== ============== =====================
func, SS                 36.8 ps        38.3 ps        -18.7 to -6.1 ps
func, FF                 34.4 ps        28.2 ps        -15.0 to -4.8 ps
shift, SS                36.8 ps        38.3 ps        -34.7 to -22.1 ps
shift, FF                42.8 ps        39.5 ps        -27.6 to -17.4 ps
======================== ============== ============== =====================

Sign-off's extraction gives every via cut a resistance (17.2 ohm on V1 to
V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9). The kit's
technology LEF gives none, so the router's extraction, which the flow's
routed repairs, the flat checks and the views read, takes every cut as
0 ohm. The top's clock runs on M6 and M7, so each buffer pin on it is
reached through a stack of six cuts, and the inputs of the clock buffers
arrive 1 to 5 ps later on sign-off's wires. In shift mode at FF the
earliest top flop (``u_ring_head.u_node.order_addr[1]``) sits behind the
ring branch, which lost 24.7 ps on the way, and the latest
(``u_translation.word_data[5]``) behind the core branch along the strip,
which lost 27.4 ps::

   Earliest flop: u_ring_head.u_node.order_addr[1]$_DFFE_PP_/CLK
     stage                                            sign-off   router  difference  total
     scan_clk_ring_repeat_1/A                            18.56    14.99       -3.57   -3.46
     scan_clk_ring_repeat_5/A                            11.98     8.77       -3.21  -12.95
     clkbuf_leaf_5__06655_/A                             10.20     9.39       -0.81  -24.70
   Latest flop: u_translation.word_data[5]$_DFF_P_/CLK
     clkbuf_3_1_0__06654_/A                              27.33    24.78       -2.55  -16.89
     clkbuf_4_3_0__06654_/A                              18.94    16.13       -2.81  -20.14
     clkbuf_7_3_0__06654_/A                              24.60    19.94       -4.66  -26.51

The channel's tree runs on lower layers with fewer cuts, and its inside
insertion differs by under 1 ps between the two extractions (159.2 ps on
the router's wires, 158.3 ps on sign-off's at SS).

Flat checks on sign-off's wires
-------------------------------

Both levels' sign-off extractions in place of the router's, with the same
netlists and scripts (``make flat-eco2-signoff-wires``):

============================= ================== ==================
Figure                        Router wires (056) Sign-off wires
============================= ================== ==================
Setup, func SS                +24.1 ps           +32.9 ps
Hold, func FF                 +9.5 ps            +9.7 ps
Hold, shift FF                +9.5 ps            +9.0 ps
Skew over both levels, SS     57.9 ps            59.3 ps
Skew over both levels, FF     45.4 ps            53.9 ps
Top's own spread, shift FF    39.5 ps            42.8 ps
Levels' mean arrivals, SS     13.1 ps            15.6 ps
============================= ================== ==================

Every check passes on both sets of wires. The top's own spread in shift
mode at FF and the levels' offset are over the plan's shares on sign-off's
wires, as both pending rows now state. The skew target over both levels
(100 ps) is met with 40 ps to spare.

What follows
------------

Release 1.3 is left as signed off: its layouts, hand-off views and
sign-off inputs are unchanged. The flow's extraction, and the channel views
that the top's flow and sign-off read, should set the cut resistances that
sign-off uses, but that changes every routed repair and so every layout,
and waits for the next change of the base layers. Until then the hand-off
SPEF files carry no via resistance, which doc/views.rst states.

``scripts/clock_compare.py`` failed as it must on a run folder that is
missing and on a report with a line that it does not understand. Both
cases are now in ``scripts/selftest.sh``, which CI runs.
