Implementation
==============

The channel partition ``tdma_channel`` is synthesized, floorplanned and
placed once, and the top places its views eight times. Its three SRAMs
stand at the west and east edges, its read-data and request pins face the
south channel, and every other pin faces the north channel. The tools
behind each step, their versions and the make functions that call them
are described in the tool guide in ``tools/``.

Flow
----

You rebuild every result from the committed files with ``make``, and each
stage is redone only when the content of its inputs changes. Outputs go
under ``build/channel/``. The channel is always synthesized with the RTL's
own parameters, as the top instantiates it. Other micro-TLB depths are
synthesized apart by ``make synth-channel-sweep``.

====================== ====================================== =========================================
Target                 Work                                   Outputs
====================== ====================================== =========================================
``synth-channel``      synthesis at the slow corner           ``synth/netlist.v``, ``cells.rpt``,
                                                              ``area.rpt``, equivalence reference
``floorplan-channel``  outline, macros, pins, taps, power     ``floorplan/floorplan.odb`` and ``.def``
                       grid, scan flops, spare groups
``place-channel``      placement, scan chains, port buffers,  ``place/place.odb``, ``.def``, ``.v``,
                       repair, timing, checks, picture        ``setup.rpt``, ``hold.rpt``, ``place.png``
``cts-channel``        clock tree, SRAM clock buffers, setup  ``cts/cts.odb`` and ``.def``
                       and hold repair at both corners
``grt-channel``        global route and repair on its routes  ``grt/grt.odb``, congestion reports
``route-channel``      decap and fill, detailed route,        ``route/route.odb``, ``markers.rpt``,
                       antenna check                          ``antenna.rpt``
``eco-channel``        tree and timing repair on the routed   ``eco/eco.odb``
                       and extracted wires
``final-channel``      checks, final database, extracted      ``final/final.odb``, ``.def``, ``.v``,
                       timing, picture                        timing reports, ``final.png``
``gds-channel``        the kit's cell drawings merged into    ``final/final.gds``
                       the final DEF
``views-channel``      hand-off views of the routed channel   ``views/`` (see Views)
``signoff-channel``    the whole sign-off of the channel      ``build/signoff/channel/``
``congestion-channel`` global route of the placed channel     ``congestion/congestion.rpt``
``equiv-channel``      placed netlist against the RTL         ``equiv/equiv.log``
``ci-flow``            ``place-channel``, then                the same
                       ``equiv-channel``
====================== ====================================== =========================================

The stage scripts are OpenROAD Tcl in ``flow/channel/``, and the settings
of each stage are in ``flow/channel/settings.tcl``. Settings that the top
must match, such as the M7 strap pitch, are in ``flow/common/grid.tcl``.

The place stage fails on an unconstrained endpoint, on a constraint that
matches no object, on a macro that lies outside the die, off the
manufacturing grid, over another macro or turned by 90 degrees, and on a
supply pin that is not on its net or a supply net that is not whole from
the channel's pins. The placed channel is then read once more with the
shift-mode SDC, which must leave no endpoint unconstrained either. Each
check has been seen to fail on a bad input (run 003 of the run records).

Constraints
-----------

The SDC files are in ps and fF and are arranged by clock and interface.

============================== ================================================
File                           Contents
============================== ================================================
``channel_func.sdc``           ``clk`` at 1000 or 1111 ps by ``SPEED_GRADE``,
                               port budgets, ``test_mode`` and ``scan_en`` held
                               at 0
``channel_shift.sdc``          ``scan_clk`` at 10000 ps on the ``clk`` port,
                               ``test_mode`` and ``scan_en`` held at 1
``channel_drivers.sdc``        a BUFx4_ASAP7_75t_R driving every input
============================== ================================================

Both modes carry 33 ps of setup and 10 ps of hold uncertainty, 5% early
and late derates on cells and nets, and 10% on the SRAMs, whose Liberty has
a typical view only. Every output drives 5 fF. The driving cells stay in
their own file because a timing view written with them counts the driver's
delay into every arc. The flow and synthesis read both files, and the
views are written from the functional file alone.

Placement reads the functional SDC and then frees ``test_mode`` and
``scan_en`` with a north-edge budget of 200 ps. The scan enable tree and
the shift paths (QN to SI) are then timed and repaired for hold in the
flow, although the functional mode holds them at 0.

Port budgets
~~~~~~~~~~~~

A port budget is the time spent outside the channel, counted from the mean
clock arrival at the channel's registers. Each figure is built from these
slow-corner estimates: a top register's clock-to-output of 60 ps, its
setup of 40 ps, 30 ps a gate, 25 ps a buffer and 0.3 ps/um of repeated
wire on M4 and M5, with 50 ps allowed for the clock offset between a top
register and the channel's mean, which is half of the 100 ps skew target
of both levels.

======================================== ====== ====== ============================================================
Ports                                    Dir    Budget Derivation
======================================== ====== ====== ============================================================
``rst_n``                                in     200    reset copy register in the south channel: 60 + 25 + 5 (15
                                                       um) + 50 = 140, rounded up for the copy's buffer
``ar_valid``, ``ar_addr``, ``ar_tag``    out    200    request chain stage at the south edge: 5 (15 um) + 60
                                                       (priority mux, two gates) + 25 + 40 + 50 = 180
``ar_ready``                             in     200    from that stage's state: 60 + 30 + 25 + 5 + 50 = 170
``rd_*``                                 in     260    port register E0 up to 190 um away: 60 + 50 (fan-out to four
                                                       channels) + 57 (190 um) + 50 = 217, plus a fifth for the
                                                       route, which the top has not placed yet
``sp_valid``, ``sp_data``, ``sp_strb``   out    555    cluster pin budget 445 + 30 (reset gate at the port) + 25
                                                       (port buffer) + 5 (12 um across the north channel) + 50
``sp_ready``                             in     525    445 + 25 + 5 + 50
``tr_*``, ``inv_*``, ``reg_*``, ``ev_*`` in/out 200    stage registers of the translation chain, register bus and
                                                       event chain at the north edge, as for ``ar_*``
``bist_*``, ``idle``                     in/out 200    test access and idle chain in the north channel, as for
                                                       ``ar_*``
``chan_id``                              in     200    tied in the top; an ordinary north-edge budget needs no
                                                       exception
``scan_in``, ``scan_out``                in/out 200    functional mode, where they are quiet
``scan_*``, ``test_mode``                in/out 2000   shift mode: up to 1,000 um of wire to the test access (300)
                                                       and its own logic, given a fifth of the period
other ports                              in/out 2000   shift mode, so that no path is left untimed
======================================== ====== ====== ============================================================

Minimum budgets are 0 ps for every port. All figures are estimates until a
placed top gives the real paths, and the top's constraints must hold its
side of each budget.

Synthesis and size
------------------

Synthesis reads the slow Liberty of LVT, RVT and SLVT cells and the SRAM
Liberty, keeps every register by its RTL name and polarity, and keeps the
instantiated clock gates. The flops without a scan twin (``DFFHQx4`` and
``DFFLQx4``) and the scan flops themselves are barred, so that every flop
is a ``DFFHQNx1`` to ``DFFHQNx3`` and can be swapped later.

The micro-TLB depth moves the cell count by about 150 cells an entry:

============== ========== ================ ======
UTLB_ENTRIES   Cells      Cell area (um2)  SLVT
============== ========== ================ ======
8              20,647     3,495            0.5%
16             21,922     3,748            0.4%
32             24,361     4,261            0.4%
============== ========== ================ ======

The planned 26,000 cells lie beyond the accepted range, so 32 entries
bring the channel nearest to the plan, and the RTL's default is 32. The
flow passes no parameter to synthesis unless you give ``UTLB_ENTRIES``, so
the channel is built as the top instantiates it.

Floorplan
---------

The core is sized from the synthesized cell area and the SRAM outlines at
a starting utilization of 54%:

================================== =====================================
Item                               Value
================================== =====================================
Cell area at 32 entries            4,261 um2
SRAM outlines                      1,556 + 2 x 1,404 = 4,365 um2
Core height                        485 rows of 0.27 um = 130.95 um
Core width                         (4,261 + 4,365) / (0.54 x 130.95)
                                   = 121.98 um, 121.99 um on the
                                   0.054 um site
Die                                123.07 x 135.27 um
Die margin                         0.54 um in x, 2.16 um in y
================================== =====================================

The core is as tall as the west macro column allows. The staging SRAM
holding the low half of each beat stands flush with the core's south edge,
and the queue SRAM stands on it, ending within one M4 pitch of the north
edge. Both are mirrored (MY), so their pins on M4 face east. The other
staging SRAM stands against the east edge level with its twin, unmirrored,
with its pins facing west. The landing and retire logic fills the space
between the staging halves, and the register and queue logic the space
east of the queue SRAM. No macro is turned by 90 degrees, because its M4
pins would then run against the layer's direction.

.. figure:: images/channel.png
   :width: 80%
   :alt: The channel's final layout with its three SRAMs named

   The channel's final layout of release 1.1, signed off in run 052 and
   drawn by ``make pictures``. The queue SRAM ``u_queue.u_sram.u_mem`` stands on the low
   staging SRAM ``u_staging.u_sram_low.u_mem`` at the west edge, and the
   high staging SRAM ``u_staging.u_sram_high.u_mem`` stands at the east
   edge. The supply pins (green) lie where the top's M7 straps cross the
   channel's M6 straps.

The die margin in y is 2.16 um, the least common multiple of the row height
and the M4 pitch. The core's south edge and the SRAM pins then both lie on
their grids, and the outer rails keep their vias inside the die.

Rows are cut 3.0 um from the pin side of each SRAM, which leaves room for
the hold buffers in front of the SRAM inputs, and 1.5 um from the other
sides. Taps are placed 25 um apart, and the early sign-off run finds every
placed cell within the kit's 30 um of a tap. No row beside a macro is
shorter than 14 um, so every row gets its taps.

Pins
~~~~

All pins are on M5, on the north and south edges, two tracks apart at
least, so that the top's wires leave them straight. The order is written
out in ``flow/channel/pins.tcl``.

======== ========= =========================================================
Edge     Pins      Order from west to east
======== ========= =========================================================
south    319       ``rd_data[127:0]`` beside the west staging SRAM; then
                   ``rd_*`` control, ``clk``, ``rst_n`` and ``ar_*`` in the
                   middle; then ``rd_data[255:128]``
north    560       test, scan, ``chan_id``, BIST, ``idle``, ``reg_*``,
                   ``ev_*``, ``inv_*`` and ``tr_*`` over the queue SRAM,
                   then ``sp_data[127:0]``, ``sp_valid``, ``sp_ready``,
                   ``sp_strb``, ``sp_data[255:128]`` across the rest
======== ========= =========================================================

``clk`` and ``rst_n`` enter at the middle of the south edge. The top's clock
mux and reset synchronizers sit in the south channel between the two AXI
ports, so its clock tree and reset copies run along the south channel and
reach each channel there by the shortest branch, and the channel's own
tree grows from the middle of its landing logic.

Power grid
~~~~~~~~~~

================ ========= ========== ========= =================================
Layer            Width     Pitch      Offset    Use
================ ========= ========== ========= =================================
M1, M2           0.018     0.54       0         rails on the rows
M5               0.120     5.4        0.300     straps, over the SRAMs too
M6               0.288     5.4        0.513     straps
M4 (SRAM)        as drawn  0.768      as drawn  SRAM stripes, tied to the M5 straps
================ ========= ========== ========= =================================

The channel's supply pins are short M6 shapes, each as wide as a top M7
strap (0.544 um), only where the top's M7 straps cross the channel's M6
straps. The M7 straps lie at 10.88 um pitch, VDD at 2.56 um and VSS at
8.00 um from the channel's left die edge, on the M7 track grid. The top
must lay its M7 straps at these places over every channel.

The channel's grid ends on M6, so none of its vias needs the wider cut
pitch that the kit's M6 to M7 vias need. The top's vias from its M7 straps
down to these pins do.

The pins sit only under the M7 straps so that the drop along each M6 strap
between two M7 vias is counted in the channel's own IR analysis. At an
estimated 33 mA a channel (1.5 W/mm2 at 0.7 V), one M6 strap carries a
5.4 um band, 11.8 uA/um along its length. M6 has about 0.38 ohm a square,
so a 0.288 um strap has 1.32 ohm/um. Fed from both ends 10.88 um apart,
the drop along a strap is 11.8 uA/um x 1.32 ohm/um x 10.88^2 um^2 / 8 =
0.23 mV, or 0.03% of the supply, against the channel's 0.5%. Fed only at
the channel's edges, 123 um apart, it would be 29 mV, which is why the
pins follow the M7 straps.

Scan
----

Synthesis leaves plain flops, and the floorplan stage swaps each
``DFFHQNxN`` for the ``SDFHxN`` of the same drive and Vt, with SE on
``scan_en``. After a first global placement, the flops are split by x into
two chains of equal length, and each chain snakes through bands of 5.4 um
from south to north. ``scan_in[k]`` feeds chain k, and the last flop drives
``scan_out[k]`` through a buffer. The flop with a synchronous reset that
lies nearest the end of each chain is moved to its end, so that
``scan_out`` is known once the channel has been reset (run 018). A chain
never ends on a synchronizer's first stage. ``SDFH`` has only QN, so each hop inverts the shifted data.
The test enables of the clock gates are wired to ``test_mode`` in the RTL.

Spare cells
-----------

From release 2.0 on, the floorplan stage of each level lays its spare
groups after the macros, taps, power grid and scan swap, and before any
placement, so that every later stage places, clocks and routes around
them. The steps are in ``flow/common/spares.tcl``, and each level's
floorplan script says where the groups go. The flow reads the groups'
content and the distance aims from ``scripts/spare_targets.toml``, the file
that the spare check reads too.

Every group holds the cells of the table below, as release 1.3's groups
did and under the same names (``spare_gNN_KIND_I``). Every input is tied
by the group's own tie cells (NAND2 inputs high, all others low), and every
output is open.

======== ========================= ===== ======================================================================
Kind     Cell                      Count Use
======== ========================= ===== ======================================================================
tielo    ``TIELOx1_ASAP7_75t_R``   1     constant 0, ties the group
tiehi    ``TIEHIx1_ASAP7_75t_R``   1     constant 1, ties the NAND2s
nand2    ``NAND2x1_ASAP7_75t_R``   2     any function, with an inverter
nor2     ``NOR2x1_ASAP7_75t_R``    2     any function, with an inverter
inv      ``INVx1_ASAP7_75t_R``     2     polarity, multiplexer select
buf      ``BUFx2_ASAP7_75t_R``     1     hold repair, a long wire
aoi22    ``AOI22x1_ASAP7_75t_R``   1     one read multiplexer bit
oai22    ``OAI22x1_ASAP7_75t_R``   1     one and-or term
xor2     ``XOR2x1_ASAP7_75t_R``    1     compare or counter bit
ao22     ``AO22x1_ASAP7_75t_R``    1     two-input multiplexer
flop     ``SDFHx1_ASAP7_75t_R``    2     a new register bit, in every channel group and every other top group
======== ========================= ===== ======================================================================

Each group is set down as two abutting lines on free sites, its middle as
near its point as the rows allow, and its cells are locked (``FIXED`` in
DEF) and marked dont_touch together with the tie nets ``spare_gNN_lo`` and
``spare_gNN_hi``. Repair, buffer removal and legalizing therefore leave
them alone, and fill and decap go around them. The tie nets are routed
with the rest. A spare flop has its clock on the tie-low net, so the tree
builder never finds it, and the chain stitch and the tree order skip
every ``spare_g*`` cell. The scan check (``SCAN_SPARES``) and the
floorplan check (``spares`` under ``scan`` in
``scripts/floorplan_targets.toml``) take those flops as spares, which must
stay off the chains with every input tied low.

The distance aim less a margin of 2 um, which is kept for legalizing,
sets the pattern:

=========== ==================================================================
Level       Pattern
=========== ==================================================================
Channel     The box of the rows (102.28 by 130.95 um) is cut into the fewest
            equal tiles whose half-diagonal is at most 23 um, which gives 3
            by 5 tiles of 34.09 by 26.19 um (half-diagonal 21.5 um). Each
            tile's group goes to the free sites nearest its middle, inside
            the tile. The three tiles beside the east staging SRAM put theirs
            at the end of the rows, 4.6 um from the middle. Every group
            holds flops.
Top         In both stripes, a group at the middle of every gap, end and
            channel (17 a stripe, about 67.4 um apart), which reaches 37.5
            um up a gap. One more group stands halfway up each gap and end,
            whose middle part (about 43.5 to 115.7 um) the stripes' groups
            do not reach. Every other group holds flops.
=========== ==================================================================

The stage steps along the middle of every row at 1 um, measures each
point's distance to its nearest group, and fails when the farthest is
beyond the level's aim. It also prints the spares' share of the cell
area, which is only judged on the final layout, because repair and hold
buffers add to the cells after the floorplan. ``make check-spares-channel``
and ``make check-spares-cluster`` run the spare check on each final DEF,
with as many groups as the floorplan laid. ``make pictures`` draws the
groups into ``doc/images/channel_spares.png`` and
``doc/images/cluster_spares.png``.

======================================= ================= =================
Figure                                  Channel           Top
======================================= ================= =================
Groups (with flops)                     15 (15)           43 (22)
Spare cells                             225               603
Farthest row site at the floorplan      22.01 um          37.34 um
Farthest cell of the final layout (aim) 21.81 um (25)     36.94 um (40)
Spare area, share of the other cells    28.87 um2, 0.53%  67.45 um2, 1.67%
Spare leakage at TT                     13.7 nW           33.5 nW
======================================= ================= =================

Placement
---------

Placement is timing-driven at density 0.70, with a second global
placement after the chains are stitched and every port is buffered, then
``repair_design`` with a fan-out limit of 24, which builds the ``scan_en``
tree, and detailed placement.

Results at 32 entries, before the clock tree, at the slow corner with 5%
OCV and 33 ps of uncertainty:

================================= =================================
Figure                            Value
================================= =================================
Cells after repair                26,947, with 771 port buffers
Scan flops                        9,573 in chains of 4,787 and 4,786
Utilization with taps and SRAMs   59.8%
Worst setup slack                 +0.106 ns (WNS 0, TNS 0)
Worst hold slack                  +0.021 ns, before hold repair
SLVT                              0.3% of cells
================================= =================================

The latest paths run inside the span splitter, from ``u_split.va[12]`` to
the upper bits of ``u_split.va``, through a chain of 33 cells, most of
them OR2 gates. They stay the latest after routing, with 111 ps to spare.
The cursor step comes next, from ``u_cursor.last2`` to
``u_cursor.row_va[47]``.

These figures rest on the SRAMs' typical-only Liberty and on ideal
clocks, so they are estimates.

Clock tree
----------

The tree of ``clk`` is built from BUFx12f, BUFx8 and BUFx4f cells in LVT,
with a BUFx12f at the root, leaf clusters of at most 24 sinks within 40
um, and a skew bound of 30 ps, which leaves room under the channel's 40
ps share for what routing adds. The clock wires are estimated on M5,
where they are routed, because the platform's clock figure assumes a
resistance about 2.7 times that of M5.

The SRAMs are taken off the clock before the tree is built, because the
tree builder would otherwise give them a tree of their own and clock them
ahead of the flops. After the tree each SRAM gets its own BUFx12f, placed
4 um in front of its clock pin and fed from the net that feeds the
nearest ungated leaf buffer, so it is clocked together with the flops
around it. Hung directly on a leaf net, an SRAM's 25 fF pin slowed that
leaf to a 124 ps slew and made its flops 30 ps late (run 012).

The constraints are then read again with the tree built, so that every
port budget counts from the registers' mean clock arrival, and setup and
then hold are repaired at the slow and fast corners together, with 10 ps
of setup and 5 ps of hold margin. The hold margin covers the few ps by
which flat timing of both levels reads worse than the channel alone. As in
placement, ``test_mode`` and ``scan_en`` are timed as inputs rather than
held, so the shift paths from each QN to the next SI are repaired for
hold as well. They take most of the hold buffers.

Every port is buffered in placement, before the timing-driven global
placement, so that the buffers land between the pins and their logic
and no port meets logic directly. Buffered after placement instead, the
buffers of the pins above the queue SRAM crowded its north-east corner
(run 013).

Routing
-------

Signals route on M2 to M6 and clocks on M4 to M6, so nothing of the
channel lies above M6. The global router holds back a quarter of the
tracks on M2 to M4, a fifth on M5 and 0.15 on M6. M5 and M6 keep more
because the 255 nets of the pins above the queue SRAM can only cross it
on those layers, and the congestion map showed them crowding the SRAM's
north-east corner (run 014).

Before detailed routing every gap in the rows is filled, with decap cells
where they fit and fillers elsewhere, in the threshold flavour of the
neighbouring cells. Fill placed after routing could meet a routed wire.
``check_antennas`` is run, although the kit's LEF states no antenna rules.

The tree was balanced on estimated clock wires, and the routed ones differ
from them, so the routed channel is extracted and the tree evened out
again. Setup and hold are then repaired on the extracted wires, and each
changed net is routed again (run 015).

The flow's own timing of the final layout, on its extracted wires, gives
these results at the slow corner with 5% OCV and 33 ps of setup
uncertainty, and for hold at both corners with 10 ps. These are the
figures of release 1.1, whose chains are ordered along the built tree
(run 052). Release 1.0's channel held 31,401 cells, 2,840 of its 3,923
hold buffers on shift paths.

=================================== =================================
Figure                              Value
=================================== =================================
Cells, without fill and taps        28,798, of which 1,320 hold
                                    buffers (31 on shift paths)
Utilization with taps and SRAMs     61.5%
SLVT                                0.5% of cells
Worst setup slack                   +0.083 ns
Worst hold slack                    +0.010 ns
Clock skew at the registers         21.9 ps slow, 15.5 ps fast
Mean clock latency                  185 ps slow, 109 ps fast
SRAM clocks against that mean       +3 to +13 ps slow, +2 to +11 fast
Router markers                      0
=================================== =================================

Views
-----

``views-channel`` writes the hand-off views of the routed channel into
``build/channel/views/``, where the top's flow reads the abstract and the
slow timing view. Each corner is written in a session of its own, with
only that corner's Liberty loaded, so that every view keeps its own
clock-to-output. The timing views are written from ``channel_func.sdc``
alone, because a view written with the driving cells would count the
driver's delay into every arc.

=================================================== =================================================
File                                                Contents
=================================================== =================================================
``tdma_channel.lef``                                abstract: outline, pins, and every layer up to M6
                                                    blocked over the die
``tdma_channel_slow.lib``, ``_typical``, ``_fast``  timing model at SS, TT and FF, with the clock
                                                    tree's insertion delay
``tdma_channel_slow.spef``, ``_typical``, ``_fast`` extracted parasitics of the routed channel, one
                                                    file a corner
``tdma_channel.v``                                  final netlist with the scan chains, without fill,
                                                    decap and tap cells
``tdma_channel_pg.v``                               final netlist with every cell and its supply pins
``tdma_channel_scan.chains``                        order of each scan chain: chain, position, flop,
                                                    and whether the flop's SI sees ``scan_in``
                                                    inverted
``tdma_channel.gds``                                the layout, a copy of ``final/final.gds``
=================================================== =================================================

The kit has no drawing of the SRAMs, so they stay empty cells in the GDS
and are read as their LEF abstracts.

Equivalence
-----------

The placed netlist is proved equal to the RTL in functional mode, with
``scan_en`` held at 0 and ``scan_out`` left out of both designs, and the
SRAMs compared at their pins.

Cluster top
-----------

The top is built by ``flow/cluster/cluster.mk`` from its synthesized
netlist, with the channel's abstract and timing views from
``build/channel/views/``. Each stage starts from the database of the one
before, and ``make signoff-cluster`` runs the whole sign-off of the top.

====================== ==================================================== ===============================
Target                 Work                                                 Outputs
====================== ==================================================== ===============================
``floorplan-cluster``  strip, channels at 134.784 um, pins, taps, grid,     ``floorplan/floorplan.odb``
                       scan flops, spare groups
``place-cluster``      clock muxes fixed at their pins, port buffers,       ``place/place.odb``
                       placement, chains 16 and 17, repair
``cts-cluster``        trees of ``clk`` and ``ring_clk``, repair            ``cts/cts.odb``
``shift-cluster``      shift clock branches, hold in both modes             ``shift/shift.odb``
``grt-cluster``        global route, tree evened out, repair                ``grt/grt.odb``
``route-cluster``      decap and fill, detailed route, antenna check        ``route/route.odb``
``eco-cluster``        repair on extracted wires in both modes              ``eco/eco.odb``
``final-cluster``      checks, final database, netlists, parasitics         ``final/final.odb``, ``.def``
``gds-cluster``        the kit's cells and the routed channel merged        ``final/final.gds``
``views-cluster``      GDS, netlist with chains, netlist with supplies,     ``views/``
                       parasitics of each corner
``ir-cluster``         drop estimate fed at the bumps                       ``ir/``
``check-cluster``      floorplan and scan targets, strip and bump checks
====================== ==================================================== ===============================

The top's cells are placed at a density of 0.40, about four times their
share of the channels' area, because the event queue packed at 0.60 filled
the north channel where every chain passes (run 033). The top routes on
M2 to M7 and leaves M8 and M9 to the supply. The global router holds back
0.15 of the M2 tracks and 0.10 above, and M2 to M6 are blocked over the
channels for it alone, because it otherwise routes across them as if their
abstract's obstructions were not there.

The tree of ``clk`` is balanced against the flops inside the channels,
each channel's insertion delay coming from its timing view. Its wires are
estimated on M6 and routed on M6 and M7 alone, and the tree is evened out
again on its global routes (run 046). Once the tree is built, each scan
chain of both levels is stitched again in the order of a walk of the tree
from its scan input, so that neighbours on a chain share a leaf.

In shift mode both trees hang from ``scan_clk``, which reaches the ring
mux at the west edge and the core mux 545 um away. The shift stage draws
both branches: a chain of BUFx12f at most 70 um apart along the south
channel to the core mux, the same chain laid up and down the west channel
in front of the ring mux, and after it a chain of the tree's own LVT
buffers that brings both trees to the same mean arrival at SS and FF. The
routed repair sizes that last chain again on the extracted wires (runs
046 and 051).

Each stage reads its constraints again once its wires are estimated or
extracted, because every port budget counts from the register nearest the
clock's mean arrival, which the constraints pick as they are read (run
051). Hold is repaired with the functional and shift constraints loaded as
two modes of one session, so that no hold buffer for shift mode costs the
functional mode its setup (run 037), and hold repair at the top may use
the kit's delay cells (run 051). The repair on the routed wires runs with
both modes loaded as well and keeps 10 ps of hold in hand, because
sign-off's extraction read a scratchpad input 6.7 ps worse than the
router's own. It mends slew and load only where the routed wires break
them.

The top's supply has no M3 or M5 straps. Each M7 strap in the 12 um
channels has a stack down to every rail of its net, and the placer stays
off the bottom row under the AXI pins, where no stack can reach the rail
(runs 033 and 037). The M8 straps alternate VSS and VDD every 3.07 um,
VSS first over the lowest rows, because a single VSS strap on M8 over the
south channel made half of the drop under AXI port 0 (run 050).

The GDS of the strip reads the channel's own GDS whole into the channel's
cell, after the strip's vias are renamed, and then the kit's cell drawings.
The channel's cell in the strip then differs from the channel's GDS on no
layer, which sign-off's DRC and LVS compare (run 037).

.. figure:: images/cluster_west.png
   :width: 100%
   :alt: The west end of the final strip, with the ring head, the IOMMU port and channel 0

   The west end of the strip's final layout of release 1.1, signed off in
   run 052 and drawn by ``make pictures`` with the channel's layout of the
   same run inside ``u_chan0``. The view is cut to the cells of ``u_chan0``, the
   ring head, the first translation stage with the IOMMU port's skid
   registers, and the BIST controller. The top's registers are coloured by
   block. Gates and buffers, which synthesis names by number, are grey.

The ring head lies in the channel between ``u_chan0`` and ``u_chan1``, the
IOMMU port's registers along the west edge beside its pins, and the BIST
controller in the north channel above the north-east corner of ``u_chan0``.
The whole strip is drawn the same way in ``doc/images/cluster.png``.
``make pictures`` (in ``scripts/pictures.mk``) draws the three pictures from
whatever layouts ``build/channel/final/`` and ``build/cluster/final/`` hold.
It stops if the channel drawn into the strip is not the one merged into the
strip's GDS. After a new final layout you run it again and name the new run
in the captions.

The final layout of release 1.1 gives these results in the flow and in
the project's own checks on the final netlists of both levels (run 052).
Its slack and drop are those of sign-off, given under Sign-off.

======================================= ==================================
Figure                                  Value
======================================= ==================================
Top cells, without fill and taps        34,107, of which 7,093 hold cells
SLVT                                    1.3% of the top's cells
Router markers                          0
Clock skew over both levels             57.9 ps SS, 45.4 ps FF, both modes
Clock spread at the top's flops         38.2 / 28.2 ps func, 38.2 / 39.6
                                        ps shift, at SS / FF
Levels' mean arrivals apart             13.2 ps SS, 7.6 ps FF (func)
======================================= ==================================

Skew over both levels meets the 100 ps target in both modes and at both
corners, and the spread at the top's own flops meets the 40 ps share
that the plan gives the top. The two levels' mean arrivals lie 13.2 ps
apart at SS, over the plan's 10 ps, because the tree builder balances the
top's flops against each channel pin plus the view's insertion, whose
early and late arcs lie 40 ps apart. A trunk drawn from the floorplan,
which was to set them, came out 60 to 80 ps late at the AXI ports on the
global routes (run 049). Release 1.0's tree, estimated on M5 and routed
on M4 to M7, read 62.7 ps at the top in func mode at SS (run 037).


Closing 1.0 GHz (release 2.0)
-----------------------------

Release 2.0 was closed from synthesis at 1.0 GHz in one pass of the flow
(run 060), in the order of *Plan*, Release 2.0, Closure. Each step below
gives what it changed and what it gained. After a change to the ring node,
the top was laid out again with the same scripts and settings (run 061),
and the channel kept run 060's layout. Figures of the top below are run
061's where they describe the present layout.

Constraints. Every channel budget is now the top's measured side of its
path (run 059), and only the scratchpad budgets differ between the grades.
The flow reads the 1.0 GHz constraints (``SPEED_GRADE`` at ``1ghz`` in
``flow/common/platform.mk``), so synthesis, placement and every repair aim
at 1.000 ns with release 1.x's margins (10 ps of setup and 5 ps of hold in
the channel's repair after the tree), which held at 1.0 GHz without change.

Synthesis. At 1.000 ns the channel synthesizes to 24,389 cells (24,361 at
1.111 ns) with 2.7% SLVT before layout, against 0.4%, and the top's own
logic to 14,957 cells (14,843), the invalidation register's 39 flops
included. Synthesis takes SLVT cells where its estimate of the layout
finds a path late, and the layout's repair gives most of them back: 0.4%
in the routed channel and 2.3% in the routed top, far under the 25% cap.
No SLVT was forced by hand.

Outline and pins. The channel's floorplan now takes release 1.3's outline
(123.066 by 135.270 um) instead of sizing the core from the cell area,
which at 1.0 GHz would have grown the die by 0.1 um. Synthesis at 54% would
give this width, so the channel starts at 54.0%. The pins are placed by the
same script on the same outline and come out where release 1.3's were.

Invalidation register. The ``iommu_inv_*`` inputs go straight into flops,
so the 27 ps that release 1.3's logic would have missed by at 1.0 GHz are
gone (*Plan*, Release 2.0, IOMMU invalidation register).

Spares. The spare groups now stand in the floorplan (Spare cells), and the
placer, the tree and repair work round them.

Placement and routing. The channel placed at +67 ps with ideal clocks,
well inside the plan's 5% (50 ps) gate for detailed routing, and ended at
+20.6 ps on the router's wires. The top placed at -14.6 ps with ideal
clocks, also inside the gate: the worst paths were the event queue's grant
(17 gates from ``u_events.in_flight`` to ``ev_ready``) and ``bist_done``,
whose register lies 470 ps of buffered wire from its pin. Both closed in
the clock tree stage's repair (+8.5 ps) and the top ended at +11.8 ps on
the router's wires. Run 061's top placed at +43.5 ps and ended at +14.5 ps. The registers behind the AXI read responses, the
scratchpad readies and the invalidations needed no move, and the read-data
buses kept release 1.x's repeaters: flat timing of both levels at 1.0 ns
shows +27.0 ps of setup at SS, with ``sp_ready`` into the channels' output
queues the worst crossing at +28.2 ps, and +11.7 ps of hold at FF (run
061).

Clock. The top's tree is the tree builder's, as in release 1.x. The skew
over both levels is at most 51.4 ps at SS and 59.9 ps at FF, under the
100 ps target (run 061). The top's own spread is 36.4 ps at SS in func
mode, within its 40 ps share, and 51.4 ps at SS and 59.9 ps at FF in shift
mode, over it, where the ring tree joins ``scan_clk`` and the ring head's
FIFO registers are the earliest top flops. On run 060's layout the spread
was 61.7 ps at SS in both modes: the clock to the AXI port 0 stage
registers (``u_axi0.u_stage0``) ran through seven single-load buffers that
the tree builder put in to match the channels' insertion, in the crowded
south stripe under port 0 (215 edges over capacity at placement against 38
in release 1.3, and 310 in run 061). Both layouts routed with no marker.

Extraction. The channel's views, the flat checks and hand-off read wires
that OpenROAD extracted with every via cut's resistance (Wires, in *Plan*,
Release 2.0), while the router's own repair still takes cuts as shorts.

Sign-off
--------

``make signoff-channel`` and ``make signoff-cluster`` run the installed
sign-off at 900 MHz, and ``make signoff-channel_1ghz`` and
``make signoff-cluster_1ghz`` at 1.0 GHz, on each level's synthesized
netlist, final DEF and GDS, in the functional and shift modes, and write
the reports into ``build/signoff/<configuration>/``. Each cluster target
runs the channel's of its grade first. The main figures are kept in
``runs/signoff.csv``. Release 2.0's layouts pass at 1.0 GHz:

=========================== ====================== ======================
Figure                      Channel (run 061)      Cluster (run 061)
=========================== ====================== ======================
Verdict at 1.0 GHz          PASS, 29 groups passed PASS, 29 groups passed
Setup slack, SS             +22.0 ps               +16.7 ps
Hold slack, both modes      +11.1 ps               +10.2 ps
Static IR drop (limit)      0.36% (0.5%)           1.27% (1.9%)
Power at the workload       25.5 mW                221.7 mW
DRC and LVS                 pass                   pass
=========================== ====================== ======================

The paths that touch the SRAMs, the power and the drop are estimates,
because the SRAMs have a typical view only. The kit has no LVS deck, and
sign-off traces the GDS's metal and vias to the cells' pins instead. The
DRC deck runs on 352 windows of the cluster. At eight jobs the whole
cluster sign-off took about 27 minutes (run 061), and two hours at four
(run 060).

``make checks`` runs the project's own checks on the final netlists of both
levels, and then the flat checks and the drop and timing reports once at
each speed grade, each grade reading its own sign-off runs. On these
layouts the scan shift through all 18 chains, the four-state reset check,
memory BIST with good and stuck SRAM cells, the SLVT share, the spare and
pin checks, flat setup, flat hold and flat skew in both modes pass (run
061), flat hold in shift mode at FF with +1.9 ps, under the plan's +5 ps
aim. The
project's own scripts do not check the typical corner or crosstalk, and
their skew figures leave out the clock pins of the SRAMs and clock gates.

Fixes by ECO
------------

A logic fix to a released layout is made as an ECO on the routed databases
that make rebuilds from the release's frozen RTL and scripts. You write the
RTL change and any testbench change as patches in ``eco/``, which make
applies to a copy of ``rtl/`` and ``tb/``, and synthesize the patched level
with the release's own synthesis settings. The fix gets a sign-off
configuration of its own with the same locked limits, a ``[frozen]`` table
and its own goals.

Releases 1.2 and 1.3 were made this way, on release 1.1's and release
1.2's layouts (runs 053 to 056). Their stages, patches and configurations
act on those older databases and are not in the current tree. Each of
these releases is rebuilt from its own commit, 89d8d07 for release 1.2 and
e0a206d for release 1.3.

The ECO tools stay in ``flow/eco/``, and no make target runs them yet, so a
fix on release 2.0 adds its own stage rules that call them. The cone
comparison and the patch writer read routed databases, which CI's flow does
not build, so they are not part of CI. A fix can take one of two forms:

- A functional ECO adds and removes cells, so the base layers change
  around them (release 1.2, runs 053 and 054).
- A metal-only fix connects spare cells that the floorplan has already
  placed (see Spare cells), so only metal and via masks change (release
  1.3, runs 055 and 056).

Finding the changed logic
~~~~~~~~~~~~~~~~~~~~~~~~~

The cone comparison (``flow/eco/cones.py``) reads the patched level's
synthesized netlist (``--patched``) and the netlist of the routed database
(``--layout``), with every cell's function taken from Liberty (``--lib``,
once for each file, the channel's timing view included at the top). Its
points are the data input of every flop, the enable of every clock gate,
the inputs of every macro and every output port. Inputs that functional
mode holds are given with ``--hold`` (``scan_en=0`` and ``test_mode=0``),
and output ports that only the layout has are left out with ``--ignore``
(``scan_out*``).

Each point is compared first on random words and then in the SAT solver
(z3), with the flops, ports and macro outputs of both netlists as shared
inputs. The fan-in cone of each changed point, and of each new flop, is
copied from the patched netlist and cut at every net that the solver
proves equal to one of the layout's. The nets are taken from the cone's
inputs up, so each proof stays local. The comparison stops if an output
port changed or if a flop feeds the patch without a match in the layout.

The edit list (``--out``) holds one line for each edit:

================ ==============================================================
Line             Meaning
================ ==============================================================
``flop``         a new register with its name, master, output and data
                 nets, and the layout's flop of the same clock whose name
                 shares the longest prefix with it
``cell``         a copied gate, named ``eco1_`` plus its synthesized name,
                 with its pin connections
``reconnect``    a changed point's instance and pin, and its new net
================ ==============================================================

For a fix on release 2.0, run the comparison with ``--fresh-solver``, as
release 1.3 did. It then starts a new solver for the words of the cones
after the point proofs, because a solver that had answered 10,775 point
proofs hung for over 20 minutes on a query that a new solver answered at
once (run 055).

Functional ECO
~~~~~~~~~~~~~~

The stage on the routed database copies the cells of the edit list,
reconnects the changed data inputs and removes the gates that fed only the
old logic. New cells start at the middle of the pins that they connect to
and are legalized with every start cell locked, and the stage fails if a
start cell moved. A new flop is the scan twin of its synthesized cell,
takes the clock leaf and scan enable of the nearest flop of its clock, and
is stitched into that flop's chain right after it, so its shift path is as
short as its neighbours'. The fill goes back by position, the touched nets
lose their wires, and the router routes them within the existing wiring.
Release 1.2's stage script is in that release's commit. It added 29 cells,
removed 6, moved none and rerouted 110 nets in the channel, and the top's
cells and wires did not change (run 053).

Metal-only fix
~~~~~~~~~~~~~~

A metal-only fix takes a new function for each changed point from the
base's own nets and builds it from spare cells. The steps are:

1. ``flow/eco/remap.py base`` writes the base's final netlist without its
   spare cells, and the cone comparison reads that netlist as the layout.
2. ``flow/eco/patch.py`` reads the same two netlists and the comparison's
   edit list. For each ``reconnect`` point it starts from the far end of
   the buffers and inverters that drive only the point, hold buffers
   included, so that the patch takes the place of their delay. It proves
   whether the new function contains the old one (an OR), lies inside it
   (an AND with the complement) or neither (an XOR), and looks for the
   difference as a product of one to three of the base's nets or their
   complements. Each product is proved in the solver, and each
   counterexample is added to the words.
3. Synthesis maps the patch onto the spare kinds alone
   (``tools/remap.tcl``). The calling rule sets ``REMAP_CELLS`` to the
   gate kinds of the groups and ``REMAP_LIBS`` to the slow RVT Liberty, as
   release 1.3 did.
4. ``flow/eco/remap.py gates`` turns the mapped netlist into the gate list
   of the router's stage, one ``gate`` line for each mapped cell with its
   kind and its nets in the base's names, followed by the ``reconnect``
   lines. New nets between the gates take the prefix given with
   ``--prefix``.
5. The router's stage gives each gate a spare and routes the touched nets
   alone, as described below.

The patch writer writes three files: the patch as a Verilog module over the
base's nets (``--verilog``, named by ``--module``), the base's net behind
each of the module's ports (``--names``), and each point's new net
``eco2_d0``, ``eco2_d1`` and so on (``--reconnects``). It stops on a
``flop`` line of the edit list. It also stops when no product of three nets
gives the difference, because the point then needs its whole cut cone,
which it does not write. ``remap.py gates`` stops on a mapped cell that is
no spare kind, and on an assignment, which no spare can make.

The router's stage takes a spare as free while every input is on its
group's tie nets. It gives each gate the nearest free spare of its kind,
gates with the most placed neighbours first, so that a gate between two new
gates follows them. The spares' inputs then leave their tie nets, and the
point's data input moves onto the patch. Only the touched nets are routed
again. Nothing is added, removed, moved or resized, and the stage fails if
any cell's master, place or orientation changed. The old buffers before the
point stay in place, unloaded. A hold shortfall takes a spare buffer in
series. Release 1.3's stage script is in that release's commit. It used 3
spare gates at each level and rerouted 9 nets in the channel and 75 at the
top (runs 055 and 056).

A fix that needs a new register takes a spare flop, which the patch writer
does not handle yet. Its clock pin joins the nearest leaf of its clock, its
scan pins are stitched beside it by metal, and the clock tree's except of
that fix must name it. The scan check takes a ``spare_g*_flop_*`` cell
that is on no chain as an unused spare and requires each of its inputs tied
low, and the hand-off scan views count a flop whose scan enable is on a
``spare_g*_lo`` net as unused. A used spare flop therefore passes both once
it is stitched and its scan enable is on the level's scan enable.

After the fix, run the spare check (``scripts/check_spares.py``) with
``--allow-used``, which counts a spare whose inputs left the tie nets as
used and lists it. ``make check-spares-channel`` and ``make
check-spares-cluster`` run it without that option, for the base, and fail
on a used spare. ``make pictures`` marks the used spares in the spare
pictures.

Frozen items and goals
~~~~~~~~~~~~~~~~~~~~~~

The frozen check compares the fix's final DEF with the DEF of the database
before it. Sign-off can't read the router's database files, so every
configuration gives its layouts as DEF.

=================================== ======================================= ============================ ============================
Frozen item                         Meaning                                 Excepted, functional ECO     Excepted, metal-only fix
=================================== ======================================= ============================ ============================
``base_layers``                     every cell in its place, fill included  not frozen                   none
``placement``                       no start cell moved or removed          the gates that the ECO       none
                                                                            removes
``clock_tree``                      the tree's cells, places and sinks      the new flops, which join a  a used spare flop
                                                                            leaf as sinks
ports, pins, pin order, outline     as the start                            none                         none
=================================== ======================================= ============================ ============================

Fill and decap are not compared under placement, so the fill that a
functional ECO takes out for its new cells needs no except. Base layers
compare every cell with fill included, so a metal-only fix may not touch
fill either. A cell resized on its own site counts as resized and is no
placement change. A net counts as rerouted when its wires change, and a
net that only gains or loses a pin does not. An except that matches no
change fails the check, so every except list is taken from a trial's
frozen report. The check also stops
with an error when the final DEF has the same content as the start DEF,
whatever its path. In release 1.2 the top's layout did not change, so its
stage named the ECO in a comment line of the DEF (run 053).

No start cell may move in either kind of fix. A functional ECO's bounds on
cells added and nets rerouted are twice the trial's, for repair cells and
the router's moves, and the removed gates are listed by name (58 added, 6
removed and 220 nets rerouted in release 1.2's channel, from a trial of
29, 6 and 110). A metal-only fix adds, removes, moves and resizes no cell,
and reroutes at most twice the trial's nets (18 and 150 in release 1.3,
from 9 and 75).
