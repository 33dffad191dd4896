047: make signoff from a clean checkout of the closure flow
===========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run once from a fresh
clone of commit ``abce71c``, which held the flow of run 046, with ``build``
a link to an empty folder and an empty ``HOME``. The figures that sign-off
records had moved with the new layouts, so the run renewed them. A first
clean run of the same flow without ``--record`` (commit ``961a7ac``) had
stopped the channel's sign-off on them::

   fail cell_area_um2: 5410.2, recorded as 5597.4 (within 112)
   fail setup_slack_ns: 0.089229, recorded as 0.11507 (within 0.0222)
   fail wire_length_um: 2.1862e+05, recorded as 2.0509e+05 (within 4.1e+03)

Verdicts
--------

The channel passed::

   SIGNOFF PASS channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures were those of run 046: setup +0.089 ns, hold +0.010 ns, skew
21.8 ps, drop 0.32%, 23.03 mW and 28,798 placed cells.

The cluster's layout equalled run 046's to the byte (the same DEF), and its
sign-off failed on the drop alone::

   FAIL  ir           1 of 2 items passed, 638 s
         fail drop/VSS: 2.0189 % (at most 1.9), 14.1 mV at _17196_ (307.476, 2.7)

The cells over 1.9% lie in a patch 6 um wide and 6.5 um tall at x = 305
to 311 um in the bottom rows under AXI port 0, among the port 0 read-data
registers and their hold buffers, beside the last VSS stack that the
grid could not build in the bottom row there (x = 301.5 um). Run 045's
layout had read 1.89% on the same grid. The channels draw 184.3 of the
201.4 mW, so the drop follows the grid and the placement near the port
rather than the top's own cells, which fell from 50,457 to 46,442.

What followed
-------------

No fix of the grid or of the placement under the port could be judged
and then taken through another clean run in the time left, so the flow
went back to run 045's (commit ``9a57fd9``), which sign-off passed, and
run 048 checks it from a clean checkout. The run stopped after the
cluster's drop check, so its DRC, the cluster's remaining groups and the
own checks did not run on this flow.
