034: the cluster's clock tree, route and final layout
=====================================================

The placement of run 033 was taken through the clock tree, global route,
detailed route and repair on the routed wires to a final database, a GDS
with the routed channel merged in, and the top's views.

Clock tree
----------

The tree of ``clk`` grows from the core clock mux at the middle of the
south edge. The tree builder reads each channel's insertion delay from its
timing view (141.6 to 181.4 ps at SS, 88.7 to 115.3 ps at FF, from the
clk pin to its flops) and balances the top's flops against the flops
inside the channels rather than against their pins. The ring clock has a
small tree of its own in the west channel (2 ps).

The first tree read a mean latency of 1,329 ps at the top's flops. With
``test_mode`` free in the flow, ``scan_clk`` and ``test_mode`` reached the
core tree as data through the mux, and their input delays counted from a
clock pin behind the same mux, a loop that the timer cut at that pin
(*Log excerpts*, 034).

The flow now keeps only the functional clock's arc of each mux. The
functional constraints hold ``test_mode`` at 0 and need no such exception.

Global route
------------

The first global route with repair added 22,000 cells to the top's 29,000.
The router's ``repair_design`` found 10,428 nets into or over the
channels that its own allowance for coupling wanted sharper, which no
limit asks for, and put 12,425 buffers on 11,183 nets (*Log excerpts*,
034).

Setting the router to time by tables alone, as sign-off does, still left
13,966 such buffers, so the stage no longer runs ``repair_design``, which
placement and the clock tree stage have already run. The tree's skew at
the top's flops also rose from 21 ps on estimated wires to 78 ps on the
global routes, most of it at the west end, where the clock's branch passes
the crowded north channel, and hold repair then took 11,132 buffers. The
stage now evens out the tree on its global routes before it repairs, which
brings the skew to 42 ps and the hold buffers to 8,700, most of them on
the shift paths of the top's chains.

Results
-------

================================= ========== ========== ========== ==========
Figure                            Tree       Global     Routed     Final
                                  (est.)     route      (extr.)    (extr.)
================================= ========== ========== ========== ==========
Top cells                         31,809     40,544     40,544     43,294
Setup worst slack, SS             +13.2 ps   +13.4 ps   +3.4 ps    +11.7 ps
Hold worst slack, SS and FF       +7.3 ps    +9.0 ps    +5.6 ps    +5.6 ps
Skew at the top's flops, SS       21.4 ps    41.7 ps    51.9 ps    51.2 ps
Skew at the top's flops, FF       23.0 ps    47.2 ps    39.5 ps    38.9 ps
Both levels with derates, SS      123.0 ps   186.4 ps   144.4 ps   144.5 ps
Both levels with derates, FF      79.9 ps    134.0 ps   84.6 ps    84.7 ps
Overflowing gcell edges                      666
Router markers                                          0          0
Antenna violations                                      0
SLVT share                        0.5%       1.0%                  1.5%
================================= ========== ========== ========== ==========

Both levels are read from the latency report with the channels' internal
delay added at their pins, with the 5% derates in it. At SS the top's
flops arrive between 511 and 563 ps, and the channels' flops between 456
and 600 ps.

The detailed route ended with no marker, after 97,617 decap cells had
filled the rows, and the repair on the extracted wires kept no change to
the tree. The reset paths of run 031 now meet: ``u_chan2/rst_n`` with
173 ps to spare and ``iommu_inv_done`` with 112 ps. The drop estimate of
the strip with its tree puts every top cell within 1.78% (run 033).

The GDS holds the routed channel under each copy, with the cells and vias
below it taken from the strip's own, so that no drawing is doubled. The
views are the final netlist with its chains, the netlist with supplies,
and the parasitics of each corner, one extraction copied three times
because the kit has one set of rules.

Open: the top's own skew of 51 ps at SS is over its 40 ps share, and the
skew over both levels is only estimated here, from the channels' views.
The flat figure comes from the flat timing of both netlists. The scan
shift simulation of the new chain order was not run.
