062: make signoff from a fresh clone
====================================

From a clean checkout of commit ``af4ce0b``, ``make signoff`` failed at its
last step, the comparison of the final layouts with
``runs/layouts.sha256``::

   sha256sum: eco2/channel/base/final.def: No such file or directory
   eco2/channel/base/final.def: FAILED open or read
   FAIL a final layout differs from runs/layouts.sha256 or is missing

The list still held the final layouts of release 1.3, six of them in ECO
stages that the flow no longer builds. The top's layout had also moved
since then (run 061), and that run did not renew the list.

Fix
---

The list now holds the final DEF of both levels from a build of this
checkout into an empty folder, written by ``make layout-sums`` (commit
``ef51d5a``). A second build into another empty folder gave both files
byte for byte. The check passes on the list and fails with one sum
changed (``make layout-sums-selftest``)::

   channel/final/final.def: FAILED
   FAIL a final layout differs from build/checks/layouts_bad.sha256 or is missing
   the layout check failed as it must

Run
---

``make signoff SIGNOFF_FLAGS="-j 8"`` then ran from a fresh clone of
``ef51d5a`` into an empty build folder. It took 4 h 5 min at eight jobs and
exited with 0::

   SIGNOFF PASS channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS channel_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   channel/final/final.def: OK
   cluster/final/final.def: OK

The lock check had nothing to compare in the clone, whose folder has no
locked limits beside it. Every figure that sign-off records matched
``runs/signoff.csv`` (the record item passed at both levels and grades),
and the own checks read the figures of run 061 at both grades (drop of
both levels at 1.25 times the workload 1.71% VDD and 1.86% VSS at 1.0 GHz,
1.54% and 1.67% at 900 MHz, flat hold in shift mode at FF +1.9 ps). CI
(``.ci/run``) ran beside it on the same machine for 13 minutes.

Lines of the output that name a ``fail`` signal, such as the BIST's
``u_staging_bist.fail`` and ``u_test.fail_shift`` in the flat script's
crossing hold lines (+36.5 ps), report passing paths. The own checks' bad
inputs print ``FAIL`` lines and make errors of their own, each followed
by a line that says the check failed as it must.

Not run: ``signoff run --release``, and a run on another machine.
