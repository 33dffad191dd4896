032: first drop estimate of the cluster's grid
==============================================

``make ir-cluster`` estimates the static drop of the placed strip. Each
rail is fed at its own 33 bumps, each source the bump's 20 um pad, at
0.7 V (typical). Each channel draws 22.8 mW, its own sign-off's power at
the sustained workload (run 016), spread over its supply pins, and the
top's cells draw 17.8 mW at an activity of 0.2. M8 and M9 get the
extraction rules' resistance. The figures are estimates: the channels'
power is a figure, not a simulation, and the top is unrouted.

The first grid fed the top's cells badly::

   Worstcase voltage: -2.75e-02 V
   Average IR drop  : 1.93e-01 V

The channels' own pins sat at 0.688 V (1.7% drop), but the top's cells
in the north and south channels were 12 um from any M7 except one pair in
each vertical channel, 135 um apart, and the M8 pairs every 25 um put
only one rail in each of those channels. The cells hung on their 18 nm
M2 rails between those points.

The grid now has M7 pairs at the channels' pitch (10.88 um) along the
whole strip, cut around each channel, whose own M7 straps stay in its own
phase, and M8 pairs at 12.27 um, the distance between the middles of the
south and north channels divided by 12, so that a pair lies astride the
middle of each.

=============================== ============ ============
Figure                          First grid   Second grid
=============================== ============ ============
Average drop, VDD               193 mV       14.7 mV
Worst drop, VDD                 727 mV       150 mV
Worst drop, VSS                 105 mV       162 mV
Channel supply pins, VDD / VSS  1.7% (VDD)   1.19% / 1.13%
Top cells over 1.9%, VDD                     10,118 of 33,727
Overflowing gcell edges         0            1,095
Setup WNS, ideal clocks         -235.2 ps    +26.6 ps
=============================== ============ ============

The channels' pins now meet the top's share of 1.9%, but a third of the
top's cells do not, the worst at 21% in the north channel above channel 3
(x = 441 um, y = 149.9 um) and in the vertical channels. The extra M2 to
M7 stacks in the north and south channels also take M4 and M6 tracks, and
the first global route overflows again (1,095 edges, tightest 151% at
371, 146 um). Both need the next round: the stacks where the top's cells
are dense, and the reach of the rails near the channels' edges.

A trial that set the top's M3 and M5 straps under the M7 straps of their
own rail, so that no stack meets the other rail, left the global route
with no overflowing edge (tightest 127%) and setup at +5.9 ps, but the
channels' supply pins were then cut off from the bumps::

   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 0 cell and 8 block pins
   [ERROR PSM-0069] Check connectivity failed on VDD.

It was not kept. The stacks that the north and south channels lack are
the next thing to find, by the grid generator's own report of the vias it
drops there.

