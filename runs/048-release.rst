048: release 1.0, signed off from a clean checkout
==================================================

``make signoff THREADS=8`` was run once from a fresh clone of commit
``9a57fd9``, with ``build`` a link to an empty folder and an empty
``HOME``. The commit holds the flow of run 045, the partition bench and
the checks that catch the mutant survivors (run 042), the hand-off views,
reports, pin order and pictures, and the cell tables. Both levels were
rebuilt from synthesis to GDS, signed off whole, and the own checks ran
on the final netlists.

Verdicts
--------

::

   SIGNOFF PASS channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both layouts equalled run 045's, and every recorded figure matched
``runs/signoff.csv``: channel setup +0.115 ns, hold +0.009 ns, skew
20.5 ps, drop 0.32%, 22.99 mW; cluster setup +14.1 ps, hold +3.8 ps,
drop 1.82% VDD and 1.89% VSS, 201.3 mW, 50,457 placed cells.

``signoff run signoff/<level>.toml --release`` then ran on the same build
into ``build/signoff-release/<level>/``::

   SIGNOFF PASS channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (release)
   SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults   (release)

The cluster's draw caught 30 of 30 and 20 of 20 in control logic. At a
release the partition bench does not count, so the channel's draw read 28 of 30 (93.3%, at least 85) and 19 of 20 in control logic (95%,
at least 70). Its survivors are 1 and 4, which the partition bench
catches, and 94, which changes no output (*Netlist verification*,
Mutants).

Own checks
----------

``make checks`` passed in the same run (1 h 10 min in all, 9.9 GB at
most in one process). The FAIL lines of its log come from the bad inputs
of ``verify-bad``, each of which must fail::

   SCAN PASS tdma_channel, XPROP PASS tdma_channel
   BIST PASS good / queue / low / high
   SCAN PASS tdma_cluster, XPROP PASS tdma_cluster
   BIST PASS cluster-good / cluster-stuck
   func-slow: PASS setup func slow: worst slack +21.4 ps, TNS 0.0 ps
   shift-fast: PASS hold shift fast: worst slack +0.8 ps, TNS 0.0 ps
   func-slow: PASS skew over both levels func slow: 71.8 ps (limit 100)
   func-fast: PASS skew over both levels func fast: 40.1 ps (limit 100)
   shift-slow: PASS skew over both levels shift slow: 77.3 ps (limit 100)
   shift-fast: PASS skew over both levels shift fast: 47.8 ps (limit 100)
   slvt: PASS, SLVT share 0.6% against at most 25%   (channel)
   slvt: PASS, SLVT share 2.0% against at most 25%   (cluster)

The flat script's worst hold, +0.8 ps in shift mode at FF, leaves the
least in hand of all its checks, and is the same as in run 045.

Views
-----

``make views views-check`` then wrote the hand-off views of both levels
from this run's layouts and read them back: the abstracts against the
final DEFs (879 and 3,306 signal pins, outlines, layers and supply
shapes), the Liberty views against the router's timer, and both view
netlists against their RTL by equivalence. The cluster's equivalence,
inconclusive in run 043, now starts from both resets and passed::

   Verdict: EQUIVALENT (exit 0) ... the run starts from a reset, no tick of any clock counted: rst_n=0, ring_rst_n=0

What stays open
---------------

The top's own clock spread (62.7 ps in func mode at SS, 77.3 and
47.8 ps in shift mode) stays over the plan's 40 ps share, with the
attempts of runs 046 and 047, and stands in ``signoff/pending``. The skew
over both levels, which is the target, meets 100 ps in every mode and
corner.
