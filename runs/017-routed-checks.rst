017: checks of the routed stages on bad inputs
==============================================

Each check that the stages after placement add was run once on an input
that must fail it.

================================== ================================== =========================
Check                              Bad input                          Result
================================== ================================== =========================
Final stage: router markers and    the global-route database, with    31,479 markers and 31,479
wiring (``route_clean``,           no detailed wires                  faults, stage failed
``wiring_whole``)
GDS: every placed cell has a       the RVT cell drawings alone        LVT and SLVT cells listed,
drawing                                                               merge failed
Clock tree: no unconstrained       one SRAM clocked from a            138 endpoints, stage
endpoint                           ``scan_en`` buffer (run 012)       failed
Views: each scan chain traced      a search that followed the first   chain 0 stopped after one
from ``scan_in`` to ``scan_out``   load of each QN, a functional      flop, stage failed
                                   inverter
================================== ================================== =========================

The make rule of a failed stage deletes its database, so the next stage
never starts from it.
