045: make signoff from a clean checkout
=======================================

``make signoff THREADS=8`` was run once from a fresh clone of commit
``fe882a6``, with ``build`` a link to an empty folder and an empty
``HOME``. It rebuilt both levels from synthesis to GDS, ran the whole
sign-off of each level and then the project's own checks on the final
netlists (``make checks``). It ended with exit code 0 after 1 h 12 min
of wall time, at 5.8 cores on average and 9.4 GB at most in one process.

Verdicts
--------

::

   SIGNOFF PASS channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Own checks, as printed (the FAIL lines of the same log come from the
bad inputs of ``verify-bad``, each of which must fail)::

   SCAN PASS tdma_channel
   XPROP PASS tdma_channel
   BIST PASS good / queue / low / high
   SCAN PASS tdma_cluster
   XPROP PASS tdma_cluster
   BIST PASS cluster-good / cluster-stuck
   func-slow: PASS skew over both levels func slow: 71.8 ps (limit 100)
   func-fast: PASS skew over both levels func fast: 40.1 ps (limit 100)
   shift-slow: PASS skew over both levels shift slow: 77.3 ps (limit 100)
   shift-fast: PASS skew over both levels shift fast: 47.8 ps (limit 100)
   slvt: PASS, SLVT share 0.6% against at most 25%   (channel)
   slvt: PASS, SLVT share 2.0% against at most 25%   (cluster)

Every figure equalled the stage-by-stage build of runs 036 to 038 (for
example 62.7 ps at the top's own flops in func mode at SS, 50,457 top
cells and 31,401 channel cells), so the flow repeats exactly from the
committed files at a fixed thread count.

What stayed open
----------------

The run closes the clean-checkout item for this commit. The top's own
clock spread (62.7 ps in func mode at SS) still overran the plan's 40 ps
share, and sign-off's unjudged ``clock_skew_ns`` read 136.0 ps. That
figure is the spread in shift mode at SS between
``u_test.u_start_sync.stage1`` (1.188 ns) and the lockup latch
``scan_lockup_17`` (1.324 ns). The latch opens on the falling edge of
its clock, and sign-off takes that edge's arrival. The router's timer
on the same layout reads the falling edge at the latch 136 ps after the
rising edge (1.414 against 1.278 ns at SS, without derates), because the
55 delay cells and the tree of the ring branch pass a falling edge more
slowly. Without the latch the spread in that mode and corner is
60.6 ps. Run 046 takes up both.
