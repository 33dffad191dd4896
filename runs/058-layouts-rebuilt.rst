058: every release's layouts rebuilt from a clean checkout
==========================================================

Run 056 could not compare its layouts with those of runs 052 and 054,
because their build was lost with the machine. It wrote the checksum of
each release's final DEF into ``runs/layouts.sha256`` instead, and ``make
signoff`` now ends by comparing a build with that list. This run checks
that the list holds: ``make layouts-check THREADS=8`` was run from a fresh
clone of commit 4bc75bd placed beside the checkout, with ``build`` a link to
an empty folder and an empty ``HOME``. It synthesized both levels, built
release 1.1 to GDS, applied release 1.2's ECO, added the spare groups and
made release 1.3's metal-only ECO, without sign-off, in 54 minutes, while
the analysis of run 057 ran on the other cores.

=================================== ===========================
Final layout                        Against run 056
=================================== ===========================
Release 1.1 channel                 equal, byte for byte
Release 1.1 top                     equal
Release 1.2 channel (ECO)           equal
Release 1.2 top                     equal
Release 1.3 channel spare base      equal
Release 1.3 top spare base          equal
Release 1.3 channel (metal ECO)     equal
Release 1.3 top (metal ECO)         equal
=================================== ===========================

From the run's log::

   comparing the final layouts in build with runs/layouts.sha256
   channel/final/final.def: OK
   ...
   eco2/cluster/final/final.def: OK

So the layouts that run 056 signed off are rebuilt exactly by ``make`` from
the committed files. No sign-off ran on this build, and the earlier
releases' layouts of runs 052 and 054 remain uncompared, as run 056 states.
``make layout-sums-selftest``, run on the checkout's build, failed the
check as it must on a list with one sum changed::

   channel/final/final.def: FAILED
   FAIL a final layout differs from build/checks/layouts_bad.sha256 or is missing
   the layout check failed as it must
