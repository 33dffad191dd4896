030: sign-off of the sources at both levels, and CI from a fresh clone
======================================================================

``signoff run --only lock,design,bench,mutants`` was run at both levels
as the RTL and bench landed, and CI was run twice from a fresh clone of
the repository with the locked limits beside it (``CI=true bash .ci/run``).

The first runs found these faults in the configuration:

- ``clock/scan_clk: period_ns is null; the runs applied 10.0 ns``. The
  cluster's design file now gives ``scan_clk`` its 10 ns period.
- The channel, tested in place under the workload run alone, caught 20 of
  30 mutants (66.7%) and 12 of 20 in control logic (60%). The survivors
  were in the memory test, the register file, the fault path and the
  micro-TLB, which other runs exercise. The channel's design file now
  lists all eleven runs, and its mutants pass (the workload run still
  gives its power).
- The first CI failed the channel's floorplan check: the scan trace
  stopped after 2,041 flops at a ``CKINVDCx20`` that repair had put on a
  flop's output. The trace now follows clock inverters.

The bench's own faults showed up here too: the read-error and core-reset
runs failed at first, and the single run gave 4.002 cycles a line. All
eleven runs pass on the current RTL, at 4.0 cycles a line and 100% on
both ports.

=============================== ============== ===============
Check                           First          Now
=============================== ============== ===============
channel design, bench           pass, pass     pass, pass
channel mutants (all, control)  66.7%, 60%     pass, pass
cluster design                  fail (scan_clk) pass
cluster bench                   2 runs fail    11 of 11
cluster mutants (all)           not run        83.3% (25 of 30)
cluster mutants (control)       not run        pass
early, channel (placed DEF)     sdc fails      partial, all pass
early, cluster (netlist)        sdc fails      partial, all pass
CI                              8 of 10        10 of 10, 19 min
=============================== ============== ===============

The cluster's mutants miss 85% by one mutant. The survivors are in the
staging line table and output queue, the fault address of the translate
unit, the span split and a ring head synchronizer's stage. The row stays
in ``signoff/pending`` until the bench catches more of them.

The second CI took 19 minutes, of which the cluster's mutants took 16
beside the flow. CI now gives that run six cores and the channel's three.

A third CI, after the RTL took the revised interface, passed all ten steps
in 17 minutes. The cluster's mutants then caught 24 of 30 (80%), with a
new survivor in the translation arbiter's done chain, and the channel's
passed. The cluster's row in ``signoff/pending`` gives that figure.
