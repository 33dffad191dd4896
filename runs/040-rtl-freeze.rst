040: RTL freeze
===============

The RTL is frozen at commit 631bcde, the last change to rtl/, which is the
RTL of both whole sign-offs (runs 036 and 037) and of the project's own
checks on the final layouts (run 038). At that point:

* All eleven testbench runs pass on the RTL, on the synthesized netlists
  and on the final netlists, from random start states and from all ones
  (sign-off's bench and gatesim checks of both levels).
* Coverage is 99.8% of lines and 99.6% of branches, and the mutant draw
  catches 29 of 30 over all modules and 19 of 20 in control logic, with no
  exclusion. Coverage and mutants run in CI from this commit on.
* Both levels' final netlists are proved equal to the RTL by sign-off's
  equivalence and RTL checks.

From here on a change to rtl/ needs a reason from a report, a review or a
failing test, and its own record in runs/. A change asked for as an ECO
leaves the frozen RTL and scripts as they are and goes into eco/ as a patch
with its own sign-off configuration.
