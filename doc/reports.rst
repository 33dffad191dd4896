Drop and timing reports
=======================

The cluster ``tdma_cluster`` is a strip of eight copies of the hardened
channel ``tdma_channel`` and a top whose cells lie in the channels between
them. Both levels are signed off alone. ``make reports`` reads the final
layout of each level together with what the level's sign-off extracted and
simulated on that same layout, and writes the static drop of each rail,
the worst paths, the budget of every interface and the clock insertion of
each level into ``build/<level>/reports/``. The skew over both levels comes
from the flat timing runs (*Netlist verification*, Flat timing). Every
figure on this page comes from run 044.


Running the reports
-------------------

You need the final layouts (``make final-channel final-cluster``) and a
whole sign-off of each level on them (``make signoff-channel
signoff-cluster``), because the reports take the sign-off's extracted wires
(``build/signoff/<level>/parasitics/``) and the activity that it recorded
from the sustained workload (``build/signoff/<level>/activity/``). Before
anything else, each level's reports compare the hash of
``build/<level>/final/final.def`` with the one that the sign-off recorded
for its layout, and stop if the sign-off ran on another layout. When a new
layout replaces the old one, you run its sign-off again and then
``make reports``, which redoes every report whose inputs changed.

=================== ================================================================
Target              Work
=================== ================================================================
``reports``         both levels, below
``reports-channel`` drop of the channel, its timing in both modes at SS, TT and FF
``reports-cluster`` drop of the cluster fed at its bumps, its timing, and the flat
                    skew runs over both levels
``report-images``   copies the drop maps at 1.25 times the workload into
                    ``doc/images/``
``reports-bad``     runs the reports on bad inputs, each of which must fail
=================== ================================================================

A whole run took 14 minutes, most of it in the four flat skew runs that the
cluster's timing report takes as prerequisites. Each place-and-route
session runs with four threads, one at a time. The rules are in
``scripts/reports.mk``.

================================== ===========================================================
File in ``build/<level>/reports/`` Contents
================================== ===========================================================
``ir.rpt``, ``ir.csv``             drop of each rail at the workload and at 1.25 times it
``ir_worst.rpt``                   the 20 worst instances of each rail that draw current
``ir_sources.rpt``, ``.csv``       current of each supply pin (channel) or bump (cluster)
``ir_VDD.png``, ``ir_VSS.png``     drop maps at 1.25 times the workload
``ir_VDD_workload.png``, ...       drop maps at the workload
``timing.rpt``                     worst setup and hold path of each mode and corner
``ports.rpt``                      budget of each interface in func mode
``clock.rpt``                      insertion and spread at the level's own flops, and for
                                   the cluster over both levels
``timing/<mode>-<corner>/``        each session's log and full path reports
================================== ===========================================================

The reports print the limits next to the figures (``WITHIN`` or ``OVER``)
but do not fail on them, so that every report is written. A report fails
when an input is missing or was made from another layout, when a pin of a
cell has no recorded activity, when a file or a section that it reads is
missing, and when its own cross-checks disagree.


Static drop
-----------

Power
~~~~~

Each instance is priced at the typical corner from the activity of every
one of its pins, as the sign-off recorded it from its run of the sustained
workload on this layout's netlist. That workload keeps all eight channels
streaming with both AXI ports busy every cycle, which is the peak that the
requirement names. Each SRAM then gets its given power on top of what its
Liberty gives (4 mW for each 256x128 and 2 mW for each 64x256), as the
sign-off configuration adds it. At the cluster, each channel copy draws the
channel's own total.

========= ============ ================
Level     This report  Sign-off
========= ============ ================
Channel   22.95 mW     22.97 mW
Cluster   200.74 mW    201.32 mW
========= ============ ================

The channel is fed at its 275 M6 supply pins of each rail. The cluster is
fed at the 99 feed points of each rail that the sign-off configuration
lists, each a 2 um patch on the bump's own M9 strap. The bump map script
checks those points against the grid of the final layout before the
analysis. M8 and M9 have no resistance in the platform's files, so they
are given the extraction rules' values of 8.4e-3 and 8.9e-3.

The drop at 1.25 times the workload is solved a second time with every
instance at 1.25 times its power. The report checks that the worst drop of
each rail is then 1.25 times the workload's to within 0.5%, and that the
currents of all sources add up to the instances' power over the supply to
within 2%.

Results
~~~~~~~

The limits at the workload are each level's share of the requirement (see
*Plan*, Power grid): 0.5% for the channel and 1.9% for the top. The
requirement itself is 3% per rail at 1.25 times peak, with both levels
added.

======= ==== =================== ===================== ======= ===================
Level   Rail At the workload     At 1.25 times it      Limit   Sign-off (036, 037)
======= ==== =================== ===================== ======= ===================
Channel VDD  2.50 mV, 0.357%     3.12 mV, 0.446%       0.5%    0.32%
Channel VSS  1.97 mV, 0.281%     2.46 mV, 0.351%       0.5%    0.27%
Cluster VDD  13.60 mV, 1.943%    17.00 mV, 2.429%      1.9%    1.82%
Cluster VSS  14.16 mV, 2.023%    17.70 mV, 2.529%      1.9%    1.89%
======= ==== =================== ===================== ======= ===================

Both levels together at 1.25 times the workload, the drop at a channel's
flops is the top's drop at the channel's pins plus the channel's own, and
the top's cells have the top's drop alone:

==== ================= ============= ================= ================= =====
Rail Channel pins      Inside        Channel flops     Top cells         Limit
==== ================= ============= ================= ================= =====
VDD  7.95 mV           3.12 mV       11.07 mV, 1.58%   17.00 mV, 2.43%   3%
VSS  9.33 mV           2.46 mV       11.79 mV, 1.68%   17.70 mV, 2.53%   3%
==== ================= ============= ================= ================= =====

Both rails meet the requirement of 3%. The cluster's own figures at the
workload read 0.04 and 0.12 points over the top's share of 1.9%, where
sign-off reads 1.82% and 1.89% on the same layout. This analysis reads 4
to 10% more drop than sign-off's on both levels, with the worst VDD drop
of the cluster at the same cell (``hold21410``), so you should treat the
top's margin to 1.9% as used up. The channels' pins stay well inside the
top's share, because the worst top cells lie in the south channel under
the AXI ports and not beside the channels.

.. image:: images/ir_cluster_VDD.png
   :width: 700
   :alt: VDD drop of the cluster at 1.25 times the workload

.. image:: images/ir_cluster_VSS.png
   :width: 700
   :alt: VSS drop of the cluster at 1.25 times the workload

The maps show the worst drop in each pixel at 1.25 times the workload, from
no drop (blue) to the worst (red), with the scale bar in percent of the
0.7 V supply (run 044, ``make report-images``). Each channel copy is filled
with the drop at its worst supply pin. The hot spots lie in the south
channel under the two AXI ports, between channels 1 and 2 and between
channels 5 and 6, where the ports' read-data registers stand.

.. image:: images/ir_channel_VDD.png
   :width: 340
   :alt: VDD drop of the channel at 1.25 times the workload

.. image:: images/ir_channel_VSS.png
   :width: 340
   :alt: VSS drop of the channel at 1.25 times the workload

In the channel maps, each SRAM is filled with the drop at its supply pin.
The worst VDD instance is the 256x128 SRAM on the east edge.

Worst instances of the cluster (``ir_worst.rpt``, drop in mV)::

   rail workload   scaled  cell                        power uW  instance
   VDD     13.60    17.00  SDFHx2_ASAP7_75t_R               1.7  u_axi0.rd_data[149]$_DFF_P_
   VDD     13.60    17.00  BUFx2_ASAP7_75t_R                0.3  hold21410
   VDD     13.58    16.98  BUFx2_ASAP7_75t_R                1.2  load_slew13727
   VDD     13.56    16.95  BUFx4_ASAP7_75t_R                0.4  hold21627
   VDD     13.54    16.93  BUFx2_ASAP7_75t_R                0.4  hold21586
   VDD     13.54    16.92  BUFx2_ASAP7_75t_R                1.7  load_slew13752

Bump currents of the cluster (``ir_sources.rpt``, mA)::

   VDD workload: 33 bumps, total 286.77, mean 8.690, least 5.574 at bump_0_0, most 10.410 at bump_16_0
   VDD scaled: 33 bumps, total 358.46, mean 10.862, least 6.969 at bump_0_0, most 13.012 at bump_16_0
   VSS workload: 33 bumps, total 286.77, mean 8.690, least 4.163 at bump_21_0, most 10.465 at bump_5_0
   VSS scaled: 33 bumps, total 358.46, mean 10.862, least 5.204 at bump_21_0, most 13.081 at bump_5_0

   bump       rail     x um   y um  workload    scaled
   bump_0_0   VDD      25.0   25.0     5.574     6.969
   bump_0_1   VSS      25.0   75.0     8.842    11.052
   bump_1_1   VDD      75.0   75.0     9.704    12.131

A bump is named by its column and row from the die's lower left corner
(*Integration*, Power). The corner bumps carry the least, and no bump
carries more than 13.1 mA at 1.25 times the workload. In the channel, the
most loaded supply pin carries 0.55 mA on VDD and 0.41 mA on VSS at the
workload, of 32.78 mA a rail.


Timing
------

Each level is timed alone in both modes at SS, TT and FF, from its final
netlist and the sign-off's extracted wires of the corner, with its own
constraints and timing by the cells' tables alone, as sign-off times it.
The cluster reads each channel through its timing view of the corner. The
channel's sign-off wrote no TT wires, so its SS wires stand in at TT,
because the kit has one set of extraction rules and the files are equal.

Worst paths
~~~~~~~~~~~

Worst slack in ps, with sign-off's figure of the same scene in brackets:

========= ===== ================= ================ ================ ================
Level     Mode  Setup SS          Hold SS          Hold TT          Hold FF
========= ===== ================= ================ ================ ================
Channel   func  +102.0 (+115.1)   +31.9 (+31.9)    +18.9 (+18.9)    +9.3 (+9.3)
Channel   shift +7293.8 (+7294.9) +31.9 (+31.9)    +18.9 (+18.9)    +9.3 (+9.3)
Cluster   func  +12.6 (+14.1)     +17.2 (+17.3)    +16.1 (+16.1)    +10.0 (+10.0)
Cluster   shift +4261.7 (+4269.0) +17.2 (+17.3)    +11.8 (+13.8)    +1.8 (+3.8)
========= ===== ================= ================ ================ ================

No scene has a negative slack. The worst setup path of the channel runs
from ``u_split.va[12]`` to ``u_split.va[47]``, and the report reads it 13 ps
worse than sign-off on the same path. The cluster's worst setup path runs
from ``iommu_inv_vpn[15]`` into ``u_translation``, and its least hold slack
is 1.8 ps in shift mode at FF, from ``ring_in_data[60]`` into the ring
node's output register. An excerpt of the cluster's ``timing.rpt``::

   mode  corner  check    slack      TNS sign-off  path
   func  slow    setup    +12.6      0.0    +14.1  iommu_inv_vpn[15] -> u_translation.word_data[17]$_DFF_P_/D
   func  slow    hold     +17.2      0.0    +17.3  u_events.g_entry[6].value[15]$_SDFF_PP0_/QN -> u_events...
   func  fast    hold     +10.0      0.0    +10.0  u_ring_head.u_rsp_fifo.storage[48]$_DFFE_PP_/QN -> ...
   shift slow    setup  +4261.7      0.0  +4269.0  scan_lockup_17/Q -> u_reg_bus.out_first[9]$_DFFE_PP_/SI
   shift fast    hold      +1.8      0.0     +3.8  ring_in_data[60] -> u_ring_head.u_node.ring_out_data[60]$_DFF_P_/D

Interface budgets
~~~~~~~~~~~~~~~~~

An interface's budget is measured on its worst path in func mode at SS.
Outside is the external delay of the constraints, which the report reads
from the path and checks against the limit listed in
``scripts/report_interfaces.tcl``. Left is the period less that delay, and
used is what the level spends of it between the port and its register:
the path's own delay, the register's setup time, the clock uncertainty and
the register's clock offset from the mean arrival. The setup slack is left
less used.

========== === ======= ======= ======= ===== ===== =====================
Interface  Dir Outside Left    Used    Setup Hold  Worst port
========== === ======= ======= ======= ===== ===== =====================
AXI        in  555     556     542.2   +13.8 +104  ``axi1_rid[3]``
AXI        out 555     556     467.7   +88.3 +100  ``axi1_araddr[20]``
Scratchpad in  445     666     647.2   +18.8 +96   ``sp5_ready``
Scratchpad out 445     666     555.9   +110  +118  ``sp4_valid``
IOMMU      in  610     501     488.4   +12.6 +118  ``iommu_inv_vpn[15]``
IOMMU      out 610     501     406.3   +94.7 +79   ``iommu_req_chan[1]``
Ring       in  2000    3000    1240.6  +1759 +134  ``ring_in_valid``
Ring       out 2000    3000    2092.2  +908  +1103 ``ring_out_data[42]``
========== === ======= ======= ======= ===== ===== =====================

All figures are in ps, and the ring counts on ``ring_clk`` (5 ns). Every
interface of the cluster holds its limit, the inputs with the least in
hand: 12.6 ps on the IOMMU invalidation inputs, 13.8 ps on the AXI read
responses and 18.8 ps on the scratchpad readies. The channel's own
interfaces, against the budgets of *Implementation* (Port budgets), keep
at least 130 ps, the least on ``sp_ready`` (455.8 of 586 ps used).

Clock
~~~~~

The insertion delay is the clock's arrival at the level's own flops,
midway between early and late, counted from the clock's source. Clock
gates and SRAMs are left out. The cluster's figures also give the arrival
at the eight channels' ``clk`` pins, and the spread over both levels comes
from the flat runs.

========= ===== ====== ====== ================== ======
Level     Mode  Corner Flops  Insertion, ps      Spread
========= ===== ====== ====== ================== ======
Channel   func  SS     9,573  171.8 to 192.2     20.4
Channel   func  FF     9,573  100.6 to 116.0     15.4
Cluster   func  SS     4,752  618.6 to 679.1     60.5
Cluster   func  FF     4,752  371.2 to 405.2     34.0
Cluster   shift SS     5,173  1188.2 to 1248.7   60.5
Cluster   shift FF     5,173  675.8 to 709.8     34.0
========= ===== ====== ====== ================== ======

The channel's figures are the same in shift mode. In the cluster, the
channels' ``clk`` pins are reached at 455.5 to 498.0 ps in func mode at SS.

========= ====== ============ ============ ======== ===============
Mode      Corner Both levels  In a channel Top      Between levels
========= ====== ============ ============ ======== ===============
func      SS     71.8         20.8         62.7     8.9
func      FF     40.1         15.5         38.0     3.4
shift     SS     77.3         20.8         77.3     5.3
shift     FF     47.8         15.5         47.8     1.4
========= ====== ============ ============ ======== ===============

Over both levels the spread stays within the 100 ps target in every run,
while the top's flops alone take more than the 40 ps share that the plan
gives the top at SS. In shift mode the flat run reads 77.3 ps at the top's
flops where the cluster's own timing reads 60.5 ps. The flat runs time in
OpenSTA with the top's wires as the place-and-route tool extracted them,
and the difference has not been traced.


Bad inputs
----------

``make reports-bad`` builds each bad input from the real ones and runs the
report on it. Each of these must fail with its own message:

* a sign-off report whose recorded hash of the channel's layout differs
* the channel's activity without the clock pin of one flop
* a scaled drop analysis that is the workload's again (ratio 1.0)
* a missing current file of one rail
* an interface limit of 250 ps where the constraints give 260 ps
* a scene without results


What the reports leave out
--------------------------

The drop is static. Dynamic drop, decoupling and current limits of the
wires are not judged. The activity is the sign-off's record of one run of
the workload, read as it is, and not simulated again. The SRAM models have
a typical corner only, so figures that rest on them are estimates. The
flat skew runs cover SS and FF, not TT. The combined drop adds the worst
channel pin to the worst drop inside a channel, which may lie in another
copy, so it is an upper bound.
