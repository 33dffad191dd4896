052: release 1.1, signed off from a clean checkout
==================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run once from a
fresh clone of commit ``6005b25``, placed beside the checkout so that
sign-off's lock check compared the locked limits and testbench, with
``build`` a link to an empty folder and an empty ``HOME``. The commit
holds the flow of runs 046, 050 and 051 on the RTL, testbench and limits
of release 1.0. Both levels were rebuilt from synthesis to GDS, signed
off whole, and the own checks ran on the final netlists, in 57 minutes.

Verdicts
--------

::

   SIGNOFF PASS channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed at both levels. In runs 045 and 048 (release 1.0)
it was not applicable, because those clones had no locked files beside
them. The layouts moved, so ``--record`` renewed ``runs/signoff.csv``.
The cluster's layout equals run 051's last flow to the byte of its
figures (34,107 placed cells, the same flat skew).

``signoff run signoff/<level>.toml --release`` then ran on the same build
into ``build/signoff-release/<level>/``::

   SIGNOFF PASS channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (release)
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (release)

Own checks
----------

``make checks`` passed in the same run. The FAIL lines of its log come
from the bad inputs of ``verify-bad``, each of which must fail::

   SCAN PASS tdma_channel, XPROP PASS tdma_channel
   BIST PASS good / queue / low / high
   SCAN PASS tdma_cluster, XPROP PASS tdma_cluster
   BIST PASS cluster-good / cluster-stuck
   func-slow: PASS setup func slow: worst slack +24.5 ps
   func-fast: PASS hold func fast: worst slack +9.5 ps
   shift-fast: PASS hold shift fast: worst slack +9.5 ps
   func-slow: PASS skew over both levels func slow: 57.9 ps (limit 100)
   shift-fast: PASS skew over both levels shift fast: 45.4 ps (limit 100)
   slvt: PASS, SLVT share 0.5% against at most 25%   (channel)
   slvt: PASS, SLVT share 1.3% against at most 25%   (cluster)

Hand-off
--------

On the same build, ``make views views-check`` wrote the hand-off views of
both levels and read them back: the abstracts against the final DEFs (879
and 3,306 signal pins), the Liberty views against the router's timer
(within 2.2 ps) and both view netlists against their RTL by equivalence
(EQUIVALENT at both levels). The first attempt stopped in the cluster's
scan view, which did not follow the kit's clock inverters that repair now
places on chain 15, so the views were written with that script fixed
(commit ``201ec45``), from run 052's layouts. ``make views-selftest``
then ran on the same build, and each of its six broken views failed its
check. ``make reports``, ``make pin-order`` (no change to the table) and
``make pictures`` ran on the same layouts, and the drop maps were
redrawn.

Release 1.0 and 1.1
-------------------

========================================== ===================== =====================
Figure                                     Release 1.0 (run 048) Release 1.1 (run 052)
========================================== ===================== =====================
Placed standard cells, all levels          301,665               264,491
Channel: logic / port buffers / repair     24,261 / 877 / 1,809  24,259 / 877 / 1,811
Channel: clock tree / hold                 531 / 3,923           531 / 1,320
Channel: hold on shift paths               2,840                 31
Channel placed cells                       31,401                28,798
Top: logic / port buffers / repair         14,514 / 3,157 /      14,567 / 3,195 /
                                           12,427                8,756
Top: clock tree / hold cells               601 / 19,756          494 / 7,093
Top: hold on shift paths                   2,397                 86
Top placed cells                           50,457                34,107
Channel clk pins, func SS                  455 to 498 ps         282 to 317 ps
Top's flops, func SS                       619 to 679 ps         462 to 499 ps
Top's flops, shift SS                      1,188 to 1,249 ps     736 to 772 ps
Top spread, func SS / FF                   62.7 / 38.0 ps        38.2 / 28.2 ps
Top spread, shift SS / FF                  77.3 / 47.8 ps        38.2 / 39.6 ps
Both levels, func SS / shift SS            71.8 / 77.3 ps        57.9 / 57.9 ps
Levels' means apart, func SS               8.9 ps                13.2 ps
Top drop at the workload, VDD / VSS        1.82 / 1.89%          1.05 / 1.17%
Channel drop at the workload               0.32%                 0.32%
Both levels at 1.25 times, VDD / VSS       2.43 / 2.53%          1.50 / 1.68%
Top setup, SS                              +14.1 ps              +21.3 ps
Top hold, worst of both modes              +3.8 ps               +13.0 ps
Channel setup / hold                       +0.115 / +0.009 ns    +0.089 / +0.010 ns
Flat hold, worst                           +0.8 ps               +9.5 ps
Power at the workload, channel / cluster   22.99 / 201.3 mW      23.03 / 199.7 mW
AXI inputs in hand, SS                     +13.8 ps              +32.9 ps
AXI outputs in hand, SS                    +88.3 ps              +145.8 ps
Scratchpad inputs in hand, SS              +18.8 ps              +28.8 ps
Scratchpad outputs in hand, SS             +110 ps               +222.6 ps
IOMMU inputs in hand, SS                   +12.6 ps              +22.7 ps
IOMMU outputs in hand, SS                  +94.7 ps              +105.9 ps
Ring inputs / outputs in hand, SS          +1,759 / +908 ps      +1,798 / +1,073 ps
========================================== ===================== =====================

The cell counts are the cell tables by purpose of the final stage
(``make cell-table``). Insertion comes from sign-off's clock arrivals
and the channels' pins from the flat script, spread from the flat
script, drop, slack and power from sign-off, the drop at 1.25 times and the interfaces from ``make reports``
(the worst of each rail over the channel pins and the top's cells, and
the budget left on each interface's worst path in func mode, release
1.0's from run 044). The cluster's power includes the 184.3 mW that the sign-off
configuration adds for the SRAMs.

Attempts that did not land
--------------------------

A trunk drawn from the floorplan in place of the tree builder's tree
(run 049) came out 60 to 80 ps late at the AXI ports on the global
routes in three variants, and stands in ``signoff/pending`` with the
13.2 ps between the two levels' means that it was to close. Delay cells
with the constraints read before the wires (run 051) left shift-mode
hold at -7.8 ps at FF on the IOMMU inputs. The closure flow of run 046 on
release 1.0's grid read the top's VSS drop at 2.02% (run 047).

What stays open
---------------

``signoff/pending`` holds two rows: ``top-clock-trunk``, and
``top-clock-spread-readings``, because ``make reports`` reads the top's
own spread in shift mode at FF at 42.8 ps where the flat skew script
reads 39.6 ps, against the 40 ps share. The channel's
setup slack fell from +0.115 to +0.089 ns with the chains ordered along
its tree, within its limit. Channel mutant 94 still changes no output and
is listed so (*Netlist verification*, Mutants).
