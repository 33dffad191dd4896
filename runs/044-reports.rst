044: drop and timing reports of both final layouts
==================================================

``make reports`` was added and run on the final layouts of runs 036
(channel) and 037 (cluster), with the wires and the workload activity
that each level's sign-off recorded on those layouts::

   make reports report-images reports-bad THREADS=4

It took 14 minutes, most of it in the four flat skew runs. Every report
was written, and every bad input of ``reports-bad`` failed with its own
message.

Drop
----

The channel draws 22.95 mW and the cluster 200.74 mW at the workload,
against sign-off's 22.97 and 201.32 mW. The second analysis at 1.25 times
the power gives 1.25 times the drop on every rail, and the sources'
currents add up to the power over 0.7 V. From the cluster's ``ir.rpt``::

   VDD  workload     200.74    0.2868     13.60    1.943     4.51  u_axi0.rd_data[149]$_DFF_P_ (SDFHx2_ASAP7_75t_R)
   VSS  workload     200.74    0.2868     14.16    2.023     4.59  clkbuf_leaf_57__06654_ (BUFx8_ASAP7_75t_L)
   OVER VDD at the workload: 1.943% (limit 1.9%)
   OVER VSS at the workload: 2.023% (limit 1.9%)
   WITHIN VDD: channel pins 7.95 mV + channel 3.12 mV = 11.07 mV (1.582%); top cells 17.00 mV (2.429%); limit 3%
   WITHIN VSS: channel pins 9.33 mV + channel 2.46 mV = 11.79 mV (1.684%); top cells 17.70 mV (2.529%); limit 3%

============================================ ================ ================
Figure                                       Before (036/037) This run
============================================ ================ ================
Channel drop at the workload, VDD / VSS      0.32 / 0.27%     0.357 / 0.281%
Cluster drop at the workload, VDD / VSS      1.82 / 1.89%     1.943 / 2.023%
Both levels at 1.25 times the workload       2.76%, estimate  2.53% (VSS)
============================================ ================ ================

The earlier figure for both levels added the two levels' worst drops and
scaled them by 1.25. This run solves the grid again at 1.25 times the
power and finds the worst place of the cluster at top cells in the south
channel under the AXI ports, not at the channels' pins, so the 3%
requirement is met on both rails. The router's solver reads 4 to 10% more
drop than sign-off's at the same places, which takes the cluster past its
1.9% share at the workload by 0.04 and 0.12 points. Sign-off's figures,
which pass, stand as the verdict, and the top has no margin left.

Timing
------

No scene of either level misses. The least slacks are +12.6 ps of setup
(cluster, func, SS, ``iommu_inv_vpn[15]``) and +1.8 ps of hold (cluster,
shift, FF, ``ring_in_data[60]``), against sign-off's +14.1 and +3.8 ps. The
channel's worst setup reads +102.0 ps against sign-off's +115.1 ps on the
same path. Every interface of the cluster holds its limit, the IOMMU inputs
with 12.6 ps in hand.

The first run of the interface budgets stopped on the AXI outputs, whose
worst path came from ``rst_n``. That path is bounded by its own
``set_max_delay`` and has no external delay, so it is no part of the
port's budget. Each interface is now measured on the paths of its own
clock.

Not checked
-----------

Dynamic drop and wire current limits were not judged. The flat skew runs
do not cover TT. The difference between the flat run's 77.3 ps and the
cluster's own 60.5 ps at the top's flops in shift mode at SS has not been
traced.
