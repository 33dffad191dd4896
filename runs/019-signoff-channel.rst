019: whole sign-off after the scan-out fix
==========================================

The layout of run 018 went through the whole sign-off once more, with
``--record``, which renewed ``runs/signoff.csv``. The RTL and the
testbench had moved on in the meantime under a revised interface.

The last line::

   SIGNOFF FAIL channel (not signed off): 23 passed; failed: bench, coverage, mutants; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================================= ================ ================= =====================
Figure                                  run 016          this run          Target
======================================= ================ ================= =====================
Setup slack, func, SS                   +0.136 ns        +0.115 ns         met, 5% OCV, 33 ps
Hold slack, func, SS and FF             +0.033, +0.010   +0.032, +0.009    met, 10 ps
Hold slack, shift, FF                   +0.010 ns        +0.009 ns         met
Clock skew at the registers             24.6 ps          20.5 ps           40 ps (channel share)
Mean clock latency                      196 ps           183 ps
Port registers against the mean         9.5 ps           11.0 ps
Clock slew at the registers             34.6 ps          25.7 ps           60 ps
Router markers, DRC markers             0, 0             0, 0              none
Static IR drop at the workload          0.32%            0.32%             0.5%
Power at the workload                   22.8 mW          23.0 mW
Placed cells                            31,331           31,401            52,000 at most
======================================= ================ ================= =====================

Every layout, timing, deck and logic check passed again. What failed lies
outside the layout:

* bench: the ``ring_reset`` run loses the access in the first ring cycle
  after a ring reset (error 0, lost 1), and the ``registers`` run gets no
  error response to a read of the write-only register at 0x8010. Both
  fail on the RTL itself under the revised interface.
* coverage and mutants: they need every bench run to pass first.
* gatesim: as in run 016, every run stops at time 0 on the top register
  bus's assertion, from random and all-ones starts, on the synthesized
  netlist as well. It is listed as open.

The layout needs no change for any of them, but the channel's RTL will
change when the first two are mended, and the flow must then be run again
from synthesis.
