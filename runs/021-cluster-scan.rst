021: the top's scan chains by clock domain
==========================================

Run 011 traced the cluster's netlist and found both of the top's chains
mixing ring-domain and core-domain flops with no lockup latch, where the
plan keeps chain 16 to the core domain and puts a lockup latch in chain
17. The chains had been split at the median height of the placed flops.

The stitch now follows each flop's clock net back through buffers and
clock gates to the clock mux at its root (an OA222 after synthesis) and
reads which of ``clk`` and ``ring_clk`` that mux takes. Chain 16 gets the
lower half of the core flops. Chain 17 gets the ring flops, then a
``DLLx1`` latch clocked by the last ring flop's clock, then the other core
flops. The latch is open while that clock is low, so it holds the last
ring value through the high phase, while ``scan_clk`` reaches the core
mux over its own wire. ``signoff/cluster.toml`` allows the latch by name.

============================ ============ ============
Figure                       Before       After
============================ ============ ============
Chain 16 flops               2,788        2,788 (core)
Chain 17 flops               2,789        421 ring, latch, 2,368 core
Lockup latches               0            1
``make check-cluster``       12 passed    12 passed
============================ ============ ============

The floorplan check follows chain 17 through the latch and passes all 18
chains, 16 of them through the channels. Placement timing was unchanged
within the run-to-run spread (setup WNS -138.6 ps, hold -9.1 ps, ideal
clocks).

Not checked: a shift simulation of the new order, and hold across the
latch, which needs the clock trees.
