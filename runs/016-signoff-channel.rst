016: whole sign-off of the routed channel
=========================================

``make signoff-channel`` ran the whole sign-off on the synthesized
netlist, the final DEF of run 015 and its GDS, in both modes. A second
run with ``--record`` on a rebuild from the committed scripts, whose DEF
was the same file byte for byte, wrote ``runs/signoff.csv`` and gave the
same verdicts and figures, the bench's steady window aside. Each run took
about 15 minutes.

The last line of the second run::

   SIGNOFF FAIL channel (not signed off): 26 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================================= ============== =====================
Figure                                  Value          Target
======================================= ============== =====================
Setup slack, func, SS                   +0.136 ns      met, 5% OCV, 33 ps
Hold slack, func, SS and FF             +0.033, +0.010 met, 10 ps
Hold slack, shift, FF                   +0.010 ns      met
Clock skew at the registers             24.6 ps        40 ps (channel share)
Mean clock latency                      196 ps
Port registers against the mean         9.5 ps
Clock slew at the registers             34.6 ps        60 ps
Router markers, DRC markers             0, 0           none
Static IR drop at the workload          0.32%          0.5%
Power at the workload                   22.8 mW        (17.7 mW of SRAMs)
Placed cells                            31,331         52,000 at most
======================================= ============== =====================

Every layout, timing, deck and logic check passed: placement, grid, size,
structure, macros, crossings, equivalence with the synthesized netlist and
with the RTL, LVS, electrical limits and port buffers, parasitics,
corners, slack, routing, DRC, clocks, constraints, exceptions, power and
IR. The SLVT share is 0.4%, by the final stage's own count.

The one failure is gatesim, in all 22 runs and from every start (three
random ones and all ones), on the synthesized netlist as well as on the
final one. Every run stops at time 0 in the top's register bus, which the
channel's bench instantiates around the channel netlists, on its assertion
that at most one channel is addressed at once. The assertion is disabled
only while the top's internal reset reads unknown, and the gate-level runs
start two-state with every register at a random value or at one, so the
internal reset reads 1 before the pin's reset has reached it and the
request valids of the top's own registers are random. The channel's
netlist plays no part, and the mend belongs in the top's RTL, which
should judge the assertion only once the reset pin has been seen low.
This is not fixed here.

Not checked by this run: the scan shift simulation through the channel's
chains, the four-state check after reset and the skew of both levels
together, which are the project's own scripts.
