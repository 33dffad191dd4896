050: the top's M8 straps at half pitch
=====================================

Run 047's top read 2.02% on VSS at the workload, against its 1.9% share,
in the lowest rows under AXI port 0, and release 1.0's 1.89% on the same
grid. This run traced the drop to the M8 mesh and halved its pitch.

Cause
-----

Sign-off's VSS map of the run 047 layout is not a local spot but a broad
rise along the south channel from x = 250 to 330 um (1.1 to 2.0%), with
only about 0.2% between neighbouring via stacks, so most of the drop lies
above the rails. The router's own solver could not show it: it spreads
the activity evenly and gives M8 and M9 almost no resistance, so its worst
point sat in the north channel. An estimate with sign-off's sheet
resistances (0.401 ohm a square on M7 to M9) and sign-off's power of each
instance found the same spot, at (307.7, 0.5) um against sign-off's
(307.5, 2.7) um, and read 0.2 to 0.3 points high. Making one layer at a
time free of resistance in that estimate showed M8 to matter most: VSS
under port 0 fell from 2.01% to 1.03%. The south channel held a single
VSS strap on M8 (y = 8 to 10 um), and the current of the port's rows ran
about 27 um along it to the VSS strap on M9 at x = 280 um.

Fix
---

M8 now alternates VSS and VDD straps every 3.07 um (pairs at 6.136 um,
2 um wide, 1.068 um apart, over the 1 um that the rules ask between wide
M8 straps), VSS first at y = 0.2 to 2.2 um over the lowest rows, so that
the channels along both edges hold two straps of each rail. The strap
set starts 1.2 um up: at 1.0 um, 22 vias from M7 to M8 failed on the top
edges of channels 1 and 5. M1 to M7 are unchanged, so the read-data
buses keep every track they had. The grid is drawn by geometry from the
channel height and the edge channel, with no input from an earlier run.

Results
-------

=========================================== =============== ===============
Figure (VDD / VSS, at the workload)         Before          After
=========================================== =============== ===============
Router's estimate at the tree stage         1.67 / 1.89%    1.39 / 1.36%
Sign-off, routed layout                     1.75 / 2.02%    1.13 / 1.26%
                                            (run 047)
Sign-off, after the routed repair           as above        1.22 / 1.33%
Global-route overflow, gcell edges          329             254
(south channel)                             (63)            (39)
=========================================== =============== ===============

Detailed routing left no marker, and sign-off's DRC on the GDS passed
with no marker on M8 or V8. Any change above M6 moves the top's
placement (the placer reads those layers), so the layout after this
change is a new one, and the routed repair then stopped at its check of
slew and load: an inverter from the tree stage's repair drove 103 um in
the north channel at 376 ps against 320 ps. The routed repair now mends
slew and load where the routed wires break them and stops only if they
are still broken after it.

The bottom VSS rail under both ports still has no stacks (x = 247 to
302 um and 791 to 846 um), where the M5 pins block them, and the worst
cells stay beside port 0 at x = 308 um. The last figures above come from
a repair run past the old check outside the flow; run 052 gives the
figures of the flow as committed.
