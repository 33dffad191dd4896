Hand-off views
==============

The cluster ``tdma_cluster`` is handed to chip integration as a hard macro,
and each of its eight channels is a placed copy of the partition
``tdma_channel``. You receive the views of both levels, so that you can use
the cluster as one block or time it flat with its channels. ``make views``
writes them from the final layouts into ``build/channel/views/`` and
``build/cluster/views/``. When a layout is replaced, the same command writes
them again from the new one.

The views of releases 1.2 and 1.3 came from the layouts after their ECOs,
written by the same rules and read back by the same checks, and each of
those releases is rebuilt with its views from its own commit. In both, the
channel's Liberty, netlists, SPEF and GDS changed with its layout, and the
cluster's netlist, SPEF and GDS carried the new channel. Release 1.3's
netlists also held the spare cells. The channel's abstract stayed release
1.1's byte for byte, because neither ECO added a pin or a blockage.

Files
-----

Each folder also holds a ``README`` that lists its files. ``<top>`` stands
for ``tdma_channel`` or ``tdma_cluster``.

=================== =============================================== ===============================================
View                File                                            Contents
=================== =============================================== ===============================================
GDS                 ``<top>.gds``                                   The final layout. The cluster's has the routed
                                                                    channel merged into each of its eight places.
LEF abstract        ``<top>.lef``                                   Outline, pins with their layers and shapes,
                                                                    supply pins and obstructions (see Abstracts)
Liberty             ``<top>_ss.lib``, ``_tt.lib``, ``_ff.lib``      Timing model at SS (0.63 V, 100 C), TT and FF,
                                                                    both modes in one file
Netlist             ``<top>.v``                                     Final netlist with the scan chains, without
                                                                    fill, decap and tap cells
Netlist             ``<top>_pg.v``                                  Final netlist with every cell and its supply pins
SPEF                ``<top>_slow.spef``, ``_typical``, ``_fast``    Parasitics of the routed level (see Parasitics)
SDC                 ``<top>_<mode>_<grade>.sdc``                    Constraints of each mode and grade
Scan                ``<top>_scan.def``, ``<top>_scan.rpt``          Chain order in DEF ``SCANCHAINS`` form, and each
                                                                    chain's length, ends, lockup latches and the
                                                                    shift settings
=================== =============================================== ===============================================

The channel's folder also holds the flow's own timing views
(``tdma_channel_slow.lib``, ``_typical`` and ``_fast``), which the
cluster's flow reads. They have the functional mode only and carry the
sign-off derates. Use the ``_ss``, ``_tt`` and ``_ff`` files for
integration.

Timing views
------------

Each Liberty file holds one corner and both modes. Every corner and mode is
written in a session of its own with only that corner's cell libraries
loaded, because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the next level. The cluster's views
are written over the channel's own view of the same corner.

The models are written from the integration constraints of each mode, which
hold no driving cells and no derates. A driving cell would be counted into
every arc. Apply your own variation settings to these cells. Note that the
views carry no extra derate for the SRAMs either, whose Liberty has a
typical corner only, so figures that rest on the SRAMs are estimates.

The timing groups of each mode carry ``mode(test_setting, "func")`` or
``mode(test_setting, "shift")``, and ``mode_definition(test_setting)``
names the pin values that select each mode (``test_mode`` and ``scan_en``
at 0 for ``func``, at 1 for ``shift``). A tool that does not select modes
takes the arcs of both, which is the worse of the two. Early delays stand
in the timing groups that have an ``sdf_cond``.

The capacitance of an output pin is the wire inside the block between the
pin and its driver. Your timer adds it to the load outside the pin, as the
tables expect.

The insertion delay of each clock pin is given by ``min_clock_tree_path``
and ``max_clock_tree_path``, and the cluster's includes the channels' own
trees. At an ideal edge on the pin, in the views of run 052:

====================== ================ =============== ===============
Clock pin              SS               TT              FF
====================== ================ =============== ===============
channel ``clk``        142.2 to 180.7   108.2 to 138.1  88.9 to 114.4
cluster ``clk``        410.7 to 492.1   312.0 to 377.6  254.2 to 313.5
cluster ``ring_clk``   199.8 to 223.9   149.8 to 172.3  121.3 to 143.7
cluster ``scan_clk``   664.8 to 753.4   509.4 to 580.7  419.5 to 483.5
====================== ================ =============== ===============

All figures are in ps. Your clock tree must arrive at ``clk`` early by the
cluster's insertion delay, because the port budgets count from the mean
arrival at the cluster's own registers.

Every input has setup and hold arcs in at least one mode, except the clock
pins and ``test_mode`` and ``scan_en``. These two are held constant in both
modes, so they have no arcs. They change only between tests.

Constraints
-----------

Each SDC file is a copy of ``constraints/integration/<level>_func.sdc`` or
``<level>_shift.sdc`` whose first line sets ``SPEED_GRADE`` to its grade
(``1ghz`` or ``900mhz``), so ``tdma_cluster_func_1ghz.sdc`` holds the
1.0 GHz grade's clock and budgets. They give the clocks, the port budgets, the case
analysis of each mode and the exceptions with their reasons. The budgets
count from the mean clock arrival at the level's registers, which the
sign-off helper ``at_mean_arrival`` finds, so the files source
``/opt/signoff/sdc.tcl``. The cluster's budgets are those of *Integration*
(Clocks and resets).

Abstracts
---------

=========== ================================== ==================================
Level       Supply pins                        Obstructions
=========== ================================== ==================================
Channel     M6 shapes under the top's M7       M1 to M6 over the whole die
            straps, 0.544 um wide
Cluster     the 22 M9 straps of each rail,     M1 to M9 over the whole die
            2 um wide, under the bumps
=========== ================================== ==================================

Signal pins are on M4 and M5 as in *Integration* (Pins). Note that the
cluster's M7 straps start 0.027 um below the die's south edge, as routed and
signed off, so the cluster's obstructions pass the outline by that much. Keep
that strip clear on M7 when you abut another block to the south.

Parasitics
----------

The kit has one set of extraction rules, so one extraction stands for all
three corners. The channel's three files were extracted one by one and
differ only in rounding, and the cluster's three are copies of one file. The
cluster's files do not reach into the channels: for flat timing, read the
channel's file for each of ``u_chan0`` to ``u_chan7``.

Note that these files give every via cut 0 ohm, because the kit's technology
LEF holds no cut resistance. Sign-off's extraction gives each cut 17.2 ohm on
V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8 and V9. Inside
the channel this moves the clock by under 1 ps. On the top's clock, which
runs on M6 and M7, sign-off's wires put the top's flops 5 to 35 ps later and
their spread in shift mode at FF at 42.8 ps against 39.5 ps (run 057). The
cluster's timing models were written on these files, so their clock arcs
read up to that much early as well. Set those cut resistances in your own
extraction, or allow for the difference, when you time the cluster from
these files.

Scan
----

The cluster has 18 chains. ``scan_in[2c+k]`` and ``scan_out[2c+k]`` are the
ends of chain ``k`` of channel ``c``, and chains 16 and 17 are the top's own.
The chains shift on ``scan_clk`` while ``test_mode`` and ``scan_en`` are 1.

=========== =============== ================== ===============================
Chains      Length          Lockup latch       ``scan_out`` against ``scan_in``
=========== =============== ================== ===============================
even 0..14  4,787           none               inverted
odd 1..15   4,786           none               as shifted in
16          2,586           none               as shifted in
17          2,587           ``scan_lockup_17`` inverted
=========== =============== ================== ===============================

In the cluster's scan DEF each channel stands as one element with its chain
length in ``BITS``, and the channel's own scan DEF gives the order inside it.
The lockup latch of chain 17 sits between the ring flops and the core flops
and counts no bit.

Checks
------

``make views-check`` reads the views back, each check in a session of its
own, and ``make views-selftest`` feeds each check a broken copy of a view,
which it must fail. The results below are those of run 052, on whose
build the self-test also ran, and every broken view failed its check.

=================================== ================================================== ============================
Check                               Compares                                           Result
=================================== ================================================== ============================
Abstract against the DEF            outline, pin count, directions, layers and          pass at both levels
                                    shapes, supply shapes, obstructions, shapes
                                    beyond the outline (``scripts/check_lef.py``)
Liberty against the router's timer  clock insertion delays and the arcs of a few        pass at every corner and
                                    ports, within 3 ps, on the routed layout with its   mode of both levels, within
                                    SPEF, and setup and hold arcs on every input        2.2 ps
                                    (``scripts/check_liberty.tcl``)
View netlist by equivalence         the netlist with its chains against the RTL         proved at both levels
                                    reference of synthesis, ``scan_en`` at 0
=================================== ================================================== ============================

The cluster has several clocks, so its equivalence starts both designs
from ``rst_n`` and ``ring_rst_n`` held low, and leaves glitches on clocks
and resets and the crossings between its clocks to sign-off's crossing
check. In run 043, before it named the resets, that check ended
inconclusive. The netlist with supply pins is not checked by
equivalence.
