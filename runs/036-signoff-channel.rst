036: whole sign-off of the channel passes
=========================================

The channel's final layout of run 018 (unchanged since, because the RTL
changes after it touched only assertions and the top) was signed off
whole, in both modes, after the testbench and the top's RTL had been
brought to the revised interface::

   signoff run signoff/channel.toml --out FOLDER

The three items that failed in run 019 pass now. The two bench runs that
failed there (ring_reset and registers) pass after the ring head's reset
round was bounded in the interface and EVT_POP refused reads. Gate-level
runs no longer stop at time 0, since the top's assertions wait for the reset
pins and the staging's for a flag that only the first reset sets. Coverage
and mutants then ran::

   PASS  bench        14 of 14 items passed, 189 s
   PASS  gatesim      22 of 22 items passed, 398 s
   PASS  coverage     3 of 3 items passed, 177 s
   PASS  mutants      2 of 2 items passed, 473 s
   PASS  slack        36 of 36 items passed, 112 s
   PASS  clocks       10 of 10 items passed, 368 s
   PASS  drc          3 of 3 items passed, 352 s
   PASS  lvs          7 of 7 items passed, 132 s
   PASS  ir           2 of 2 items passed, 635 s
   SIGNOFF PASS channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

========================== ============ ============
Figure                     Run 019      This run
========================== ============ ============
Setup slack, SS            +0.115 ns    +0.115 ns
Hold slack, FF             +0.009 ns    +0.009 ns
Clock skew                 20.5 ps      20.5 ps
Static IR drop             0.32%        0.32%
Power at the workload      22.8 mW      23.0 mW
Verdict                    FAIL         PASS
========================== ============ ============

The SRAMs have typical views only, so the paths that touch them, the power
and the drop are estimates, as the report notes. The kit has no LVS deck:
sign-off traced the GDS's metal and vias to the cells' pins. The DRC deck
ran on 37 of the die's 182 windows. Not covered by this run: the timing of
the channel inside the cluster, which the flat scripts give (run 035).
