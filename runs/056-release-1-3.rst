056: release 1.3 from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run from a fresh
clone of commit e0a206d, placed beside the checkout so that sign-off's lock
check compared the locked limits and testbench, with ``build`` a link to an
empty folder and an empty ``HOME``. The machine had been replaced since run
055, so nothing of the earlier builds was left. The run rebuilt release 1.1
at both levels from synthesis to GDS and signed it off, applied release
1.2's ECO and signed it off, ran the own checks of release 1.2, added the
spare groups to both levels, made the metal-only ECO of release 1.3, and
signed off the four release 1.3 configurations. ``signoff run --release``
then ran on both release 1.3 ECO configurations of that build, each with
its own output folder, while the run's own checks went on.

============================ =============================================== =========
Configuration                Verdict                                         Time
============================ =============================================== =========
``channel``                  SIGNOFF PASS, 28 passed                         13 min
``cluster``                  SIGNOFF PASS, 29 passed                         21 min
``channel_eco1``             SIGNOFF PASS, 29 passed                         21 min
``cluster_eco1``             SIGNOFF PASS, 30 passed                         39 min
``channel_spares``           SIGNOFF PASS, 29 passed                         21 min
``cluster_spares``           SIGNOFF PASS, 30 passed                         38 min
``channel_eco2``             SIGNOFF PASS, 29 passed                         21 min
``cluster_eco2``             SIGNOFF PASS, 30 passed                         39 min
``channel_eco2 --release``   SIGNOFF PASS, 30 passed (record compared)       24 min
``cluster_eco2 --release``   SIGNOFF PASS, 31 passed (record compared)       41 min
============================ =============================================== =========

Sign-off took longer than in run 054 (9 to 20 minutes), because the
commands described below ran beside it on the other cores. The run then
repeated release 1.1's own checks on its rebuilt layouts, and all passed.
The make took 6 h 58 min and ended without an error. Every check that must
fail on a bad input (a reset removed from an RTL copy, a cut and a swapped
chain, a stuck SRAM cell taken as good) failed as it must in each of the
three releases' checks.

Every configuration's ``--record`` rewrote ``runs/signoff.csv`` with the
same figures as the rows already recorded from runs 052, 054 and 055, so
those rows stayed byte for byte as committed. ``cluster_eco2``, whose
sign-off in run 055 was cut off by the machine's replacement, recorded its
rows for the first time: setup +21.3 ps at SS, hold +13.0 ps at FF, drop
1.07% VDD and 1.17% VSS, 75 nets rerouted against the goal of 150. The earlier layouts could not
be compared byte for byte, since their build was lost with the machine.
The recorded figures, the flow's figures of every stage, the ECO edit lists
of release 1.2 and the patches of release 1.3 (``D = not _11930_ or (not
_11857_ and not _09151_)`` in the channel, ``D = not _12734_ or (not
_12754_ and not _04852_)`` at the top) are those of runs 054 and 055. The
final DEF of every release is now listed with its checksum in
``runs/layouts.sha256`` (``make layout-sums``), so that the next clean run
can be compared byte for byte with ``make layout-sums-check``.

From ``cluster_eco2``'s report::

   PASS  frozen       7 of 7 items passed, 324 s
   PASS  ir           2 of 2 items passed, 930 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   goals nets_rerouted 75 (at most 150)
   ir drop/VDD 1.0677 % (at most 1.9), 7.47 mV at clkbuf_leaf_104__06654_ (300.51, 5.13)
   slack setup/func/SS 0.021263 ns (at least 0), iommu_inv_vpn[31] to u_translation.word_data[33]$_DFF_P_/D
   slack hold/func/FF 0.013014 ns (at least 0), u_events.count[2]$_SDFF_PP0_/QN to u_events.count[3]$_SDFF_PP0_/SI
   SIGNOFF PASS cluster_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Own checks
----------

Every own check of release 1.2 passed again on its rebuilt netlists and
layouts, with run 054's figures. Every own check of release 1.3 passed on
its final netlists and layouts (``make checks-eco2``):

============================================ ================== ==================
Figure                                       Release 1.2        Release 1.3
============================================ ================== ==================
Channel / top cells (routed)                 28,821 / 34,107    29,046 / 34,712
Spare cells, channel / top                                      225 / 605
Farthest cell from a group, channel / top                       22.70 / 37.01 um
Spare area, channel / top                                       0.533% / 1.624%
Spare leakage at TT, channel / top                              13.7 / 33.8 nW
Channel / cluster power, sign-off            23.036 / 199.76 mW 23.036 / 199.76 mW
Channel setup at SS, sign-off                +0.0890 ns         +0.0890 ns
Channel hold at FF, sign-off                 +9.66 ps           +9.66 ps
Channel clock arrival at SS (flow)           185.0 ps           185.0 ps
Channel spread SS / FF (flow)                22.1 / 15.5 ps     22.1 / 15.5 ps
Top setup / hold, sign-off                   +21.3 / +13.0 ps   +21.3 / +13.0 ps
Flat hold, worst of both modes at FF         +9.5 ps            +9.5 ps
Flat setup, func at SS                       +24.0 ps           +24.1 ps
Skew over both levels, func SS / FF          57.9 / 45.4 ps     57.9 / 45.4 ps
Top spread in shift at FF (flat script)      39.6 ps            39.5 ps
Levels' mean arrivals apart, func SS         13.1 ps            13.1 ps
Top drop, sign-off, VDD / VSS                1.05 / 1.17%       1.07 / 1.17%
Both levels at 1.25 times, VDD / VSS         1.50 / 1.68%       1.50 / 1.68%
Scan chains shifted                          18 of 18           18 of 18, spare flops tied off
============================================ ================== ==================

The spare cells added no clock load and no scan length, and the channel's
insertion, which the top reads from its views, did not move, so the top's
timing is release 1.2's.

Stages made beside the run
--------------------------

To save time, a second make in the same build folder, from the same
commit, made release 1.3's stages ahead of the release run while release
1.2's sign-offs ran: the channel's cone comparison and patch (``make
cones-eco2-channel``), then the top's (``make cones-eco2-cluster``), then
both spare bases, both metal-only ECOs, their final checks, GDS and the
channel's views. When the release run reached them, it found every stage
key unchanged and took them as they were. No two makes built the same
stage at once.

Hand-off of release 1.3
-----------------------

``make views-eco2`` first failed its scan view check at both levels::

   CHECK FAIL scan_flops_traced 9575 of 9605 scan flops on the chains

The check counted every cell with a scan input as a chain member, so the
30 unused spare flops of the channel (46 at the top), whose scan enable,
scan input and clock stay on their group's tie-low net, counted as flops
missing from the chains. The hand-off scripts of both levels now count
flops on a ``spare_g*_lo`` scan enable apart, and the check passed with
9,575 of 9,575 scan flops on the channel's chains and 5,173 of 5,173 on
the top's, 30 and 46 spare flops tied off. The views' read-back checks
passed (both view netlists EQUIVALENT in the equivalence checker, every
Liberty arc checked within 1.4 ps of the timer, the largest on the
cluster's ring output), as did their self-test. The pin
order (``make pin-order-eco2``) is unchanged but for the layouts' paths,
and ``make pictures-eco2`` drew pictures identical to those committed from
run 055.

What failed or went unchecked
-----------------------------

The hand-off's scan view check failed on the spare flops as shown above,
and passed after the fix, which changes no layout. The layouts of runs 052
and 054 could not be compared byte for byte, because their build was lost
with the machine; only their recorded figures were compared. The
testbench's two blind cases of ``EVT_INFO[14]`` and the cone comparison's
absence from CI stay listed in *Verification*, Release 1.3.
