Integration
===========

The cluster is delivered as one hard block, ``tdma_cluster``, which contains
eight placed copies of the channel partition ``tdma_channel`` and the top's
own logic in the channels between them. The die holds four clusters. You
place each one as a strip between the compute tile row to the north and the
memory network to the south, and feed it from bumps over its whole area. The
ports, registers and protocol rules are given in *Interface*, and the
floorplan, clocking and power grid are derived in *Plan*. Each figure below
names the run that measured it.


Release 2.0
-----------

Release 2.0 is a faster part on new base masks: the same cluster, closed at
1.0 GHz and signed off at two speed grades on the same layouts. It drops
into release 1.3's slot. The outline, every pin's position, layer and order,
and the bump map are release 1.3's, and the scan chains, the register map
and the test access are unchanged. Parts that miss the faster bin ship as
the 900 MHz grade from the same masks.

================================== ======================================================
Item                               Release 2.0 against release 1.3
================================== ======================================================
Outline, pins, pin order, bumps    unchanged, compared with release 1.3's *Pin order*
                                   by ``make pin-order-check``
``clk``                            1.000 ns (1.0 GHz grade) or 1.111 ns (900 MHz grade)
External delays, 1.0 GHz grade     AXI 500, scratchpad 400, IOMMU 549 ps (Port budgets)
``iommu_inv_*``                    taken into a register at the port, one cycle later
                                   than in release 1.3
Layouts and views                  new at both levels: take every view of 2.0 together
================================== ======================================================

The invalidation register is the one change that software and the IOMMU
can see. An invalidation accepted in cycle ``t`` reaches channel ``c`` in
cycle ``t + 2 + c`` and ``iommu_inv_done`` comes at ``t + 23`` at the
earliest, one cycle later than in release 1.3. The ordering rule is
unchanged: an invalidation takes effect after every response that the
cluster accepted in the same or an earlier cycle and before every later one
(*Interface*, IOMMU port). An IOMMU that already waits for
``iommu_inv_done`` before it sends the next invalidation, and answers every
request from its updated tables, needs no change.

Each grade has its own constraints. The hand-off views hold the SDC of each
mode at each grade, written by the timer from ``constraints/integration``
with ``SPEED_GRADE`` at ``1ghz`` or ``900mhz``. The timing models, netlists,
SPEF, abstract and GDS are the same for both grades.

Release 1.3
-----------

Release 1.3 adds two read-only status bits and spare cells in both levels,
and changes nothing else that you integrate against. ``STATUS[11]`` of a
channel reads 1 while the channel holds an event that the top's queue has
not yet granted, and ``EVT_INFO[14]`` reads 1 while the event queue holds 16
events. Read ``EVT_INFO`` first and then ``STATUS``, with no pop between:
both bits at 1 mean that the channel waits for a pop (*Interface*, Top
registers). Both bits read 0 in release 1.2, so a driver written for it
needs no change.

================================== ======================================================
Item                               Release 1.3 against release 1.2
================================== ======================================================
Ports, pin order, outline, bumps   unchanged (the frozen checks of release 1.3's
                                   sign-off in run 056)
Cells                              225 spare cells in each channel (15 groups) and 605
                                   at the top (43 groups), every start cell in place
                                   (run 055)
The two bits                       made by metal alone: 3 spare gates in each channel
                                   and 3 at the top, no cell added, removed, moved or
                                   resized (run 055)
Channel abstract                   byte for byte release 1.1's
``STATUS[11]``, ``EVT_INFO[14]``   new, read-only
================================== ======================================================

Take every hand-off view of release 1.3 together, because the channel's
Liberty, netlists, SPEF and GDS changed with its layout, and the top's
netlist holds the spare cells. Release 2.0 places the same spare groups in
its base, so a later logic fix of either level can be made on its layouts by
changing metal and via masks only, as long as it fits the spares near its
logic (*Implementation*, Fixes by ECO).

Release 1.2
-----------

Release 1.2 adds one register function and changes nothing else that you
integrate against. A channel that waits on a translation fault can now
abandon its tile: software writes ``RESUME`` with bit 0 at 1 and the fault
event's descriptor index in bits ``[21:16]``, and the rest of the tile goes
to the scratchpad as zero-strobe beats with no IOMMU or AXI request, ending
with an event of kind 3 (*Interface*, Skipping a faulting tile).

================================== ======================================================
Item                               Release 1.2 against release 1.1
================================== ======================================================
Ports, pin order, outline, bumps   unchanged (the frozen checks of both levels)
Top's cells and wires              unchanged, the top's final database rewritten with
                                   the new channel views
Channel layout                     29 cells added, 6 removed, none moved, 110 nets
                                   rerouted (run 053)
Channel abstract                   byte for byte release 1.1's
Timing, power and drop             within the rounding of release 1.1's, see the targets
                                   table in the README
``RESUME``                         bit 0 selects a retry (0) or a skip (1)
``EVT_INFO[13:12]``                kind 3, skipped, is new
================================== ======================================================

Software written for release 1.1 must write ``RESUME`` with bit 0 at 0. That
release ignored the data, and a driver that writes 1 to retry now either
leaves the channel waiting or abandons the tile. Software must also drop,
not repeat, a skip that was lost in a core reset or sent before a memory
test, because both restart the descriptor indices that the skip names.
Take every hand-off view of release 1.2 together, because the channel's
Liberty, netlists, SPEF and GDS changed with its layout.


Outline
-------

=========== ============================================================= =====
Item        Value                                                         Run
=========== ============================================================= =====
Die         1,090.554 x 159.27 um (173,692 um2)                           037
Channels    ``u_chan0`` to ``u_chan7``, 123.066 x 135.27 um each,         037
            unrotated, lower left corner at (12 + 134.784c, 12) um
Gaps        11.718 um between channels, 12 um at the ends and along both  037
            long edges
Layers      Signals on M1 to M7, the power mesh on M8 and M9              037
Supplies    VDD and VSS, no power switch                                  037
=========== ============================================================= =====

Every layer up to M9 is used inside the outline, so your wires must go around
the cluster and not over it. The views are drawn unrotated, with the
scratchpad ports on the north edge. Place the block so, because mirroring it
would swap the ring's entry and exit edges and move its bumps off the grid
given below.

Four clusters on the die
~~~~~~~~~~~~~~~~~~~~~~~~

The cluster's bumps lie on a 50 um grid that starts 25 um in from its own
lower left corner, so each cluster's lower left corner must lie 25 um below
and to the left of one of your bumps. Side by side, the clusters therefore
stand at a pitch of 1,100 um (22 bump columns) at least, which leaves a gap
of 9.446 um between them. Because 22 is even, the VDD and VSS checkerboard
continues across the clusters without a break.

Tie ``node_id`` to a different value in each cluster (0 to 3), because a
ring request is taken off the ring by the cluster whose number it carries.
The ring leaves each cluster on the east edge and enters on the west edge,
so in a row of clusters the ring output of one feeds the ring input of the
next. The output pins stand higher on the east edge, at a finer pitch, than
the input pins on the west edge (*Pin order*), so each ring wire between two
clusters changes height by 10 to 38 um in the gap.


Pins
----

Every signal pin of the cluster is on a die edge. The position and order of
each one are listed in *Pin order*, which is generated from the final
layouts and checked against them. The rule behind each edge is as follows.

===== ====== ===== ============ ==============================================
Edge  Layer  Pins  Pitch (um)   Rule
===== ====== ===== ============ ==============================================
North M5     2,320 0.288, some  Each scratchpad pin of ``spc_*`` stands straight
                   0.336        above the same pin of channel ``c``, so that its
                                wire rises across the north channel with no
                                horizontal run. Each port spans the east 85.5 um
                                of its channel.
South M5     686   0.192        Each AXI port is centred under the gap between
                                the middle two of its four channels (port 0 at
                                x = 275.7 um, port 1 at x = 814.9 um), where its
                                port register sits, so that the read-data bus
                                reaches the outer channels within its cycle.
                                ``clk`` and ``rst_n`` enter at the middle
                                (x = 545.2 and 545.4 um), beside the clock mux
                                and the reset synchronizers.
West  M4     235   0.624        The test access pins, ``ring_clk``,
                                ``ring_rst_n`` and the ring input, then the
                                IOMMU port, from south to north over the whole
                                edge, because the ring head, the test control
                                and the translation arbiter's head sit in the
                                west channel.
East  M4     65    0.192        The ring output, centred on the edge, so that
                                the ring runs through the strip from west to
                                east.
===== ====== ===== ============ ==============================================

Within an AXI port the pins run from west to east in this order:
``arvalid``, ``arready``, ``arid``, ``araddr``, ``arlen``, ``arsize``,
``arburst``, ``rvalid``, ``rready``, ``rid``, ``rresp``, ``rlast`` and
``rdata``, each bus from bit 0 upwards.


Power
-----

Bump map
~~~~~~~~

The bumps are set in the cluster's floorplan settings, and ``make
bumps-cluster`` writes the map of the final floorplan as a table of name,
rail, centre and pad size.

============== ===============================================================
Item           Value
============== ===============================================================
Grid           50 um pitch, first bump at (25, 25) um from the lower left corner
Columns        22, at x = 25 to 1,075 um
Rows           3, at y = 25, 75 and 125 um
Rails          Bump ``(i, j)`` is VDD when ``i + j`` is even and VSS when it is
               odd, 33 of each
Pads           20 um, on M9
Feed           Each pad lands on its own rail's M9 strap, 2 um wide, 5 um west
               (VDD) or east (VSS) of the bump column
============== ===============================================================

Drop
~~~~

The requirement is a static drop of at most 3% per rail at 1.25 times the
power of the sustained workload, which is 2.4% at the workload's power. The
cluster takes all of it, counted from its bump pads. A channel has 0.5% from
its M6 supply pins, and the top has 1.9% from the pads to the channels' pins
and its own cells. Nothing of it is left to the die. The drop in
your grid, bumps and package comes on top, and every one of the 66 pads must
be connected for the figures below to hold, because the analysis feeds each
pad as an ideal source.

=================================== ====== ======================= ========
Figure                              Limit  Measured                Run
=================================== ====== ======================= ========
Power at the workload, one channel         23.0 mW                 052
Power at the workload, cluster             199.7 mW (285 mA)       052
Drop in a channel                   0.5%   0.32%                   052
Drop in the top                     1.9%   1.05% VDD, 1.17% VSS    052
Both levels, at the workload        2.4%   1.50%                   052
Both levels, at 1.25 times          3%     1.87%                   052
=================================== ====== ======================= ========

The current is taken at 0.7 V. The worst point of the top is on VSS, at a
buffer of the core clock tree in the south channel just east of AXI port 0
(x = 308.4 um, y = 3.2 um). All of these figures are estimates, for the
reasons given in Estimates below.


Clocks
------

The three clocks are asynchronous to each other. In functional mode
``test_mode`` is 0 and ``clk`` and ``ring_clk`` run. In shift mode
``test_mode`` is 1 and ``scan_clk`` drives both trees through their clock
muxes.

The insertion delay below is the mean arrival at the top's own flops,
counted from the clock pin, with the range over those flops at SS. The
top's tree balances its registers against those inside the channels, for
which the channel's own insertion delay is given from its ``clk`` pin.

=============== ================ ====== ======== ======== ======== ================= =====
Clock           Entry            Mode   SS (ps)  TT (ps)  FF (ps)  Range at SS (ps)  Run
=============== ================ ====== ======== ======== ======== ================= =====
``clk``         South, x = 545.2 func   482      367      302      462 to 499        052
``ring_clk``    West, y = 34.1   func   229      174      144      219 to 236        052
``scan_clk``    West, y = 7.9    shift  755      580      481      736 to 772        052
Channel ``clk`` Channel south,   both   184      135      108      173 to 194        052
                x = 58.5
=============== ================ ====== ======== ======== ======== ================= =====

Every port budget counts from the clock at the cluster's reference register,
the register nearest the mean arrival. Your tree must therefore reach the
cluster's clock pin earlier than your own registers on its ports by the
insertion delay of that mode and corner. Any difference comes out of the
budget of the ports on that clock.

The figures above are release 1.1's. On release 2.0's layouts (run 061) the
channel's insertion from its ``clk`` pin is 186 ps at SS, 136 ps at TT and
109 ps at FF (177 to 195 ps at SS), and the skew over both levels is at most
51.4 ps at SS and 59.9 ps at FF, within the 100 ps target. The top's own
spread is 36.4 ps at SS and 39.3 ps at FF in func mode, within the 40 ps
that *Plan* gives it, and 51.4 and 59.9 ps in shift mode, over it. The two
levels' mean arrivals lie 15.9 ps apart at SS against the 10 ps that *Plan*
(Core clock tree) aims at. Both misses stay open. These figures time wires
extracted with every via cut's resistance, as sign-off's are.

``ring_clk`` needs no phase relation to ``clk``. ``scan_clk`` may be stopped
outside test mode.


Resets
------

Each domain has one active-low reset, synchronized inside the cluster.
Every register with a reset takes it synchronously, so each clock must run
while its reset is low, for at least two cycles of that clock (2.2 ns for
``rst_n`` and 10 ns for ``ring_rst_n``). The registers of the IOMMU
invalidation port have no reset. They need none, because
``iommu_inv_ready`` is 0, straight from the pin, while ``rst_n`` is low, so
nothing that they hold is taken as an invalidation (*Interface*, Clocks and
resets). Either reset may be asserted at any time, alone or with
the other. At power-up, start every clock with both resets low, hold them
for those cycles and release them in either order. Reset the far sides of the
AXI, IOMMU and scratchpad ports with the same ``rst_n``.

============================================ ================================= =================================
Port                                         While its reset is low            After the reset rises
============================================ ================================= =================================
``axiN_arvalid``, ``axiN_rready``            0, from the pin                   0 until the port opens, 5 ``clk``
                                                                               cycles after ``rst_n`` rises
``iommu_req_valid``, ``iommu_rsp_ready``     0, from the pin                   As the AXI ports
``iommu_inv_ready``, ``iommu_inv_done``      0, from the pin                   As the AXI ports
``spN_valid``                                0, from the pin                   As the AXI ports
``ring_out_valid``                           0, and the ring input is ignored, Flits are taken again from the
                                             from the third or fourth          third or fourth ``ring_clk`` edge
                                             ``ring_clk`` edge after
                                             ``ring_rst_n`` falls
``bist_done``, ``bist_fail``                 0 from the fifth or sixth ``clk`` 0 until the next memory test ends
                                             edge after ``rst_n`` falls
``scan_out[17:0]``                           Known after one edge of its clock Known
============================================ ================================= =================================

A core reset alone empties the queues, staging, micro-TLBs, the event queue
and any invalidation in progress, while the ring keeps moving. Until at most
ten ring cycles after ``rst_n`` rises, the ring node answers accesses to core
registers with an error. A ring reset alone leaves the DMA traffic running and
the queued events in place, and a register access that the ring head had taken
and not answered is lost with no response. Until at most ten ring cycles
after ``ring_rst_n`` rises, accesses to core registers are answered with an
error. *Interface* (Clocks and resets) gives the full rules. The port timing
after a core reset comes from *Plan* (Resets), the ``scan_out`` figure from
the four-state reset check on the final netlists (run 052).


Port budgets
------------

Each budget is the share of the cycle outside the cluster at the slow corner,
in both directions. Your side may take up to the budget and must take no less
than 0 ps, counted from the cluster's reference register. The cluster is
timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each
output. At 1.0 GHz each budget keeps its 900 MHz share of the period.

============================= ============ ============== ============== =====
Ports                         Clock        900 MHz (ps)   1.0 GHz (ps)   Mode
============================= ============ ============== ============== =====
``axi0_*``, ``axi1_*``        ``clk``      555            500            func
``sp0_*`` to ``sp7_*``        ``clk``      445            400            func
``iommu_*``                   ``clk``      610            549            func
``ring_in_*``, ``ring_out_*`` ``ring_clk`` 2,000          2,000          func
``bist_done``, ``bist_fail``  ``clk``      555            500            func
Every pin                     ``scan_clk`` 2,000          2,000          shift
============================= ============ ============== ============== =====

``rst_n``, ``ring_rst_n`` and ``bist_start`` need no timed path on your side,
because inside the cluster they reach only synchronizers and, for ``rst_n``,
the port gates. ``node_id`` is static.

The ring budgets each assume 2.0 ns outside, so a direct join of two clusters'
rings is not covered by them alone. In run 052 at SS the ring output kept
1.07 ns of its own side in hand and the ring input 1.80 ns, which leaves about
1.9 ns for the wire and for the offset between the two clusters' ring clocks.
Time that join on the die.

What your side must hold
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Rule
   * - Register ring
     - At most four requests outstanding to the cluster's node. A request
       beyond four is dropped with no response and not executed, and a
       request lost in a ring reset gets no response, so software must
       repeat a request after a time-out, longer than the bound of
       *Interface* (Register ring).
   * - IOMMU
     - Answer every accepted request exactly once, with the channel number
       of the request. Responses to different channels may come in any
       order. Once the cluster has accepted an invalidation, answer every
       request from the updated tables, including requests that were
       outstanding when it was accepted. Send the next invalidation only
       after ``iommu_inv_done``. Note that ``iommu_inv_done`` waits until
       every channel has retired the lines it issued before the
       invalidation, so a stalled scratchpad delays it.
   * - AXI memory
     - Return both beats of every line, in order. Lines of different IDs may
       return in any order and interleave. For the stated rate, keep the
       memory's own latency and its spread within the bounds of
       *Interface* (Throughput).
   * - Scratchpad
     - Take each tile as the exact sequence of beats that its descriptor
       defines, and place data by counting beats. For the stated rate, keep
       ``ready`` within the bound of *Interface* (Throughput).


Test
----

Test mode
~~~~~~~~~

The clock muxes at the roots of both trees are plain gates, not glitch-free
muxes, so change ``test_mode`` only while every clock input is held low:

1. Stop ``clk`` and ``ring_clk`` low, and hold ``scan_clk`` low.
2. Raise ``test_mode``, which selects ``scan_clk`` at the root of the core and
   ring trees. Keep it at 1 for the whole test.
3. Raise ``scan_en`` and shift on ``scan_clk`` at up to 100 MHz. The tester
   drives and strobes every pin on ``scan_clk``, the resets included.
4. To capture, lower ``scan_en`` and pulse ``scan_clk`` at 100 MHz or
   slower. Capture is not a timed mode, so sign-off checked neither its setup
   nor its hold, and the test is not at speed.
5. To leave, hold ``scan_clk`` low, lower ``test_mode`` and ``scan_en``, start
   ``clk`` and ``ring_clk`` and reset both domains.

The reset synchronizers are not bypassed in test mode. Their flops are on the
chains, which control the internal resets in capture.

Scan chains
~~~~~~~~~~~

``scan_in[2c+k]`` and ``scan_out[2c+k]`` are the ends of chain ``k`` of channel
``c``, and chains 16 and 17 are the top's own. The scan chain files give the
order of each chain and whether it inverts.

============== ============================================== ====== ======= =====
Chains         Holds                                          Flops  Inverts Run
============== ============================================== ====== ======= =====
0, 2, ..., 14  Chain 0 of each channel                        4,787  yes     052
1, 3, ..., 15  Chain 1 of each channel                        4,786  no      052
16             Core-domain registers of the top               2,586  no      052
17             Ring-domain registers, a lockup latch, then    2,587  yes     052
               core-domain registers of the top
============== ============================================== ====== ======= =====

The longest chain takes 4,787 ``scan_clk`` cycles to load, 47.9 us at
100 MHz. All 18 chains shifted through the final netlist in run 052.

Memory test
~~~~~~~~~~~

The memory test runs in functional mode on ``clk``. Raise ``bist_start`` as
*Interface* (Test access) describes, while every channel is idle. A start while a channel is busy waits until all
are idle. ``bist_done`` rises about 1,600 ``clk`` cycles after the start
(1,624 in the test of the final netlist, run 052), with ``bist_fail`` set if
any of the 24 macros failed, and the ``BIST`` register tells which. The run
leaves every descriptor queue empty, and ``bist_done`` stays at 1 until the
next start or a core reset.


Views
-----

``make views`` writes the hand-off views of each level into
``build/<level>/views/``. The channel's views are delivered too, so that you
can time the cluster flat as well as through its own timing views.

=========================== ================================== ===================================
Step                        Cluster                            Channel
=========================== ================================== ===================================
Floorplan and bump plan     LEF, *Pin order*, bump map
Routing the die             LEF
Timing by block             Liberty at SS, TT and FF,
                            SDC of each mode and grade
Flat timing                 Netlist without supplies, SPEF     Netlist without supplies, SPEF
                            of each corner, SDC of each mode   of each corner, read once for each
                            and grade                          of ``u_chan0`` to ``u_chan7``
Power and drop              Netlist with supplies              Netlist with supplies
Stream-out and DRC          GDS, with the channels merged
LVS                         GDS, netlist with supplies         Netlist with supplies
Test patterns               Netlist without supplies, scan     Scan chain files
                            chain files
=========================== ================================== ===================================


Estimates
---------

The SRAM models have a typical corner only. Their delays are derated by 10%
in every mode and corner (late paths slower, early paths faster), and every
timing figure on a path through them is an estimate. The models carry no
power either, so the channel's sign-off adds 4 mW for each 256x128 and
2 mW for each 64x256, 10 mW a channel and 80 mW a cluster. The power and the
drops above rest on those figures. The drop over both levels is the sum of
the two levels' own analyses, not one analysis of the whole.
