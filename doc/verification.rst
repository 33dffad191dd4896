Netlist verification
====================

Sign-off runs the testbench on the RTL and the netlists, proves the netlists
equal to the RTL and grades the testbench with mutants. It does not shift
the scan chains, does not look for unknown outputs after a reset from an
unknown start, and never runs the memory BIST against a faulty SRAM. The
project's own simulations below cover those three. It also times each
level alone, so two timing scripts time both levels flat and measure the
clock skew over both (see Flat timing). Each check prints one ``PASS`` or
``FAIL`` line per item and a verdict line, and each has been seen to fail
on a planted bad input.

Running the checks
------------------

You run every check and every bad input with ``make verify``. The checks
take the channel's latest netlist: the routed one
(``build/channel/final/final.v``), else the one after the clock tree
(``build/channel/cts/cts.v``), else the placed one
(``build/channel/place/place.v``), so you build at least the placement
first with ``make place-channel``. Another netlist can be given with
``CHANNEL_VERIFY_NETLIST=FILE``. The cluster's checks take the cluster's
latest netlist in the same way (``CLUSTER_VERIFY_NETLIST``), with the
channel's netlist inside each of its eight copies. Outputs go under
``build/verify/``, one folder a check, with the simulator's log in
``sim-1.log``.

================================ =====================================================
Target                           Work
================================ =====================================================
``verify-scan-channel``          traces and shifts both scan chains of the channel
``verify-xprop-channel``         control outputs of the channel netlist after reset
``verify-bist-channel``          memory BIST of the channel netlist, good SRAMs and
                                 one stuck cell in each macro
``verify-xprop-cluster-rtl``     control outputs of the cluster RTL after reset
``verify-iommu-port``            IOMMU port of the cluster RTL against the
                                 reference model, both cases (see IOMMU port)
``verify-scan-cluster``          traces and shifts all 18 chains of the cluster
``verify-xprop-cluster``         control outputs of the cluster netlist after reset
``verify-bist-cluster``          memory BIST of the cluster netlist, good SRAMs and
                                 one stuck cell
``verify-scan-channel-bad``      the channel's scan check on a cut and on a swapped
                                 chain, each of which must fail
``verify-xprop-cluster-rtl-bad`` the reset check on an RTL copy with a reset
                                 removed, which must fail
``verify-bist-channel-bad``      the channel's BIST check on a stuck cell judged as
                                 good, which must fail
``verify-iommu-port-bad``        both IOMMU port cases against a model with
                                 ``iommu_inv_done`` 21 cycles after acceptance,
                                 each of which must fail
``verify-channel``               the three checks of the channel
``verify-cluster``               the five checks of the cluster
``verify-bad``                   the four checks on their bad inputs
``verify``                       all of the above
``checks``                       the final layouts of both levels, then ``verify`` on
                                 their netlists, ``check-cluster``, the SLVT share of
                                 both final netlists, ``check-spares-channel`` and
                                 ``check-spares-cluster``, and last ``flat`` and
                                 ``reports`` once at each speed grade (``1ghz`` and
                                 ``900mhz``), each grade reading its own sign-off runs
================================ =====================================================

The rules are in ``tests/verify.mk``, the harnesses in ``tests/scan/``,
``tests/xprop/``, ``tests/bist/`` and ``tests/top/``, and the helpers that
read a netlist in ``tests/common/``. The simulator runs in four states
throughout. ``make checks`` is the Makefile's own rule, and ``make
signoff`` runs it after the sign-offs.

Cell models
~~~~~~~~~~~

A netlist is simulated from X with the platform's behavioural cell models,
read at run time from ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` with
the cells' specify blocks off. The platform models only its RVT cells, so
``tests/common/cell_models.py`` writes a module for each LVT and SLVT cell
that the netlist uses, holding the RVT cell of the same function, into the
check's build folder. It fails if a cell of the netlist has no model. The
SRAMs use the project's own models in ``tb/models/``.

Scan shift
----------

``tests/scan/scan_chains.py`` first traces every chain in the netlist, from
``scan_in[k]`` through each scan flop's ``SI`` and ``QN`` to ``scan_out[k]``,
passing through buffers, inverters and lockup latches. It fails on a chain
that breaks, forks, loops or ends on another chain's output, on a length
other than the one that the stitch stated (the ``FIGURE scan_chain_K_flops``
lines of the placement log), on any flop that is on no chain, and on a scan
flop whose ``SE`` is not driven by ``scan_en`` through buffers and pairs of
inverters. ``SDFH`` has only ``QN``, so it counts the inversions along each
chain, each flop and inverter counting one. At the cluster, a chain that
enters a channel's ``scan_in[k]`` continues at its ``scan_out[k]`` with the
length and inversions of chain k traced in the channel's own netlist. The
top's stitch states chains 16 and 17, and every other chain must hold no
flop of the top.

The simulation (``tests/scan/scan_tb.sv``) then holds ``test_mode`` and
``scan_en`` at 1 and clocks the level's shift clock (``clk`` on the channel)
at 100 MHz with every other input at 0. The cluster shifts on
``scan_clk``. It flushes zeros through twice the
longest chain, which gives each chain's inversion at its output, and then
shifts a walking one, zeros over the longest chain, random bits for the
longest chain and 64 cycles more, and zeros to drain. Every output bit is
compared with the input bit of exactly the stated length before, inverted
where the chain inverts. A chain passes when the walking one comes out after
its stated length, every bit matches and the inversion agrees with the trace.

Control outputs after reset
---------------------------

``tests/xprop/xprop_tb.sv`` starts the design from X, holds the resets low
for 90 core cycles (20 ring cycles), releases them and lets 450 core cycles
pass, which covers every reset synchronizer and the ring head's reset
handshakes. It then samples the control outputs on each falling edge of
``clk`` for 200 cycles, and an output fails if it is X or Z in any sample.
``clk`` runs at 1.111 ns and ``ring_clk`` at 5 ns. Every other input is 0,
``test_mode`` included. The outputs are listed in
``tests/xprop/cluster_controls.txt`` and ``tests/xprop/channel_controls.txt``:

============ ====================================================================
Level        Control outputs
============ ====================================================================
Cluster      ``axi0_arvalid``, ``axi0_rready``, ``axi1_arvalid``, ``axi1_rready``,
             ``sp0_valid`` to ``sp7_valid``, ``iommu_req_valid``,
             ``iommu_rsp_ready``, ``iommu_inv_ready``, ``iommu_inv_done``,
             ``ring_out_valid``, ``bist_done``, ``bist_fail``, ``scan_out``
Channel      ``ar_valid``, ``sp_valid``, ``tr_req_valid``, ``inv_done``,
             ``reg_rsp_valid``, ``reg_rsp_err``, ``ev_valid``, ``bist_done``,
             ``bist_fail``, ``idle``, ``scan_out``
============ ====================================================================

The cluster runs both as RTL, with the testbench's SRAM and clock gate
models, and as its netlist, and the channel as its netlist.

Memory BIST
-----------

``tests/bist/bist_tb.sv`` resets the netlist from X, raises ``bist_run``
(channel) or ``bist_start`` (cluster) and waits up to 4,000 cycles for
``bist_done``, then compares ``bist_fail`` with the expected value. At the
channel, bit 0 is the queue SRAM, and bits 1 and 2 are the low and high
staging halves. At the cluster, ``bist_fail`` is one flag for all 24
macros. A stuck cell comes from
``tb/models/stuck/fakeram_stuck.sv``, which only this check reads. It
replaces both SRAM models, and the instance whose path holds
``+stuck_macro`` keeps the cell at ``+stuck_addr`` and ``+stuck_bit`` at
``+stuck_value``.

========= ===================================== ======================
Case      SRAM models                           Expected ``bist_fail``
========= ===================================== ======================
good      ``tb/models``                         000
queue     word 37, bit 93 of the queue stuck    001
          at 1
low       the same cell of the low staging half 010
high      the same cell of the high staging     100
          half
========= ===================================== ======================

The cluster runs the good case and a case with the same cell stuck in the
high staging half of channel 5, which must give ``bist_fail`` 1.

IOMMU port
----------

``make verify-iommu-port`` runs the port testbench
(``tests/top/iommu_port_tb.sv``) on the cluster RTL with the cases
``invalidation_timing`` and ``invalidation_behind_response`` of
``tests/cases/``. Each case gives the responses and invalidations offered
in each cycle. The reference model's port model then gives
``iommu_inv_ready`` and ``iommu_inv_done`` in every cycle and each word's
arrival at every channel (*Models*, Reference model), and the testbench
compares the RTL with them. ``make verify-iommu-port-bad`` runs both cases
against the model with ``iommu_inv_done`` 21 cycles after acceptance, the
figure first given for the port register, and passes only if both fail.

Bad inputs
----------

``make verify-bad`` plants each bad input under ``build/verify/`` and passes
only if the check fails on it.

================================ ==============================================================
Check                            Bad input
================================ ==============================================================
Scan shift                       the netlist with the ``SI`` of chain 0's middle flop tied low
                                 (``scan-cut``), and with the ``SI`` of the middle flops of
                                 chains 0 and 1 swapped (``scan-swap``)
Control outputs                  an RTL copy without the reset of the top's ``bist_done``
                                 (``tdma_top_test_ctrl.sv``)
Memory BIST                      the low staging half with word 200, bit 5 stuck at 0, judged
                                 as if the SRAMs were good
IOMMU port                       both cases against the model with ``iommu_inv_done`` 21
                                 cycles after acceptance
================================ ==============================================================

Results
-------

The checks were run on the placed channel at 32 micro-TLB entries, on the
same channel after its clock tree, on the cluster RTL and on the cluster's
first placed netlist with the channel's clock-tree netlist inside (run 011
of the run records). Both channel netlists gave the same figures.

================================ ======= =========================================================
Check                            Result  Figures
================================ ======= =========================================================
Scan trace, channel              pass    chains of 4,787 (inverting) and 4,786 flops, all 9,573
                                         flops on a chain and on ``scan_en``
Scan shift, channel              pass    14,425 bits through each chain, walking one out after
                                         4,787 and 4,786 cycles
Scan trace and shift, cluster    pass    chains 0 to 15 through the channels, 16 and 17 of 2,788
                                         and 2,789 top flops, all 5,577 top flops on a chain
Control outputs, cluster RTL     pass    all 20 outputs known in 200 samples
Control outputs, channel netlist fail    ``scan_out[1:0]`` unknown in every sample, the other 10
                                         outputs known
Control outputs, cluster netlist fail    ``scan_out[15:0]`` unknown, from the channels, the other 19
                                         outputs known
Memory BIST, channel netlist     pass    done after 1,540 cycles, fail 000, 001, 010 and 100 as
                                         expected
Memory BIST, cluster netlist     pass    done after 1,590 cycles, fail 0 and 1 as expected
Bad inputs                       pass    each of the four fails its check
================================ ======= =========================================================

Both chains of the channel end on a flop without a reset
(``u_translate.u_utlb.g_entry[13].vpn[22]`` and
``u_staging.u_output.g_entry[4].store_strb[29]``), so ``scan_out`` stays
unknown in functional mode until the first shift. Ending each chain on a
flop with a synchronous reset would make it known. Until then the miss is
listed in ``signoff/pending``.

Flat timing
-----------

Sign-off times each level alone, and times the top through the channel's
timing view, so neither level is timed with the other's real wires.
``scripts/flat_timing.tcl`` times the whole cluster flat in OpenSTA. The
cluster's netlist is linked with the channel's final netlist inside each of
``u_chan0`` to ``u_chan7``, and each copy reads the channel's SPEF of the
corner under its own path (``read_spef -path``). Paths inside a channel and
paths through its pins are then timed with the channel's routed wires and
the top's wires together. Each mode (``cluster_func.sdc`` and
``cluster_shift.sdc``) is timed at each corner (SS with the slow SPEF, FF
with the fast one) in a session of its own, with the constraints of the
speed grade that ``FLAT_GRADE`` names (``1ghz`` by default, or
``900mhz``).

================ =========================================== =============================================
Level            Netlist                                     Wires
================ =========================================== =============================================
Channel          ``build/channel/views/tdma_channel.v``      ``build/channel/views/tdma_channel_slow.spef``
                                                             and ``_fast.spef``
Cluster, routed  ``build/cluster/final/final.v``             ``build/cluster/final/final_slow.spef`` and
                                                             ``_fast.spef``
Cluster, tree    written from ``build/cluster/cts/cts.def``  estimated from that DEF
Cluster, placed  written from                                estimated from that DEF
                 ``build/cluster/place/place.def``
================ =========================================== =============================================

The latest of the cluster's three stages is taken, and
``FLAT_CLUSTER_STAGE=place``, ``cts`` or ``final`` names one. For an
unrouted stage, ``scripts/flat_top_wires.tcl`` estimates the top's wires
from the DEF in OpenROAD, with clock wires on M5, and writes the netlist
of the same DEF into ``build/flat/``, so that a stage that is rebuilt
meanwhile can't leave the netlist and the wires apart. One estimate serves
both corners, because the kit has one set of wire parasitics.

The placed top has no clock tree, and its clock mux drives every top flop
and channel pin on one net. At that stage the top's flops are ideal, at a
latency equal to the mean insertion delay of the channel flops, which is
the latency that the top's tree is built to. The core clock also starts at
each channel's root buffer with a slew of 48 ps, which is what the
channel's own port driver gives at SS. Figures of the placed and tree
stages are estimates.

A run fails before any timing on a missing file, a channel copy without a
SPEF, a copy that is not a ``tdma_channel``, a channel ``clk`` net that
reaches more than one root, and any net with a load that has no wires.
Drivers without loads, such as unused full-adder carries (14 in each
channel and 7 in the top), are only counted.

The kit's clock gates give their falling clock arc a condition under which
OpenSTA drops the rising arc of a gate that is held open, as every gate is
in shift mode, and the flops behind the gates then have no clock. The runs
therefore read copies of the sequential cells' Liberty without that
condition, which make writes into ``build/flat/liberty/``.

Each run prints a ``PASS`` or ``FAIL`` line for setup and for hold (worst
slack at least 0, with the TNS), and the three worst paths into and out of
the channels for each check. Full reports go into
``build/flat/STAGE-GRADE/MODE-CORNER/`` (for example
``build/flat/final-1ghz/func-slow/``). You run all four with ``make
flat-timing``, which collects ``timing.csv`` in the stage and grade's folder
and fails on any ``FAIL`` line or any run that does not finish. Each run
takes three to eight minutes.

Clock skew over both levels
---------------------------

``scripts/flat_skew.tcl`` reads the same flat design and takes the clock
arrival, midway between early and late, at every flop of both levels on
the mode's core clock (``clk`` in func, ``scan_clk`` in shift). SRAMs and
clock gates are left out. The spread among all flops is judged against the
100 ps target, and fails the run when it is over. Each part of the plan's
split is reported against its share with ``WITHIN`` or ``OVER``, because the
split only lets each level be closed alone and the flat spread is the target
itself:

================ =================================================== =======
Part             Measure                                             Share
================ =================================================== =======
Channel          largest spread among the flops of one channel copy  40 ps
Top              spread among the top's own flops                    40 ps
Between levels   difference of the mean arrivals of the channel      20 ps
                 flops and of the top's flops
Both levels      spread among all flops                              100 ps,
                                                                     judged
================ =================================================== =======

The run names the earliest and the latest flop, and gives for each channel
copy the clock arrival at its tree root, which is the insertion delay that
the top's tree must balance, and the insertion delay inside the channel
(mean, least and most). On the placed top the top and between-level parts
can't be measured, and their lines fail with ``not measured``. You run all
four modes and corners with ``make flat-skew``, which collects
``skew.csv`` beside ``timing.csv``.

Flat results
~~~~~~~~~~~~

Both scripts ran on the channel of run 019 inside the cluster's placement
and inside its routed layout of run 034 (run 035 of the run records), and
again on the final layout of run 037 (run 038). Figures are in ps, and those
of the placement are estimates.

===== ====== ====== ========= ======== ========== ========= ====== ========
Run   Mode   Corner Setup     Hold     Both       In a      In the Between
                    WNS       WNS      levels     channel   top    levels
===== ====== ====== ========= ======== ========== ========= ====== ========
place func   slow   -9.9      +17.8    not run    20.8      not    not run
                                                            run
place func   fast   +159.5    +2.8     not run    15.4      not    not run
                                                            run
034   func   slow   +12.9     +28.9    77.9       20.8      51.2   17.9
034   func   fast   +240.0    +5.5     45.7       15.5      38.8   7.0
034   shift  slow   +4,778.3  -916.4   929.9      20.8      929.9  55.3
034   shift  fast   +4,904.1  -518.3   519.2      15.5      519.2  32.9
037   func   slow   +21.4     +11.2    71.8       20.8      62.7   8.9
037   func   fast   +232.5    +9.2     40.1       15.5      38.0   3.4
037   shift  slow   +4,275.3  +11.2    77.3       20.8      77.3   5.3
037   shift  fast   +4,671.3  +0.8     47.8       15.5      47.8   1.4
052   func   slow   +24.5     +30.4    57.9       21.9      38.2   13.2
052   func   fast   +241.9    +9.5     45.4       15.5      28.2   7.6
052   shift  slow   +4,691.9  +30.4    57.9       21.9      38.2   13.2
052   shift  fast   +4,838.8  +9.5     45.4       15.5      39.6   6.5
===== ====== ====== ========= ======== ========== ========= ====== ========

In func mode the routed cluster meets setup and hold flat at both corners,
and the worst paths across a channel pin keep 80.7 ps of setup and 18.0 ps
of hold. The skew over both levels is within 100 ps, but the top's own
spread of 51.2 ps at SS is over its 40 ps share, as the top's own report
also gives. The channel's root is reached 335.9 to 365.8 ps after the
clock pin at SS, and the tree inside each copy adds 148.5 to 171.0 ps.

On the final layout of run 037 every mode and corner meets timing flat and
keeps the skew over both levels within 100 ps. The top's own spread stays
over its share (62.7 ps in func mode at SS), and the two levels' mean
arrivals lie at most 8.9 ps apart, so the sum stays inside the target.
On release 1.1's layout (run 052) the top's own spread meets its share in
both modes at both corners, and the two levels' means lie 13.2 ps apart
at SS, over the plan's 10 ps.

On the layout of run 034, in shift mode ``scan_clk`` reached the ring-domain flops through the ring
clock mux in the west channel about 930 ps ahead of the core tree's latest
flop at SS. Every hold miss lies on the ring head's paths from ring flops
to core flops, which are clocked apart in func mode, and the ``sp*_ready``
inputs also miss hold into the channels by up to 50.9 ps.

Bad inputs
~~~~~~~~~~

``make flat-bad`` passes only if each check fails on its planted input
under ``build/flat/bad/``:

=========== ============================================= =============================================
Check       Bad input                                     Result
=========== ============================================= =============================================
Flat timing channel 5 with a SPEF of its first net only   fails: 31,878 nets with loads have no wires
Flat skew   the channel netlist with its leaf clock       fails: 82.2 ps within a channel, against 40
            buffer ``clkbuf_leaf_17_clk`` shrunk from
            BUFx12f to BUFx2
=========== ============================================= =============================================

``make clock-compare`` times the top's clock on sign-off's wires and on
the router's, and lists the clock-path stages of the earliest and the
latest flop that differ. It judges nothing, but it fails on a missing run
and on any report line that it does not understand. ``scripts/selftest.sh``
(in CI) runs it on the cases that ``tests/cases/clock_compare_cases.py``
writes: it passes on two good runs and fails on a damaged stage line and on
a missing run.

Mutants
-------

Sign-off grades the testbench with mutants at both levels: 30 drawn over all
modules and 20 more in control logic, each caught when a bench run fails or
hangs on it. At the channel level a mutant sits in all eight channel copies
of the cluster's testbench and in the partition bench, which drives one
channel through its own ports (Testbench, section Partition bench). A
mutant is drawn in one place of the RTL as Yosys reads it, so a mutant in a
loop or a generate block changes one entry only. You rerun the draws with::

   signoff run signoff/channel.toml --only lock,design,bench,mutants --out build/h1/channel-mutants2
   signoff run signoff/cluster.toml --only lock,design,bench,mutants --out build/h1/cluster-mutants

``make ci`` runs the same draws with coverage added.

Survivors
~~~~~~~~~

The draws of run 036 (channel) and run 037 (cluster) left six survivors.
Five now fail a bench run, and one changes no output.

======= ===== =================================== ===========================================
Level   No.   Place                               Change
======= ===== =================================== ===========================================
channel 1     ``tdma_ch_regs.sv`` line 111        ``offset[4]`` read as 0 where the read data
                                                  decodes ``STATUS``, so an error read of
                                                  offset 0x064 carries the ``STATUS`` word
channel 4     ``tdma_ch_utlb.sv`` line 72         entry 10 stays valid when a fill meets an
                                                  invalidation of its own page
channel 12    ``tdma_ch_line_issue.sv`` line 51   ``fault_stop`` read as 0, so lines without
                                                  a fetch leave while a fault waits for
                                                  ``RESUME``
channel 94    ``tdma_ch_translate.sv`` line 154   ``start_lookup`` no longer needs ``IDLE``,
                                                  so the lookup page also loads in other
                                                  states
cluster 28    ``tdma_clock_mux.sv`` line 18       ``u_core_clock_mux``'s test clock (pin B1)
                                                  held at 0, so the core has no clock in test
                                                  mode
cluster 108   ``tdma_ch_utlb.sv`` line 94         the clock gate of entry 29 of ``u_chan7``
                                                  never enabled, so the entry never loads
======= ===== =================================== ===========================================

The old runs missed them for these reasons, and these checks catch them now:

- **Channel 1.** The top's register bus forces the read data of every error
  response to 0, so no run at the cluster's pins can see it. The partition
  bench reads all 256 channel offsets and requires read data 0 with every
  error, because a field that is not listed reads 0.
- **Channel 4.** The top broadcasts one word a cycle to the channels, either
  a response or an invalidation, so a channel never sees both in one cycle.
  The partition bench sends the answer to a translation in the same cycle as
  an invalidation of its page, 32 times so that it meets every micro-TLB
  entry, and the line must wait for a new translation and use the new page.
- **Channel 12.** The tile's beats and events are the same as without the
  mutant, and only their time differs. With a read error landed behind a
  posted fault, the rest of the tile left before ``RESUME``. Every fault now
  checks, before ``RESUME`` is sent, that no line of the faulting span or
  after it has reached the scratchpad. The read_error run catches it.
- **Channel 94.** No test can catch it. The lookup page register is read
  only by the lookup, whose page is loaded in ``IDLE`` before every
  ``LOOKUP``, and by the invalidation compare in the cycle after
  ``inv_valid``, which always loads the invalidated page first. The extra
  loads write the page that ``IDLE`` loaded, or happen where the register is
  not read. Sign-off leaves it as a survivor because its proof does not
  finish within its time limit. The cluster's runs and the partition bench
  pass on a copy with this change.
- **Cluster 28.** The bench held ``test_mode`` at 0. The core_reset run now
  ends with a core reset in test mode with ``clk`` held low, and the AXI and
  IOMMU readies must rise within six ``scan_clk`` cycles of ``rst_n``.
- **Cluster 108.** The entry misses forever, which costs one more
  translation and nothing else. The faults run now has every channel read 32
  new 4 KB pages twice, and the first pass must take exactly 32 translations
  and the second none, as the Interface page's 32 round-robin entries
  require.

Each check was seen to fail on a copy of the RTL under ``build/h1/mut/``
with its mutant written in by hand, and the unchanged RTL passes:

======= ============================== ========================================================
Mutant  Run on the copy                First failing line
======= ============================== ========================================================
1       partition bench                ``read of offset 064 refused with data 00000400,
                                       expected 0``
4       partition bench, entry 10 kept ``line at 000abc005000 after its page was invalidated
                                       with the answer, expected 000def005000 from the new
                                       translation``
12      read_error                     ``channel 5: descriptor 1 finished before the RESUME of
                                       its fault at 105000701000``
28      core_reset                     ``core_reset: ports 0000 still shut 6 scan_clk cycles
                                       after a reset in test mode``
94      all eleven runs and the        passes
        partition bench
108     faults                         ``faults: channel 7 took 33 translations for 32 new
                                       pages``
======= ============================== ========================================================

Results
~~~~~~~

The reruns (run 042) drew the same mutants as runs 036 and 037, with the
survivors above at the same places. The bars are 85% over all modules and
70% in control logic.

======= ============= =========================== ==============================
Level   Draw          Runs 036 and 037            Run 042
======= ============= =========================== ==============================
channel all modules   27 of 30                    30 of 30 (28 by the cluster's
                                                  runs alone)
channel control logic 19 of 20, 2 more equivalent 19 of 20, 2 more equivalent
cluster all modules   29 of 30                    30 of 30
cluster control logic 19 of 20, 1 more equivalent 20 of 20, 1 more equivalent
======= ============= =========================== ==============================

The channel's figures are in ``build/h1/channel-mutants2`` and the
cluster's in ``build/h1/cluster-mutants``. At a release only the design's
own bench counts, which leaves the channel at 28 of 30 (93.3%) over all
modules, because mutants 1 and 4 show at the channel's own ports alone.
Coverage and the gate-level runs were not run again with the new checks.

Not yet run
-----------

The checks have not yet run on routed netlists of either level. They do not
look at clock domains along a chain, so a lockup latch that a chain needs
between the ring and core domains is not checked. Note that in the cluster's
first placement both top chains hold flops of both domains and neither has
a lockup latch, while the plan keeps chain 16 to the core domain.

Release 1.2
-----------

Release 1.2 was a functional ECO on release 1.1's routed databases (Plan,
section Release 1.2: skipping a faulting tile). Each level had a sign-off
configuration of its own with release 1.1's locked limits, a frozen table
against release 1.1's final DEF of that level and its own goals
(*Implementation*, Fixes by ECO). The project's own checks ran on the ECO's
netlists and layouts as on release 1.1's: the scan shift, the control
outputs after reset (with the patched cluster RTL), memory BIST, the bad
inputs, flat timing and skew with the ECO's channel views in all eight
copies, the SLVT share, and the drop at 1.25 times the workload with the
activity of the ECO's own sign-offs. These stages, configurations and
checks act on release 1.1's databases, so they stay in release 1.2's own
commit (89d8d07), from which that release is rebuilt.

The channel kept its ports, pins, pin order, outline, placement and clock
tree, with the two new flops (``u_staging.skip_seen`` and
``u_events.done_skip``) excepted as new clock sinks and the 6 gates whose
only load was the replaced logic excepted as removed. The top kept its
ports, netlist, placement, clock tree, pins, pin order, outline, and its
wires, vias and fill on M1 to M9, because only the channel's views changed.
The channel's goals allowed 58 cells added, 6 removed and 220 nets
rerouted, twice the trial's 29 and 110 (run 053), and no cell moved. The
top's goals were 0.

CI ran the ECO's front end on every landing. It applied the patches,
synthesized the patched channel, checked its SLVT share and its
constraints, and ran the patched bench and ``signoff run --only
lock,design,bench`` with both configurations.

Run 053 judged the ECO on the rebuilt release 1.1 database, and run 054
repeated all of it from a clean checkout. The figures below are run 054's.

======================================== ======= =====================================================
Check                                    Result  Figures
======================================== ======= =====================================================
Channel sign-off                         pass    frozen 7 of 7, goals 5 of 5 (29 added, 6 removed,
                                                 0 moved, 110 nets rerouted), setup +0.089 ns,
                                                 hold +0.010 ns, equiv and rtl against the patched
                                                 RTL, coverage 99.4% lines and 99.3% branches,
                                                 mutants 30 of 30 and 19 of 20
Cluster sign-off                         pass    frozen 24 of 24, 0 cells added and 0 nets rerouted,
                                                 levels reads the channel's run, setup +21.3 ps,
                                                 hold +13.0 ps, drop 1.05% VDD and 1.17% VSS
``--release`` of both                    pass    channel 30 passed, cluster 31 passed
Scan shift                               pass    18 of 18 chains, channel chain 0 at 4,789 flops
Control outputs after reset              pass    both ECO'd netlists and the patched cluster RTL
Memory BIST                              pass    good and stuck cells, both levels
Flat timing, both modes, SS and FF       pass    worst hold +9.5 ps (release 1.1: +9.5 ps), worst
                                                 setup +24.0 ps in func at SS (+24.5 ps)
Flat skew over both levels               pass    57.9 / 45.4 ps in func and shift at SS / FF, as in
                                                 release 1.1; the channel's spread 22.1 ps at SS
                                                 (21.9 ps)
SLVT share                               pass    0.5% channel, 1.3% top
Drop at 1.25 times the workload          pass    both levels 1.50% VDD and 1.68% VSS against 3%, as
                                                 in release 1.1
CI steps of release 1.2                  pass    18 steps in 13 minutes from a fresh clone
======================================== ======= =====================================================

The channel's clock insertion at SS moved from 184.9 to 185.0 ps (mean of
its flops, router's extraction), and sign-off's ``clock_arrival`` figure
reads 183.7 ps, so the top, which stays as built for release 1.1's views,
still meets its hold with the new views (+13.0 ps at FF, as before).

Release 1.3
-----------

Release 1.3 added spare groups to release 1.2's routed databases and made
``STATUS[11]`` and ``EVT_INFO[14]`` by a metal-only ECO through them (Plan,
section Release 1.3). It had four sign-off configurations with the same
locked limits and the other settings of release 1.2's: one for each
level's spare base, judged against release 1.2's final layout of that
level, and one for each level's ECO, judged against its spare base. Like
release 1.2's, they stay in the release's own commit (e0a206d), from which
release 1.3 is rebuilt.

The spare bases kept ports, pins, pin order, outline, placement and clock
tree, and the top kept its netlist too. The spare flops were excepted from
the clock tree and the top's spare cells from the netlist, and the goals
were no cell moved and 225 (channel) and 605 (top) cells added. The check counts each spare flop
as a new clock-tree sink, although its clock pin is on its group's tie-low
net, as the trial's frozen report showed (run 055). The ECOs kept the base
layers as well, with no except, and their goals were no cell added,
removed, moved or resized and at most 18 (channel) and 150 (top) nets
rerouted, twice the trial's 9 and 75.

The own checks of release 1.2 ran again on release 1.3's netlists and
layouts, with the spare checks:

================================= ======================================================================
Check                             What it judges
================================= ======================================================================
Spare groups                      each group complete, every spare input tied to its group's own tie
                                  cells, every output open, every cell within 25 um (channel) or 40 um
                                  (top) of a group, spare area within 2%, and the spares' leakage at TT
Spare check, bad input            the channel's base with group 7 taken out, which must fail
Spares used                       the same on the ECO's layouts, listing the used spares
Scan shift, 18 chains             as for release 1.2, with every unused spare flop off the chains and
                                  its clock, scan enable, scan input and data tied low
Control outputs, BIST, bad inputs as for release 1.2, on release 1.3's netlists and cluster RTL
Flat timing and skew              the release 1.3 channel views in all eight copies and the top's final
                                  netlist
SLVT share, drop                  as for release 1.2, with the activity of the ECOs' own sign-offs
================================= ======================================================================

The chains are release 1.2's, so the scan check took the channel's lengths
from release 1.2's ECO log and the top's from release 1.1's placement log.

Run 055 judged release 1.3 on the build that make made from release 1.2's
layouts, and run 056 repeated all of it from a clean checkout. The figures
below are run 056's, and equal run 055's.

======================================== ======= =====================================================
Check                                    Result  Figures
======================================== ======= =====================================================
Channel spare base sign-off              pass    frozen 7 of 7 (30 spare flops excepted from the clock
                                                 tree), goals 0 moved and 225 added, setup +0.089 ns,
                                                 hold +0.010 ns, power 23.036 mW
Cluster spare base sign-off              pass    frozen 8 of 8 (605 spare cells excepted from the
                                                 netlist, 46 flops from the clock tree), goals 0 moved
                                                 and 605 added, setup +21.3 ps, hold +13.0 ps,
                                                 power 199.76 mW
Channel ECO sign-off                     pass    frozen 7 of 7 with no except, goals 0 added, removed,
                                                 moved and resized, 9 nets rerouted of 18, setup
                                                 +0.089 ns, hold +0.010 ns, equiv and rtl against the
                                                 patched RTL, coverage 99.4% lines and 99.3%
                                                 branches, mutants 30 of 30 and 19 of 20 (mutant 94
                                                 survives, as in release 1.2)
Cluster ECO sign-off                     pass    frozen 7 of 7 with no except, goals 0 added, removed,
                                                 moved and resized, 75 nets rerouted of 150, levels
                                                 reads the channel ECO's run, setup +21.3 ps, hold
                                                 +13.0 ps, drop 1.07% VDD and 1.17% VSS, mutants 30
                                                 of 30 and 20 of 20
``--release`` of both ECOs               pass    channel 30 passed, cluster 31 passed, each comparing
                                                 its record
Spare groups                             pass    channel 15 groups and 225 cells, farthest cell
                                                 22.70 um, 0.533%, leakage 13.7 nW at TT; top 43 groups
                                                 and 605 cells, farthest 37.01 um, 1.624%, 33.8 nW
Spare check, bad input                   pass    fails with group 7 taken out of the channel
Spares used                              pass    3 at each level, every other spare still tied
Scan shift                               pass    18 of 18 chains, channel chain 0 at 4,789 flops, 30
                                                 and 46 spare flops off the chains and tied low
Control outputs after reset              pass    both release 1.3 netlists and the patched cluster RTL
Memory BIST                              pass    good and stuck cells, both levels
Flat timing, both modes, SS and FF       pass    worst hold +9.5 ps, worst setup +24.1 ps in func at
                                                 SS (release 1.2: +24.0 ps)
Flat skew over both levels               pass    57.9 / 45.4 ps in func and shift at SS / FF, the top's
                                                 spread 38.2 / 28.2 ps in func and 38.2 / 39.5 ps in
                                                 shift, the levels' mean arrivals 13.1 ps apart in func
                                                 at SS
SLVT share                               pass    0.5% channel, 1.3% top
Drop at 1.25 times the workload          pass    both levels 1.50% VDD and 1.68% VSS against 3%, as
                                                 in release 1.2
Hand-off views                           pass    read-back checks and self-test, both view netlists
                                                 EQUIVALENT
CI steps of release 1.3                  pass    21 steps in 17 minutes from a fresh clone of 0ea9660
======================================== ======= =====================================================

Two cases of ``EVT_INFO[14]`` are not caught by the testbench: the bit
counting an event that the queue has granted but not yet stored, and the
bit one cycle late. Register accesses come at least about five cycles
apart, and a grant reaches the queue about as fast as an access, so no read
pins either case with a rule that the specification states (*Testbench*,
Release 1.3). The cone comparison and the patch search were not in CI,
because they read the routed spare bases, which CI's flow does not build.
The channel's mutant 94 still changes no output, as in release 1.2.

The flat runs of release 1.3 timed the wires that the router extracted,
whose via cuts have no resistance, since the kit's technology LEF gives
none. Sign-off's extraction gives each cut 17.2 to 6.3 ohm. Run 057
repeated release 1.3's flat runs on the wires that sign-off extracted at
both levels, outside ``make signoff``. Every check passes there too:
worst hold +9.7 ps in func and +9.0 ps in shift at FF, worst setup
+32.9 ps in func at SS, skew over both levels 59.3 / 53.9 ps at SS / FF.
The top's own spread in shift mode at FF reads 42.8 ps there, over the
plan's 40 ps share, and the levels' mean arrivals lie 15.6 ps apart at
SS. Both stay open in ``signoff/pending``.

Release 2.0
-----------

Release 2.0's RTL is release 1.3's with the IOMMU invalidation register
and the ring node's reset term in its accept, and its testbench is release
1.3's with the ring reset edge bench added. Run 061 ran every check on
release 2.0's layouts, built from this checkout (the top laid out again,
the channel's layout from run 060); the release run from a fresh clone has
not been made.

======================================== ======= =====================================================
Check                                    Result  Detail
======================================== ======= =====================================================
Testbench at 1.111 ns and at 1.0 ns      pass    12 runs each and the partition bench, on the RTL
                                                 and, in sign-off, on both levels' netlists
Ring reset edge bench                    pass    nine trials and a control at both periods, and it
                                                 fails on the RTL without the node's reset term
IOMMU port against the model             pass    both cases, and both fail against the old 21 cycles
1.0 GHz channel sign-off                 pass    29 passed, setup +22.0 ps, hold +11.1 ps, mutants
                                                 100% and 95% of the control logic
1.0 GHz cluster sign-off                 pass    29 passed, setup +16.7 ps, hold +10.2 ps, mutants
                                                 100% and 100%
900 MHz channel sign-off                 pass    29 passed, setup +112.3 ps, hold +11.1 ps
900 MHz cluster sign-off                 pass    29 passed, setup +72.5 ps, hold +10.2 ps, mutants
                                                 100% and 100%
Scan shift                               pass    18 of 18 chains, spare flops off the chains
Control outputs after reset              pass    both netlists and the cluster RTL
Memory BIST                              pass    good and stuck cells, both levels
Spare groups                             pass    farthest cell 21.80 / 37.01 um, 0.534% / 1.558%
Pins and pin order                       pass    both layouts equal to release 1.3's table
Flat setup, SS                           pass    +27.0 ps at 1.0 GHz, +85.3 ps at 900 MHz
Flat hold, FF                            pass    func +11.7 ps, shift +1.9 ps, under the plan's
                                                 +5 ps aim
Flat skew over both levels               pass    at most 51.4 / 59.9 ps at SS / FF
SLVT share                               pass    0.4% channel, 2.2% top
CI from a fresh clone of 1fa1c11         pass    17 steps in 20 minutes on 11 cores beside a running
                                                 sign-off
======================================== ======= =====================================================

The drop of both levels at 1.25 times the 1.0 GHz workload is 1.71% on VDD
and 1.86% on VSS against 3% (``make reports``), and at 900 MHz 1.54% and
1.67% (``make reports REPORTS_GRADE=900mhz``).
