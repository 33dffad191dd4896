031: cluster placement with the reset copies by region
======================================================

The top's RTL of run 023 (a reset copy for each region and a narrower
north channel) was placed again on the channel's own abstract.

The first attempt stopped in legalization::

   [INFO DPL-0035]  u_events.g_entry\[4\].value\[48\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

One event-queue flop had been left where no free site lay within the
legalizer's default reach. The place stage now lets a cell move up to
200 um along the strip and 40 um across it, and writes any cell that still
finds no site to ``unplaced.rpt``.

========================== ============== ===============
Figure                     Run 021        This run
========================== ============== ===============
Top cells, placed          25,625         22,602
Top scan flops             5,577          5,163
Setup WNS, ideal clocks    -138.6 ps      -187.9 ps
Setup TNS                  -1,028.9 ps    -187.9 ps
Hold WNS, ideal clocks     -9.1 ps        -9.1 ps
Overflowing gcell edges    495            0
Tightest gcell             145% (286,151) 128% (393,146)
========================== ============== ===============

The global route left no overflowing gcell edge. The tightest spot is in
the north channel above channel 2, at 128% of what detailed routing can
fill. The south channel stays clear (review item DR10).

The one failing endpoint is the reset pin of ``u_chan2``, fed by
``chan_rst_n[2]`` (arrival 656 ps against 468 ps required). The channel's
timing view gives ``rst_n`` a setup of 468 ps and its clock pin a
latency of -142 ps, while the top's own flops have ideal clocks, so the
figure is pessimistic by the latency that the top's tree will add.
``chan_rst_n[2]`` was also placed in the north channel at (449, 150),
about 250 um of wire round the channel from the pin it drives at (341, 12)
on the south edge, which the plan puts beside it. It is taken again after the clock tree.

The crossings check on this DEF found the raw ``rst_n`` reaching the AXI
reset copies ``axi_rst_n[0]`` and ``[1]``. The reset bypass mux of the
synchronizer wrapper is synthesized into one hazard-free gate for each
copy, whose consensus term joins the pin to the synchronized reset::

   OA222x2 _25602_ (.A1(_06691_), .A2(~rst_n), .B1(test_mode), .B2(sync), .C1(~rst_n), .C2(sync))

``test_mode`` at 0 does not block that term. The ring head's round
request, which run 022 found unregistered, now passes.

A trial that moved each channel's reset copy beside its channel's rst_n
pin after global placement made timing worse, and was not kept::

   chan_rst_n[4] -> u_chan4/rst_n                 -544.3 ps
   u_core_reset.u_sync.stage2 -> chan_rst_n[7]    -336.3 ps

The inverter between each copy and its pin stayed where the placer had
put it, and the copies at the east end moved 500 um from the synchronizer
that feeds them, so one register cannot span both halves of that path.
A second copy stage for each channel, or a pipeline from the synchronizer
out to each half of the strip, would.

Not checked: clock trees, routing past the first global route, and the
drop on the grid.
