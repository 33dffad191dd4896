042: the mutant survivors of both levels
========================================

The mutant draws of the channel (run 036) and the cluster (run 037) left six
survivors, four at the channel and two at the cluster. The RTL and the draws
were left as they are, and the testbench was given a check for each. Both
levels were then graded again::

   signoff run signoff/channel.toml --only lock,design,bench,mutants -j 3 --out build/h1/channel-mutants2
   signoff run signoff/cluster.toml --only lock,design,bench,mutants -j 3 --out build/h1/cluster-mutants

Causes
------

Two of the channel's survivors can't be seen at the cluster's pins. The
register bus forces the read data of an error response to 0, which hid
mutant 1 (``STATUS`` data on an error read of offset 0x064), and the
translation broadcast carries a response or an invalidation in a cycle,
never both, which hid mutant 4 (a fill kept although the same cycle's
invalidation names it). A partition bench now drives the channel through its
own ports, and the channel's configuration grades its mutants on it as an
extra bench. Its first version met the invalidation in entry 0 only and
still let mutant 4 through (``build/h1/channel-mutants``), because the draw
takes entry 10 of the unrolled loop. It now meets it in all 32 entries.

Mutant 12 (lines without a fetch leaving while a fault waits for
``RESUME``) gave the same beats and events, only earlier. Every fault now
checks, before ``RESUME`` is sent, that no line of the faulting span or
after it has reached the scratchpad. Cluster mutant 28 (no test clock at the
core clock mux) needed ``test_mode``, which the bench had kept at 0. The
core_reset run now ends with a reset in test mode with ``clk`` held low.
Cluster mutant 108 (one micro-TLB entry of channel 7 that never loads) only
cost translations, and the faults run now counts them over 32 pages read
twice on every channel.

Mutant 94 of the channel (the lookup page register loading outside
``IDLE``) changes no output. The register is read only by lookups, which
``IDLE`` loads first, and by the invalidation compare, which always loads
the invalidated page first. Sign-off's proof of this does not finish, so it
stays a survivor, and every run passes on a copy of the RTL with the change.

Each new check failed on a copy of the RTL under ``build/h1/mut/`` with its
mutant written in by hand::

   BENCH ERROR at 97.426 ns: read of offset 064 refused with data 00000400, expected 0
   BENCH ERROR at 1315.082 ns: line at 000abc005000 after its page was invalidated with the answer, expected 000def005000 from the new translation
   BENCH ERROR at 4676.412 ns: channel 5: descriptor 1 finished before the RESUME of its fault at 105000701000
   BENCH ERROR at 11281.734 ns: core_reset: ports 0000 still shut 6 scan_clk cycles after a reset in test mode
   BENCH ERROR at 33164.674 ns: faults: channel 7 took 33 translations for 32 new pages

Results
-------

::

   PASS  bench        14 of 14 items passed, 121 s
   PASS  mutants      2 of 2 items passed, 420 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: survivor 94 (control): rtl/tdma_ch_translate.sv:154: 'state == IDLE' stuck at 1, in the logic of u_translate.start_lookup
   SIGNOFF PARTIAL channel (not signed off): 4 passed

   PASS  bench        16 of 16 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 730 s
   SIGNOFF PARTIAL cluster (not signed off): 4 passed

Both draws were the same as before, mutant for mutant.

======================== ========================== ==========================
Figure                   Runs 036 and 037           This run
======================== ========================== ==========================
Channel, all modules     27 of 30                   30 of 30 (28 by the
                                                    cluster's runs alone)
Channel, control logic   19 of 20                   19 of 20
Cluster, all modules     29 of 30                   30 of 30
Cluster, control logic   19 of 20                   20 of 20
Bench core cycles        143,828                    148,035
======================== ========================== ==========================

All eleven runs pass on the RTL in the simulator (``make bench``, seed 1 of
each run, and seeds 2 to 6 of faults, core_reset and read_error) and in the
sign-off command's two-state build, and the partition bench passes in both.
Not run: coverage and the gate-level runs with the new checks, so the
core_reset run's test-mode part has not yet run on a netlist. The bench's
time was measured on a machine with a load of about 20 on 15 cores (23.8
seconds of simulation against 13.4 in run 040), and is not comparable.
