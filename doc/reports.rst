Drop and timing reports
=======================

The cluster ``tdma_cluster`` is a strip of eight copies of the hardened
channel ``tdma_channel`` and a top whose cells lie in the channels between
them. Both levels are signed off alone. ``make reports`` reads the final
layout of each level together with what the level's sign-off extracted and
simulated on that same layout, and writes the static drop of each rail,
the worst paths, the budget of every interface and the clock insertion of
each level into ``build/<level>/reports-<grade>/``, at the speed grade of
``REPORTS_GRADE`` (``1ghz``, the default, or ``900mhz``), from that grade's
sign-off runs. The skew over both levels comes
from the flat timing runs (*Netlist verification*, Flat timing). The
results below come from run 061 at 1.0 GHz.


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

A whole run took 17 minutes, most of it in the four flat skew runs that the
cluster's timing report takes as prerequisites. Each place-and-route
session runs with four threads, one at a time. The rules are in
``scripts/reports.mk``.

================================== ===========================================================
File in ``reports-<grade>/``       Contents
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
Channel   23.00 mW     23.03 mW
Cluster   199.25 mW    199.72 mW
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
Level   Rail At the workload     At 1.25 times it      Limit   Sign-off
======= ==== =================== ===================== ======= ===================
Channel VDD  2.77 mV, 0.396%     3.46 mV, 0.495%       0.5%    0.36%
Channel VSS  2.15 mV, 0.307%     2.69 mV, 0.384%       0.5%    0.30%
Cluster VDD  9.56 mV, 1.366%     11.95 mV, 1.707%      1.9%    1.12%
Cluster VSS  10.42 mV, 1.488%    13.02 mV, 1.860%      1.9%    1.27%
======= ==== =================== ===================== ======= ===================

Both levels together at 1.25 times the workload, the drop at a channel's
flops is the top's drop at the channel's pins plus the channel's own, and
the top's cells have the top's drop alone:

==== ================= ============= ================= ================= =====
Rail Channel pins      Inside        Channel flops     Top cells         Limit
==== ================= ============= ================= ================= =====
VDD  4.82 mV           3.46 mV       8.28 mV, 1.18%    11.95 mV, 1.71%   3%
VSS  6.78 mV           2.69 mV       9.47 mV, 1.35%    13.02 mV, 1.86%   3%
==== ================= ============= ================= ================= =====

Both rails meet the requirement of 3%. The cluster's own figures at the
workload are 1.37% and 1.49%, within the top's share of 1.9%, where
sign-off reads 1.12% and 1.27% on the same layout. This analysis reads 10
to 22% more drop than sign-off's on both levels. The worst drop of the
cluster lies at buffers of the core clock tree: in this analysis at the
strip's west end on VDD (``clkbuf_10_7__f__06693_``) and in the south
channel under AXI port 1 on VSS (``clkbuf_leaf_176__06693_``), and in
sign-off's in the south channel under AXI port 0
(``clkbuf_9_1_0__06693_`` on VDD, ``load_slew14382`` beside it on VSS).
The top therefore keeps at least 0.41 points of its share. The channels'
pins stay well inside it, because the worst top cells do not lie beside the
channels.

.. image:: images/ir_cluster_VDD.png
   :width: 700
   :alt: VDD drop of the cluster at 1.25 times the workload

.. image:: images/ir_cluster_VSS.png
   :width: 700
   :alt: VSS drop of the cluster at 1.25 times the workload

The maps show the worst drop in each pixel at 1.25 times the workload,
from no drop (blue) to the worst (red), with the scale bar in percent of
the 0.7 V supply. They are the maps of release 2.0's layouts at 1.0 GHz
(run 061, ``make report-images``), where both levels at 1.25 times the
workload drop 1.71% on VDD and 1.86% on VSS against 3%. Each
channel copy is filled with the drop at its worst supply pin. The hot
spots lie in the south channel under the two AXI ports, below channels 2
and 6, where the ports' read-data registers stand, and on VDD at one clock
buffer at the strip's west end.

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
   VDD      8.42    10.53  BUFx8_ASAP7_75t_L               10.0  clkbuf_leaf_107__06654_
   VDD      8.33    10.41  INVx2_ASAP7_75t_R                1.5  _17032_
   VDD      8.31    10.39  HB1xp67_ASAP7_75t_R              0.2  hold23637
   VDD      8.29    10.37  HB3xp67_ASAP7_75t_R              0.2  hold16554
   VDD      8.29    10.37  HB1xp67_ASAP7_75t_R              0.1  hold22532
   VDD      8.27    10.33  HB1xp67_ASAP7_75t_R              0.1  hold18044

Bump currents of the cluster (``ir_sources.rpt``, mA)::

   VDD workload: 33 bumps, total 284.65, mean 8.626, least 5.511 at bump_0_0, most 9.921 at bump_16_0
   VDD scaled: 33 bumps, total 355.81, mean 10.782, least 6.889 at bump_0_0, most 12.403 at bump_16_0
   VSS workload: 33 bumps, total 284.65, mean 8.626, least 4.203 at bump_21_0, most 10.399 at bump_1_2
   VSS scaled: 33 bumps, total 355.80, mean 10.782, least 5.255 at bump_21_0, most 12.999 at bump_1_2

   bump       rail     x um   y um  workload    scaled
   bump_0_0   VDD      25.0   25.0     5.511     6.889
   bump_0_1   VSS      25.0   75.0     8.326    10.407
   bump_1_1   VDD      75.0   75.0     9.736    12.169

A bump is named by its column and row from the die's lower left corner
(*Integration*, Power). The corner bumps carry the least, and no bump
carries more than 13.0 mA at 1.25 times the workload. In the channel, the
most loaded supply pin carries 0.55 mA on VDD and 0.41 mA on VSS at the
workload, of 32.86 mA a rail.


Timing
------

Each level is timed alone in both modes at SS, TT and FF, from its final
netlist and the sign-off's extracted wires of the corner, with its own
constraints and timing by the cells' tables alone, as sign-off times it.
The cluster reads each channel through its timing view of the corner. The
kit has one set of extraction rules, so the sign-off's three files of a
level are equal.

Worst paths
~~~~~~~~~~~

Worst slack in ps, with sign-off's figure of the same scene in brackets:

========= ===== ================= ================ ================ ================
Level     Mode  Setup SS          Hold SS          Hold TT          Hold FF
========= ===== ================= ================ ================ ================
Channel   func  +76.0 (+89.2)     +29.6 (+29.6)    +16.7 (+16.7)    +9.6 (+9.6)
Channel   shift +7189.8 (+7228.2) +29.6 (+29.6)    +16.7 (+16.7)    +9.6 (+9.6)
Cluster   func  +22.7 (+21.3)     +30.4 (+30.4)    +20.4 (+20.4)    +13.0 (+13.0)
Cluster   shift +4680.7 (+4685.3) +30.4 (+30.4)    +20.4 (+20.4)    +13.0 (+13.0)
========= ===== ================= ================ ================ ================

No scene has a negative slack. The worst setup path of the channel runs
from ``u_split.va[12]`` to ``u_split.va[47]``, and the report reads it 13 ps
worse than sign-off on the same path. The cluster's worst setup path runs
from ``iommu_inv_vpn[31]`` into ``u_translation``, and its least hold slack
is 13.0 ps at FF in both modes, on the scan path between two flops of the
event queue's count. An excerpt of the cluster's ``timing.rpt``::

   mode  corner  check    slack      TNS sign-off  path
   func  slow    setup    +22.7      0.0    +21.3  iommu_inv_vpn[31] -> u_translation.word_data[33]$_DFF_P_/D
   func  slow    hold     +30.4      0.0    +30.4  u_ring_head.u_req_fifo.rd_gray[0]$_DFFE_PP_/QN -> u_reg_bus...
   func  fast    hold     +13.0      0.0    +13.0  u_events.count[2]$_SDFF_PP0_/QN -> u_events.count[3]$_SDFF_PP0_/SI
   shift slow    setup  +4680.7      0.0  +4685.3  scan_lockup_17/Q -> u_reg_bus.rsp_first[16]$_DFFE_PP_/SI
   shift fast    hold     +13.0      0.0    +13.0  u_events.count[2]$_SDFF_PP0_/QN -> u_events.count[3]$_SDFF_PP0_/SI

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

========== === ======= ======= ======= ====== ===== =====================
Interface  Dir Outside Left    Used    Setup  Hold  Worst port
========== === ======= ======= ======= ====== ===== =====================
AXI        in  555     556     523.1   +32.9  +121  ``axi0_rvalid``
AXI        out 555     556     410.2   +145.8 +111  ``axi0_araddr[41]``
Scratchpad in  445     666     637.2   +28.8  +96   ``sp6_ready``
Scratchpad out 445     666     443.4   +222.6 +121  ``sp2_data[105]``
IOMMU      in  610     501     478.3   +22.7  +132  ``iommu_inv_vpn[31]``
IOMMU      out 610     501     395.1   +105.9 +102  ``iommu_req_vpn[7]``
Ring       in  2000    3000    1202.1  +1798  +149  ``ring_in_data[59]``
Ring       out 2000    3000    1927.4  +1073  +1102 ``ring_out_data[38]``
========== === ======= ======= ======= ====== ===== =====================

All figures are in ps, and the ring counts on ``ring_clk`` (5 ns). Every
interface of the cluster holds its limit, the inputs with the least in
hand: 22.7 ps on the IOMMU invalidation inputs, 28.8 ps on the scratchpad
readies and 32.9 ps on the AXI read responses. The channel's own
interfaces, against the budgets of *Implementation* (Port budgets), keep
at least 100 ps, the least on ``bist_run`` (810.2 of 911 ps used) and
``sp_ready`` (480.1 of 586 ps used).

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
Channel   func  SS     9,573  172.4 to 194.2     21.8
Channel   func  FF     9,573  101.1 to 116.7     15.6
Cluster   func  SS     4,752  462.0 to 498.8     36.7
Cluster   func  FF     4,752  288.7 to 323.1     34.4
Cluster   shift SS     5,173  735.8 to 772.5     36.7
Cluster   shift FF     5,173  460.5 to 503.3     42.8
========= ===== ====== ====== ================== ======

The channel's figures are the same in shift mode. In the cluster, the
channels' ``clk`` pins are reached at 286.9 to 320.0 ps in func mode at SS.

========= ====== ============ ============ ======== ===============
Mode      Corner Both levels  In a channel Top      Between levels
========= ====== ============ ============ ======== ===============
func      SS     57.9         21.9         38.2     13.2
func      FF     45.4         15.5         28.2     7.6
shift     SS     57.9         21.9         38.2     13.2
shift     FF     45.4         15.5         39.6     6.5
========= ====== ============ ============ ======== ===============

Over both levels the spread stays within the 100 ps target in every run,
and the flat runs read the top's flops within the 40 ps share that the
plan gives the top, in both modes at both corners. The two levels' mean
arrivals lie 13.2 ps apart at SS, more than the plan's 10 ps. In shift
mode at FF the cluster's own timing reads 42.8 ps at the top's flops
where the flat run reads 39.6 ps. The flat runs time the wires that the
router extracted, and this report the wires that sign-off extracted.
``make clock-compare`` times the top on both and lists the clock-path
stages that differ. Sign-off's extraction gives every via cut a resistance
(17.2 ohm on V1 to V3 down to 6.3 ohm on V8 and V9), and the router's, which
reads the kit's technology LEF, gives none. The top's clock on M6 and M7
reaches each buffer input 1 to 5 ps later on sign-off's wires, and the
core branch to the latest flop loses 2.7 ps more than the ring branch to
the earliest (run 057).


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
