054: release 1.2 from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run from a fresh
clone of commit 89d8d07, placed beside the checkout so that sign-off's
lock check compared the locked limits and testbench, with ``build`` a link
to an empty folder and an empty ``HOME``. It rebuilt release 1.1 at both
levels from synthesis to GDS, signed it off with ``signoff/channel.toml``
and ``signoff/cluster.toml``, applied the ECO of release 1.2 (run 053),
signed both ECO'd levels off with ``signoff/channel_eco1.toml`` and
``signoff/cluster_eco1.toml``, and ran every own check of both releases.
``signoff run --release`` then ran on both ECO configurations of that
build.

============================ =============================================== =========
Configuration                Verdict                                         Time
============================ =============================================== =========
``channel``                  SIGNOFF PASS, 28 passed                         9 min
``cluster``                  SIGNOFF PASS, 29 passed                         19 min
``channel_eco1``             SIGNOFF PASS, 29 passed                         11 min
``cluster_eco1``             SIGNOFF PASS, 30 passed                         20 min
``channel_eco1 --release``   SIGNOFF PASS, 30 passed (record compared)       12 min
``cluster_eco1 --release``   SIGNOFF PASS, 31 passed (record compared)       20 min
============================ =============================================== =========

Every own check of release 1.2 passed on its final netlists: scan shift
through all 18 chains (the channel's chain 0 at 4,789 flops on release
1.2), the four-state reset check of both netlists and of the patched
cluster RTL, memory BIST with good and stuck SRAM cells, flat timing and
skew over both levels in both modes at SS and FF, the SLVT share, and the
drop of both levels at 1.25 times the patched testbench's workload
(1.50% VDD and 1.68% VSS). The run then repeated release 1.1's own checks
on its rebuilt layouts, and all passed, with the floorplan and strip
checks of the placed top. The resumed make took 2 h 12 min and ended with
exit status 0.
The release 1.1 layouts that this run rebuilt are byte for byte those of
run 052, and the ECO'd layouts those of run 053.

Release 1.1 against release 1.2
-------------------------------

============================================ ================== ==================
Figure                                       Release 1.1        Release 1.2
============================================ ================== ==================
Channel placed cells                         28,798             28,821
Channel cells added / removed / moved                           29 / 6 / 0
Channel nets rerouted                                           110
Top cells added / nets rerouted                                 0 / 0
Channel setup at SS, sign-off                +0.0892 ns         +0.0890 ns
Channel hold at FF, sign-off                 +9.65 ps           +9.66 ps
Channel clock arrival at SS, sign-off        183.70 ps          183.71 ps
Channel clock skew, sign-off                 21.8 ps            22.2 ps
Top setup / hold, sign-off                   +21.3 / +13.0 ps   +21.3 / +13.0 ps
Flat hold, worst of both modes at FF         +9.5 ps            +9.5 ps
Flat setup, func at SS                       +24.5 ps           +24.0 ps
Skew over both levels, func SS / FF          57.9 / 45.4 ps     57.9 / 45.4 ps
Levels' mean arrivals apart, func SS         13.2 ps            13.1 ps
Channel drop at the workload                 0.32%              0.32%
Top drop, VDD / VSS                          1.05 / 1.17%       1.05 / 1.17%
Both levels at 1.25 times, VDD / VSS         1.50 / 1.68%       1.50 / 1.68%
Channel / cluster power                      23.03 / 199.7 mW   23.04 / 199.8 mW
============================================ ================== ==================

The channel's insertion, which the frozen top reads from its views, moved
by 0.01 ps, so the top's timing with the new views is release 1.1's.

The ECO's run time
------------------

The cone comparison took about 15 minutes, most of it in the proofs that
define the layout's side of the cones, the ECO stage about two minutes,
and the channel's final checks, GDS and views about eight. The top's step
took about five minutes and its GDS three.

What failed or went unchecked
-----------------------------

The first clean run, from a clone of 31c2669, rebuilt release 1.1 and
passed its two sign-offs, applied the ECO with the same edit list as run
053 and passed ``channel_eco1``, and then failed ``cluster_eco1``'s gate
simulation in all 24 runs::

   FAIL  gatesim      0 of 24 items passed, 319 s
         fail synth/test=workload: fails from seed2, seed3: %Error: tdma_ch_events.sv:77:
         Assertion failed in tdma_tb.dut.u_u_chan1.u_events.a_skip_with_error

The cluster's gate simulation runs the top's netlist with each channel
from its RTL, from random start states, and the new assertion was judged
before the channel's reset had acted. The channel's own gate simulation
runs its netlist, which has no assertion, so it passed. The assertion is
now armed by the reset, as the staging's are, and the patched netlist did
not change. ``signoff run signoff/cluster_eco1.toml --only gatesim`` then
passed 24 of 24 on run 053's layouts, and the run above was started from
the fixed commit. It was stopped once by mistake during release 1.1's
channel sign-off and started again with the same command in the same
folder, and make redid only that sign-off, since every stage before it was
complete.

The hand-off views, their read-back checks and self-test (``make
views-eco1``: both view netlists EQUIVALENT, every Liberty arc within
0.3 ps of the timer), the pictures, the pin order (``make
pin-order-eco1``, unchanged but for the layouts' paths) and the timing
reports were made in the checkout's own build from run 053's ECO'd
layouts, which are byte for byte this run's (final DEFs and the channel's
Liberty compared), and the drop and timing reports read this run's
sign-off folders. The drop maps in ``doc/images`` are release 1.1's (run
052), whose figures release 1.2 repeats to the rounding.

The ECO's repair step for setup and hold on touched paths was never
needed, so the stage has none. The cone comparison is not in CI, because
it reads release 1.1's routed channel. The review of the change was given
the RTL patch as first written, which was then changed for its row R5-6.
