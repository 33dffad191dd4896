009: placement density of the channel
=====================================

The picture of run 004 shows the cells gathered into clumps at the target
density of 0.70, with bare rows between them. A run at 0.64 spread them
further on the same RTL and floorplan.

================================= ========== ==========
Figure                            0.70       0.64
================================= ========== ==========
Worst setup slack (ns)            +0.108     +0.104
Worst hold slack (ns)             -0.008     -0.008
Cells after repair                23,540     23,538
SLVT                              0.4%       0.7%
Global route, edges over          2          3
================================= ========== ==========

The lower density gained nothing in congestion and lost a little slack
and Vt mix, so the density stays at 0.70. The bare rows are left for the
clock tree, hold buffers and timing repair of the later stages.
