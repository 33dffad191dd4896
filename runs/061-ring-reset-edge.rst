061: the ring node's reset edge
===============================

The ring node wrote a request into the ring head's request FIFO at the
``ring_clk`` edge on which its own synchronized reset took effect, so the
ring input accepted a transfer while the logic behind it was in reset. The
request then ran on the register bus and was answered by nothing. The cause
was the node's accept term, which the node's reset did not gate. The ring
head's open flag still read open at that edge, because it is reset at the
same edge. The accept term now includes the node's reset (commit
``d12a660``).

The top was synthesized and laid out again from its floorplan with the
scripts and settings of run 060, from a build of this checkout with
``make final-cluster``. The channel's RTL did not change, and its layout is
run 060's; its views were written again. The sign-offs then ran one after
the other at eight jobs: ``channel_1ghz``, ``cluster_1ghz`` with
``--record``, ``channel``, and ``cluster`` with ``--record``. The channel's
figures did not move, so its runs compared them with the recorded ones.
The own checks (``make verify``, the spare, SLVT and pin order checks, and
the flat timing and skew and the reports at both grades) ran beside them. This is not the release run, which builds from a fresh clone.

Bench
-----

The new ring reset edge bench (``make bench-ring-edge``, *Testbench*, Ring
reset edge bench) puts a write to ``DESC0`` on the reset edge in nine
trials and a control at each ``clk`` period. On the RTL before the mend
every trial failed at both periods::

   ERROR: ring edge: trial 9: DESC0 of channel 3 reads 5a000903 after the reset, a5000903 written before it (the lost write carried 5a000903)
   ring edge: 9 trials and 1 control run, 9 failed checks
   BENCH FAIL

After it::

   ring edge: 9 trials and 1 control run, 0 failed checks
   BENCH PASS

In the control trial, the write sampled one edge before the reset edge ran
and its response was lost, both before and after the mend, as the
interface allows.

Flow
----

The top took about 8 minutes from synthesis to GDS and met the plan's gate
for detailed routing at global route.

====================================== ==================== ====================
Figure (top, 1.0 GHz)                  Run 060              Run 061
====================================== ==================== ====================
Synthesized cells                      14,957               14,946
Worst setup slack at placement         -14.6 ps             +43.5 ps
Overflowing edges at placement         215                  310
Worst setup slack after the tree       +8.5 ps              +14.3 ps
Worst setup / hold, final (router)     +11.8 / +12.9 ps     +14.5 / +13.5 ps
Placed cells, final                    38,337               37,146
SLVT, final                            2.3%                 2.2%
====================================== ==================== ====================

Sign-off
--------

::

   SIGNOFF PASS channel_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

At 900 MHz the top reads +72.5 ps of setup, +10.2 ps of hold, 1.14% of drop
and 199.9 mW, and the channel +112.3 ps, +11.1 ps, 0.32% and 23.0 mW as in
run 060. The first 900 MHz cluster run was started before the 900 MHz
channel run and failed its power, drop and levels items, which read the
channel's report; it passed once the channel's run had been made, as
``make signoff-cluster`` orders them.

At eight jobs the ``cluster_1ghz`` run took about 27 minutes, most of it in
the mutants and the DRC deck's 352 windows, against two hours at four jobs
in run 060.

Before and after
----------------

============================================ =========================== ===========================
Figure                                       Run 060                     Run 061
============================================ =========================== ===========================
Top setup, SS, 1.0 GHz (sign-off)            +11.6 ps                    +16.7 ps
Top hold, FF, func / shift (sign-off)        +12.6 / +3.0 ps             +12.5 / +10.2 ps
Top drop at the 1.0 GHz workload (sign-off)  1.18%                       1.27% (221.7 mW)
Top inputs: AXI, scratchpad, IOMMU, 1.0 GHz  +11.2, +19.8, +16.3 ps      +16.9, +14.0, +19.9 ps
Flat setup, SS, 1.0 GHz / 900 MHz            +22.8 / +77.8 ps            +27.0 / +85.3 ps
Flat hold, FF, func / shift                  +11.7 / -5.9 ps             +11.7 / +1.9 ps
Skew over both levels, SS / FF               80.3 / 52.3 ps              51.4 / 59.9 ps
Top's own spread, func SS / FF               61.7 / 32.9 ps              36.4 / 39.3 ps
Top's own spread, shift SS / FF              61.7 / 42.1 ps              51.4 / 59.9 ps
Levels' mean arrivals apart, func / shift SS 16.1 / 16.2 ps              15.9 / 13.6 ps
Drop of both levels at 1.25 times, 1.0 GHz   1.50% VDD / 1.66% VSS       1.71% VDD / 1.86% VSS
Mutants caught, cluster, all / control       100% / 100%                 100% / 100%
============================================ =========================== ===========================

The flat hold in shift mode at FF now passes with +1.9 ps, on the same kind
of path as run 060's miss (``iommu_inv_all`` and ``iommu_rsp_ppn`` into the
translation arbiter's port registers), under the plan's +5 ps aim. The new
placement clocks those registers earlier than run 060's did. The top's own
spread is within its 40 ps share in func mode. In shift mode it is over,
between the ring head's FIFO registers (earliest) and the memory test
start synchronizer and the AXI port 0 stage (latest), since the ring tree
joins ``scan_clk`` there. The skew over both levels, which is the target,
is 59.9 ps at most against 100 ps. Both clock rows stay in
``signoff/pending`` with these figures.

Own checks
----------

Scan shift through all 18 chains, the four-state reset checks, memory BIST
good and stuck, the IOMMU port cases, the bad inputs of each, the spare
checks (farthest top cell 37.01 um from a group, spares 1.558% of the top's
cell area), the SLVT share and the pin order against release 1.3's table
all pass. The reports at 900 MHz give 1.54% on VDD and 1.67% on VSS for
both levels at 1.25 times the workload, and the flat checks at 900 MHz
read the same hold and skew as at 1.0 GHz.

``make bench``, the Makefile's own rule for the cluster's testbench runs,
reports all twelve runs as failed although each log shows ``BENCH PASS``:
the simulator prints a summary of its warnings after the run, and the rule
reads the log's last line. Sign-off's bench check, which runs the same
runs in Verilator, passes. The miss stands in ``signoff/pending``.

Not run: the release run from a fresh clone, and ``signoff run --release``.
