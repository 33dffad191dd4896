Integration
===========

The cluster is delivered as one hard block, ``tdma_cluster``, which contains
eight placed copies of the channel partition ``tdma_channel``. You place the
cluster as a strip between the compute tile row to the north and the memory
network to the south, and feed it from bumps over its whole area. The ports,
registers and protocol rules are given in *Interface*. The floorplan, clocking
and power grid are derived in the plan. This page lists what you receive and
what your side of each port must hold.


Views
-----

Both levels are delivered, so that you can time the cluster flat as well as
through its own timing views.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Cluster
     - Channel
   * - GDS
     - Full layout with the eight channels merged
     - Layout of one channel
   * - LEF abstract
     - Pins on the die edges, obstructions on M1 to M7, supply on the M9
       landing pads
     - Pins on the north and south edges, obstructions on M1 to M6, supply
       pins as short M6 shapes under the top's M7 straps
   * - Liberty
     - One file per corner: slow (SS, 0.63 V, 100 C), typical and fast
     - One file per corner, as for the cluster
   * - Netlist
     - Routed netlist, and the scan netlist with its 18 chains stitched
     - Routed netlist, and the scan netlist with its two chains
   * - SPEF
     - One file per corner
     - One file per corner, read once for each instance ``u_chan0`` to
       ``u_chan7``
   * - SDC
     - ``func`` and ``shift`` modes
     - ``func`` and ``shift`` modes

The SRAM models have a typical corner only. Their timing is derated by 10% in
every view, and every figure that rests on it is an estimate.


Pins
----

Pins on the north and south edges are on M5, and pins on the west and east
edges on M4. Positions are given from the die's lower left corner. The die is
1,092.528 um wide and 159.27 um tall, as placed in run 020.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Order
     - Place
   * - North
     - ``sp0_*`` to ``sp7_*``, from west to east. Within a group:
       ``data[0]`` to ``data[127]``, ``valid``, ``ready``, ``strb[0]`` to
       ``strb[31]``, then ``data[128]`` to ``data[255]``
     - Each pin straight above its channel's own pin. Channel ``c`` has its
       lower left corner at x = 12 + 135.066c um, and its scratchpad pins
       span its east 85.8 um
   * - South
     - ``axi0_*``, ``clk``, ``rst_n``, ``axi1_*``, from west to east. Within a
       port: ``arvalid``, ``arready``, ``arid``, ``araddr``, ``arlen``,
       ``arsize``, ``arburst``, ``rvalid``, ``rready``, ``rid``, ``rresp``,
       ``rlast``, ``rdata``, each bus from bit 0 upwards
     - Port 0 centred at x = 276.1 um, ``clk`` and ``rst_n`` at x = 546.3
       um, port 1 centred at x = 816.4 um
   * - West
     - From south to north: the test access pins (``test_mode``,
       ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``, ``bist_start``,
       ``bist_done``, ``bist_fail``, ``node_id``), then ``ring_clk``,
       ``ring_rst_n`` and ``ring_in_*``, then ``iommu_req_*``,
       ``iommu_rsp_*`` and ``iommu_inv_*``
     - Whole edge
   * - East
     - ``ring_out_valid``, then ``ring_out_data`` from bit 0 upwards, from
       south to north
     - Middle of the edge


Power
-----

The cluster has one supply pair, VDD and VSS, and no power switch. Bumps lie on
a 50 um grid starting 25 um in from the die's lower left corner: 22 columns at
x = 25 to 1,075 um and 3 rows at y = 25, 75 and 125 um. The bump in column
``i`` and row ``j`` (both counted from 0) is VDD when ``i + j`` is even and
VSS when it is odd, which gives 33 bumps of each rail in a checkerboard. Each bump lands
on a 20 um pad.

The cluster's static drop is held to 2.4% at the sustained workload's power,
which is 3% at 1.25 times that power, counted from the pads. The drop in your
bumps, package and supply is outside that budget.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Port
     - Frequency
     - At the boundary
   * - ``clk``
     - 900 MHz
     - Core clock. The port budgets count from the mean arrival at the
       cluster's own registers, so your tree must take the cluster's
       insertion delay from its timing views.
   * - ``ring_clk``
     - 200 MHz
     - Asynchronous to ``clk``. No phase relation is needed.
   * - ``scan_clk``
     - 100 MHz
     - Used only while ``test_mode`` is 1, and may be stopped otherwise.
   * - ``rst_n``
     -
     - Core reset, active low, for at least two ``clk`` cycles. The far
       sides of the AXI, IOMMU and scratchpad ports must be reset by the
       same signal.
   * - ``ring_rst_n``
     -
     - Ring reset, active low, for at least two ``ring_clk`` cycles.

Either reset may be asserted at any time, alone or with the other. The
cluster synchronizes both, and its core-domain valids and readies are 0 from
the pin for as long as ``rst_n`` is low. *Interface* (Clocks and resets)
states when each port accepts transfers again after its reset ends. In test mode the synchronizers are
bypassed, so the tester must drive the resets on ``scan_clk``.

The port budgets that your side must meet are those of the cluster's
constraints: 555 ps for the AXI ports, 445 ps for the scratchpad ports, 610 ps
for the IOMMU port, all on ``clk``, and 2.0 ns for the ring on ``ring_clk``.
Each is the share of the cycle outside the cluster, at the slow corner.


Test
----

The cluster has 18 scan chains. ``scan_in[2c+k]`` and ``scan_out[2c+k]`` are
the ends of chain ``k`` of channel ``c``, and chains 16 and 17 are the top's
own. Every chain shifts on ``scan_clk`` while ``test_mode`` and ``scan_en``
are 1. Hold ``test_mode`` at 1 for the whole test, because it selects
``scan_clk`` at the root of both clock trees. The channel's chains hold 4,787
and 4,786 flops (run 011). Chain 16 holds 2,788 core flops, and chain 17
holds 421 ring flops, a lockup latch and 2,368 core flops (run 021). The
scan netlist gives the exact length and order of each.

Note that ``scan_out[15:0]`` is still unknown after a reset in functional
mode, until the first shift, because each channel's chains end on flops
without a reset (run 011). The channel's stitch is to end each chain on a
flop with a reset.

To run the memory test, raise ``bist_start`` while every channel is idle.
``bist_done`` rises about 1,600 ``clk`` cycles later (1,590 on the cluster's
first placed netlist, run 011), with ``bist_fail`` set
if any of the 24 macros failed. The ``BIST`` register tells which. A start
while a channel is busy waits until all are idle. The run leaves every
descriptor queue empty.

``node_id`` is static and must be tied.


What your side must hold
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Rule
   * - Register ring
     - At most four requests outstanding to the cluster's node. A request
       beyond four is dropped with no response and not executed, and a
       request lost in a ring reset gets no response, so software must
       repeat a request after a time-out.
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
       return in any order and interleave. The cluster never deasserts
       ``rready`` out of reset. For the stated rate, keep the round trips of
       the lines and their spread within the bounds of *Interface*
       (Throughput).
   * - Scratchpad
     - Take each tile as the exact sequence of beats that its descriptor
       defines, and place data by counting beats. For the stated rate, keep
       ``ready`` within the bound of *Interface* (Throughput).
   * - Resets
     - Hold each reset low for at least two cycles of its own clock, and
       reset the far sides of the AXI, IOMMU and scratchpad ports with
       ``rst_n``.
