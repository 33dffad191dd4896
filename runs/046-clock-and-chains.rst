046: the top's clock tree and the scan chains' order
====================================================

Run 045 left the top's own clock spread at 62.7 ps in func mode at SS,
against the plan's 40 ps share, and both levels with more hold buffers
than they have scan flops. This run found the cause of each on the
layouts and changed the flow at both levels. Each attempt was judged on
its extracted wires, and the flow that met the share was taken through
sign-off's checks of its layout. It did not land: its clean-checkout run
(run 047) missed the top's drop share, and the flow stays that of run
045.

Hold buffers and the chains' order
----------------------------------

The cell tables (``make cell-table``) count the placed cells of each
level by purpose at every stage. On run 045's layouts the channel held
3,923 hold buffers, 2,840 of them driving a scan input, and the top
19,756, of which 2,397 drove a scan input. The chains were stitched by
place before the tree existed, so neighbours on a chain often hung from
leaves whose branches parted near the root, and the 5% derate on that
unshared clock path outweighed the short QN to SI path.

Each chain is now put in a new order once the tree is built: a depth
first walk of the tree from the chain's scan input, taking the nearest
branch or flop first, so that neighbours share a leaf or part low in the
tree. A chain keeps its flops, its lockup latch and its last flop.

The rest of the top's hold buffers pad the port paths. 5,386 sit in
front of the AXI read-data port registers and 7,138 in front of the
scratchpad outputs, because a port's budget counts from the registers'
mean clock arrival, and the early derate on the reference register's
clock and the late one on the capturing register's, about 500 ps each
with no common path, take about 50 ps of the hold margin.

The top's clock tree
--------------------

The latency by branch showed the far ends of the strip early and the
middle late. The tree was built with its wires estimated on M5 and
routed on M4 to M7, and the router put the long branches on M6 and M7,
whose resistance is 40% below M5's, so they came out faster than the
tree was balanced for. The late sinks were the event queue's gated
entries, whose 53 flops a gate spread 100 um along the north channel.

Five changes were tried, each judged on extracted wires:

============================================== ============== ============ ============
Change                                         Top, func SS   Top, func FF Shift SS
                                                                           both levels
============================================== ============== ============ ============
Run 045 (wires on M4 to M7, estimated on M5)   62.7 ps        38.1 ps      77.3 ps
Routed tree evened by the router's own step    no change kept
Clock on M6 and M7, estimated on M6            24.4 ps        26.3 ps      75.9 ps
The above, a scan clock trunk and copied gates 32.2 ps        38.2 ps      121.3 ps
Leaves delayed on routed wires to the latest   28.1 ps        29.2 ps      not judged
============================================== ============== ============ ============

The clock now routes on M6 and M7 alone and is estimated on M6. The
trunk of seven buffers for ``scan_clk`` and the copied clock gates made
the ring tree late in shift mode and were dropped. Delaying the early
leaves to the latest one took the top's mean arrival 20 ps later, and
the scratchpad ready inputs into the channels, whose clock pins keep
theirs, then missed setup by 4.6 ps at sign-off, so that step was
dropped too.

The shift clock's delay chain was sized on estimated wires. On the
routed wires the core tree came 52.5 ps (SS) and 15.3 ps (FF) after the
ring tree, so the repair on the routed wires now sizes the chain again
and routes the changed nets. Three cells were added, leaving 7.3 and
-10.3 ps. The chain's cells gain more from FF to SS than the scan
clock's 545 um wire, so both corners cannot meet at once.

Two faults showed on the way. The routed repair spent 45 rounds
sharpening edges for the router's own allowance for coupling, which no
limit asks for, so it now leaves slew and load alone after a check finds
them met. And a hold buffer that the routed repair put in the bottom row
under AXI port 0, where the grid reaches no rail, read a VSS drop of
3.34%, so that row is now blocked hard between its taps before that
repair. Hardened already at placement, the blockage moved the whole
placement, and that layout read 43.8 ps at SS, so the top's spread still
depends on the layout by about 20 ps.

Results
-------

=========================================== ============== ==============
Figure                                      Run 045        This flow
=========================================== ============== ==============
Channel standard cells                      31,401         28,798
Channel hold buffers (on shift paths)       3,923 (2,840)  1,320 (31)
Top standard cells                          50,457         46,442
Top hold buffers (on shift paths)           19,756 (2,397) 17,949 (78)
Top spread, func SS / FF (flat script)      62.7 / 38.0 ps 23.7 / 25.7 ps
Top spread, shift SS / FF (flat script)     77.3 / 47.8 ps 33.4 / 25.7 ps
Both levels, func SS / shift SS             71.8 / 77.3 ps 46.4 / 46.4 ps
Top worst setup / hold (flow, final)        +12.3 / +10.1  +4.4 / +9.9 ps
=========================================== ============== ==============

Sign-off's timing, clock, electrical, placement, routing, LVS, crossing,
equivalence, grid, corners, power and parasitics checks passed on this
layout, and so did its drop check, at 1.53% VDD and 1.76% VSS. That drop
check was wrong: this run's sign-off folder held no sign-off of the
channel, so each channel drew no power in it. The clean-checkout run of
this flow (run 047) read 2.02% VSS, and the flow went back to run 045's.

Sign-off's own clock arrivals read the top's spread wider than the flat
script does on this layout: 32.8 and 36.4 ps in func mode at SS and FF,
and 51.4 and 42.9 ps in shift mode without the lockup latch. Its
unjudged ``clock_skew_ns`` read 175.5 ps, again between a core flop
(``u_translation.word_data[313]``, 1.149 ns) and the lockup latch's
falling edge (``scan_lockup_17``, 1.324 ns). The difference between the
two measures was not traced.
