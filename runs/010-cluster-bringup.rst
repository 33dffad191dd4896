010: first floorplan and placement of the cluster
=================================================

The cluster's stages were brought up before the channel had timing views,
on the top's synthesized netlist (16,415 cells, each channel a black box)
and a rough abstract of the channel that ``flow/cluster/rough_channel_lef.py``
writes from the channel's ports: the planned outline of 112.416 by 130.8 um,
``ar_*``, ``rd_*``, ``clk`` and ``rst_n`` spread along the south edge and
every other pin along the north edge, all on M5, and full-width M6 supply
straps. Paths into the channels are therefore untimed, and the north-edge
pins do not stand where the real channel puts them. Every figure below is
an estimate for that reason.

The strip came out at 1,007.328 by 154.8 um (6.5 to 1), with the channels
at x = 12 + 124.416c and y = 12, as the plan gives. Every one of the 2,966
cluster pins was placed in the hand-written order. The grid has an M9 pair
astride each bump column (VDD at x = 20 + 50i, VSS at 30 + 50i), M8 pairs
every 25 um, M7 pairs over each channel from its own origin, one M7 pair
in each 12 um channel, and M3 and M5 straps in the channels. The bump map
gives 60 bumps and 80 VDD and 90 VSS feed points on their own rail's M9
inside each 20 um pad, which ``signoff/cluster.toml`` now lists.

Three faults were found on the way.

- The M7 straps over the channels stood 0.272 um west of the channels'
  M6 supply pins. The grid generator takes a strap's offset to its centre
  line, not its edge, as the DEF showed::

     VDD M7 ... ( 14288 14000 ) ( 14288 133376 )   channel 0 pin centre at 14.56 um

  The offsets are now the centre lines of ``flow/common/grid.tcl``.
- The raw ``rst_n`` reaches every core-domain valid across the strip. With
  a bound of one core cycle less the 445 ps scratchpad budget, the path
  to ``sp0_valid`` arrived at 669 ps against 666 ps. The far sides take
  the same pin and the synchronized reset acts two cycles later at the
  earliest, so ``rst_n`` is now bounded to two core cycles.
- The two clock muxes were synthesized into one OA222 gate, on which the
  timer checked ``scan_clk`` as a gate of ``clk`` (slack -564 ps for hold).
  The functional SDC now cuts paths from ``scan_clk``. A mux cell kept by
  its wrapper would make that line unnecessary.

The top's scan flops were split between chains 16 and 17 by the half
height at first, which gave 1,602 and 4,261 flops. They are now split at
the median height, 2,931 and 2,932.

========================= ============== ==============
Figure                    First run      Second run
========================= ============== ==============
Setup WNS, ideal clocks   -40.7 ps       -30.8 ps
Setup TNS                 -75.7 ps       -34.7 ps
Hold WNS, ideal clocks    -563.9 ps      -9.1 ps
Top cells, placed         21,219         21,476
SLVT share                1.6%           1.2%
Overflowing gcell edges   0              1,421
Tightest gcell            118% (802, 11) 134% (388, 141)
========================= ============== ==============

The remaining setup miss is ``u_ring_head.u_req_fifo.rd_gray`` to
``u_events.count`` (-30.8 ps), between the ring head in the west channel
and the event queue.

Congestion (review item DR10). No gcell of the south channel overflowed
in either run, with both read-data buses and request chains in place.
The 1,421 edges left in the second run lie in the 12 um channels between
the partitions (1,386) and in the north channel above channel 3 (21), all
horizontal: the placer put about 9,000 of the top's cells into the
vertical channels, where only the 12 um gap carries horizontal tracks.
The north-edge pins of the rough abstract are spread over the whole
channel width, unlike the real channel's, so the north figure has to be
taken again on the channel's own abstract.

Not checked: timing into and out of the channels, clock trees, and any
routing beyond the first global route.
