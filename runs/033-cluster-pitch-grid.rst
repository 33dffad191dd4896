033: channels on the track pitch, and a grid that reaches the top's cells
=========================================================================

The top's RTL of the half-strip reset copies, the south and north copy of
each channel's reset and the kit-cell clock muxes was synthesized again
(14,843 cells, 0.6% SLVT) and placed from a new floorplan.

Pitch
-----

The channels now stand 134.784 um apart (78 x 1.728 um), with gaps of
11.718 um and 12 um channels at both ends, so the die is 1,090.554 um long.
Every copy sits at the same offset from the top's M5 tracks as channel 0
(*Design review*, R3-4). The strip check now also holds each step between
channels to the pitch. Fed a copy of the placed DEF with channel 3 moved
to the old step, it fails::

   floorplan: FAIL channels/pitch: 7 steps against 134.784 um: u_chan2 to u_chan3 135.066 um, u_chan3 to u_chan4 134.502 um

Grid
----

Run 032 left a third of the top's cells over the top's 1.9% share, with
the worst at 21% in the north channel. The grid generator's own report
of the vias that it could not build gives the cause: 3,592 stacks from
M2 to M7 were obstructed (*Log excerpts*, 033).

The failures lie in the north and south channels over channels 1, 3 and 6
(x = 100 to 200, 350 to 550 and 850 to 950 um) and in three vertical
channels. The top's M3 and M5 straps, at 5.4 um, drift against the
10.88 um pitch of M7, and over those stretches a strap of the other net
lies under each M7 strap, so no stack from the rails to M7 can pass. The
rails there were fed only from their ends. The same drift explains why the
trial of run 032 that moved M3 and M5 under M7 straps of their own net
cleared the route.

The top now has no M3 or M5 straps. Each M7 strap in the 12 um channels
has a stack down to every rail of its own net, and M5 stays free in front
of the channels' pins. The report then lists 12 failed stacks, all on the
die's bottom rail under the AXI pins.

The first placement on the new grid showed the core clock mux at the west
end (x = 26 um), 520 um from ``clk``, because the placer sees no timing on
a clock net and ``scan_clk`` enters at the west edge. Both clock muxes are
now fixed on the rows beside their clock pins before placement.

================================ =============== ===============
Drop estimate at the workload    Run 032         This run
================================ =============== ===============
Failed rail-to-M7 stacks         3,592           12
Top cells over 1.9%, VDD         10,118          0
Worst top cell, VDD / VSS        21.5% / 23.2%   1.74% / 1.78%
Channel supply pins, VDD / VSS   1.19% / 1.13%   1.26% / 1.27%
================================ =============== ===============

The figures of this run are those of the strip with its clock tree (run
034), at an activity of 0.2 for the top's cells and the channels' own
22.8 mW each. Before the tree, the unbuffered clock net put the whole
clock load on the core mux, which read 11% by itself.

Placement
---------

Three placements showed what the north channel can take:

- At density 0.60 the event queue's entries filled the north channel above
  channels 1 and 2, and the global route with the adjustments of the later
  stages overflowed 925 gcell edges there and at AXI port 0.
- Fencing the entries into the gap between channels 0 and 1 left their
  read logic spread from x = 8 to 272 um, one repair buffer driving a net
  263 um long, and setup at -1,348 ps. The fence was taken out.
- At density 0.40, with adjustments of 0.15 on M2 and 0.10 above, the
  global route overflows 80 edges.

``test_mode`` and ``scan_en`` are now timed as west-edge inputs in the
flow, as in the channel, so that both get buffer trees and the shift paths
get hold repair. Timed against a core cycle, ``scan_en`` missed by 209 ps
across the strip, which no mode asks of it, so the flow cuts setup from
both, and keeps only the functional arc of each clock mux.

=========================== ============== ===============
Figure (ideal clocks)       Run 031        This run
=========================== ============== ===============
Top cells, placed           22,602         27,982
Setup WNS                   -187.9 ps      -85.9 ps
Hold WNS                    -9.1 ps        +18.1 ps
Overflowing gcell edges     0              80
``u_chan2/rst_n``           -188 ps        met
=========================== ============== ===============

Every path that misses at placement starts at ``u_translation.ports_up``,
the IOMMU port's open flag (``inv_wait[0]`` -85.9 ps, ``iommu_inv_ready``
-79.4 ps). The flop was placed in the south channel at x = 288 um, pulled
by the raw ``rst_n`` in its D logic, and its output crosses 300 um to the
west edge. After the tree and repair its worst path meets with 112 ps to
spare on the extracted wires (run 034). The placement figures are timed by
the cells' tables alone, as sign-off times (run 034), and the overflow is
counted with the adjustments of the later stages, where run 031 counted
without them.

Not checked here: the bench on the new netlist, and the four-state reset
check.
