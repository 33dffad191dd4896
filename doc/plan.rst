Plan
====

miryang-tdma loads 4-D tiles from shared virtual memory into the scratchpads
of eight compute tiles. The cluster is a strip of eight copies of one hardened
channel partition, ``tdma_channel``, and a top, ``tdma_cluster``, whose logic
lies in the 12 um channels around them. Each channel walks its own
descriptors, translates them, reads 64-byte lines over one of two AXI4 read
ports and writes each tile in order to its scratchpad. The ports, registers,
descriptor fields and protocol rules are given in *Interface*, and this page
does not repeat them. It gives the design, its floorplan, clocking and power
grid, and derives the sizes and margins that the flow and the tests rely on.
Figures that rest on the SRAM models, which have a typical corner only, are
marked as estimates.

============ ================= ============= ========================== ============================ ==================================
Level        Module            Sign-off name Instances                  Cells                        Routing
============ ================= ============= ========================== ============================ ==================================
Channel      ``tdma_channel``  ``channel``   ``u_chan0`` to ``u_chan7`` 26,000 (estimate)            M1 to M6
Top          ``tdma_cluster``  ``cluster``   1                          15,000 of its own (estimate) M1 to M7, with M8 and M9 for power
============ ================= ============= ========================== ============================ ==================================

The channel is hardened once and placed eight times with no parameter
override. Its number comes in on ``chan_id``, which the top ties. The
micro-TLB depth ``UTLB_ENTRIES`` (16 planned, 8 to 32 accepted) is the sizing
parameter, and it is set after the first synthesis to bring the channel
nearest 26,000 cells.


Channel
-------

A channel moves one descriptor at a time from its queue to its tile's
scratchpad, in seven stages.

===== ================ ==========================================================================
Stage Unit             Work
===== ================ ==========================================================================
1     Descriptor queue 64 entries of 256 bits in the 64x256 SRAM. Register writes fill a 256-bit
                       assembly register, and a push writes it whole, because the macro has no
                       write mask.
2     Cursor           One step per cycle: count compare, carry into the outer dimensions and
                       one 48-bit add of the selected stride.
3     Span splitter    Ends each span at the row end or the next 4 KB boundary, so that no span
                       crosses a page of either size.
4     Translate-ahead  A queue of spans with the micro-TLB (16 entries of 4 KB or 2 MB pages, in
                       flops), running a few spans ahead of issue. A miss sends one request to
                       the top.
5     Line issue       At most one 64-byte line every four cycles, each with a 7-bit line tag in
                       issue order, through the AR output register.
6     Landing          Takes each returning beat through the channel input register (E1), slot
                       lookup (E2) and the staging write (E3).
7     Retire           Reads lines in tag order from the bypass buffer or the staging SRAMs and
                       sends them through a two-entry output register to the scratchpad port.
===== ================ ==========================================================================

``sp_ready`` arrives late in the cycle (see Port budgets), so it drives only
the enables of the two-entry output register and never the staging read.

Staging
~~~~~~~

Staging is 8 KB in two 256x128 SRAMs that share one address, so one 256-bit
beat is written or read in one cycle. The single port gives 256 bits per cycle
to landing and retire together. A line is two beats in and two beats out, so
one line every four cycles is the whole bandwidth of the SRAMs. Landing writes
always win the port, and retire reads take the free cycles.

Staging holds 128 slots of one line. These rules keep it free of deadlock and
of lost beats:

* Issue admits a line only while the lines in flight plus the lines held in
  staging, bypass buffer included, are fewer than 128. A first beat therefore
  always finds room, and no beat is dropped or fetched twice.
* When the first beat of a line lands, the line takes a slot from the free
  list, and the tag-to-slot map (128 entries, indexed by line tag) records
  where it went. The slot's outstanding count starts at two and falls by one
  for each beat retired. At zero the slot returns to the free list and the
  tag is free.
* A bypass buffer of four lines in flops takes any landing line while one of
  its entries is free. Only when all four are taken does a line go to an SRAM
  slot. Bypass lines are counted within the 128 and never use the SRAM port.
* Retire follows the tags in issue order, from wherever each line lies.

In steady in-order streaming every line passes through the bypass buffer and
the SRAM port stays idle, so the port is free to drain the backlog that
reordering or a scratchpad stall leaves in the SRAMs. The buffer replaced a
two-beat bypass for the retire head alone, which could not drain such a
backlog (*Design review*, R2-4).

A line retires only once both of its beats have landed, because an error on
the second beat clears the strobes of the first (see Read errors).

Translation and invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A micro-TLB miss sends one request to the top, and a channel never has more
than one outstanding. Responses reach every channel, and each takes only its
own. An invalidation also reaches every channel. Each channel then removes
every matching micro-TLB entry and every translation held for spans that have
not been issued, issues no line until it is done, and reports done once its
lines in flight have all landed. The top gives ``iommu_inv_done`` when all
eight are done. Note that an invalidation stops issue in every channel for up
to one memory round trip.

Translation faults
~~~~~~~~~~~~~~~~~~

A fault stops translation and issue at the faulting span. The younger spans
stay queued in order, and the cursor stops once the span queue is full. Lines
already issued land and retire as usual, and staging is never flushed. The
channel posts a fault event and waits for a write of ``RESUME``, after which
it translates the faulting span again and goes on in order. Nothing fetched
before the fault is fetched again.

Read errors
~~~~~~~~~~~

A beat whose ``rresp`` is not OKAY marks its line failed. Issue stops for the
rest of the descriptor, and the lines already in flight land and free their
slots and tags as usual. Retire writes every line before the first failed line
(in tile order) with its strobes. From the first failed line to the end of the
tile it sends every beat with all strobes 0, the beats of lines that were
never issued included, without reading memory for them. The tile therefore
keeps its exact beat count (*Interface*, Tile layout), and the next tile
starts in its place. The read-error event is posted after the last beat of the
tile has left.

Events, registers and memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel posts a completion, fault or read-error event to the top's queue and
starts its next descriptor only once the event has entered the queue. While
the queue is full, events are held back. Each event carries a sequence number,
and a pop removes the oldest event only when the number written matches, so a
pop repeated after a lost response never removes a second event.

A channel answers each register access within four cycles. The register bus
carries one access at a time, so a channel needs no queue for them.

The memory test runs a march of four passes on the channel's three macros
through the mux in each SRAM wrapper. A pass takes one or two operations on
each of the 256 words of a staging SRAM, 6 x 256 = 1,536 cycles in all, with
the queue SRAM's 64 words alongside, and the run takes about 1,700 cycles with
its control. It runs only while every channel is idle, and
it leaves the descriptor queue empty.


Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Unit
     - Place
     - Work
   * - AXI read ports (2)
     - South channel, each under the gap between the middle two of its four
       channels
     - Request merge chain with one registered stage at each channel's south
       edge and rotating priority, port AR register, and port register E0
       with per-channel valids decoded from ``rid``
   * - Translation arbiter
     - North channel, final stage at the west end
     - Merge chain with one registered stage at each channel's north edge,
       and the broadcast of responses and invalidations
   * - Fault and completion queue
     - North channel, above channel 0
     - 16 events with sequence numbers, read and popped over the ring
   * - Ring head
     - West channel
     - Ring node on ``ring_clk`` and asynchronous FIFOs to the core register
       bus
   * - Register bus
     - North channel
     - One registered stage at each channel's north edge, out and back
   * - Test access
     - West channel, and the clock root
     - Clock muxes, ``test_mode`` and ``scan_en`` fan-out, scan chain ends,
       memory test start and result
   * - Clock and reset root
     - South channel, middle of the strip
     - Core clock mux, reset synchronizers and the per-channel reset
       registers

Port 0 serves channels 0 to 3 and port 1 serves channels 4 to 7. This binding
gives each channel at most one beat per cycle, which the single-port staging
needs, and keeps one read-data bus in each half of the south channel. Each
side of a port has two channels, and the port alternates between its sides,
so each channel gets a quarter of the port when all four are busy.

The translation chain is fair because each channel has at most one request
outstanding, so a request waits at most for those of the seven other
channels. Responses and invalidations from the IOMMU port share one broadcast
bus, which runs east through one register at each channel's north edge.
Channel ``c`` sees a broadcast ``c + 1`` cycles after the top's input
register. A response and an invalidation accepted in the same cycle go out in
that order on consecutive cycles, and keep that order at every channel. Each
channel's done level returns west through an AND chain with one register per
channel. The top ignores the returned AND for 18 cycles after it sends an
invalidation, the chain's round trip, because until then the fall from
channel 7 can still be on its way.

Events travel west in two beats of 32 bits, and the memory-test result
shifts in serially after the run. Both save wires along the north channel
(see Floorplan), and neither changes a channel pin, because the chain stage
beside each channel converts them.


Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Clock
     - Entry
     - Tree
   * - ``clk``
     - Middle of the south edge, between the two AXI ports
     - Core clock mux at the entry, then one tree to the top's core flops and
       the eight channels' ``clk`` pins, balanced to the flops inside the
       channels
   * - ``ring_clk``
     - West edge, beside the ring head
     - Ring clock mux at the entry, then a small tree in the west channel
   * - ``scan_clk``
     - West edge, with the test access pins
     - To both clock muxes, used only while ``test_mode`` is 1

The three clocks are asynchronous to each other. The only crossings are the
ring-head FIFOs (Gray pointers) and synchronized handshakes, each through the
synchronizer wrapper.

The top's tree builder is given each channel's own insertion delay, from the
channel's timing view, as the latency of its ``clk`` pin. The top then
balances its own flops against the flops inside the channels, and not
against the channel pins, which would leave every channel flop late by the
channel's insertion delay.

There are two modes:

======= ====================== ==================================================
Mode    Clocks                 Case analysis
======= ====================== ==================================================
func    ``clk``, ``ring_clk``  ``test_mode`` = 0 and ``scan_en`` = 0
shift   ``scan_clk``           ``test_mode`` = 1 and ``scan_en`` = 1
======= ====================== ==================================================

The channel has one clock port, ``clk``. Its shift-mode constraints name the
clock on that port ``scan_clk``. Capture runs on ``scan_clk`` at 100 MHz and
is not a timed mode.

Every register bank with an enable is clock gated through the clock gate
wrapper. The gate's enable includes the reset, so that gated registers are
reset too, and ``test_mode`` drives its test enable, so that every flop
shifts.

Resets
~~~~~~

Both resets are synchronized in the top, and every flop has a synchronous
reset, because ASAP7 has no scan flop with an asynchronous one. Each reset
must be held low for at least two cycles of its own clock (2.2 ns for
``rst_n``, 10 ns for ``ring_rst_n``). Each channel gets a registered copy of
the synchronized core reset on its ``rst_n`` pin, and the top's own core logic
takes its reset from a register of the same depth, so that every core flop of
both levels leaves reset on the same edge.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Reset alone
     - Channels and top core logic
     - Ring node
     - Ports
   * - ``rst_n``
     - Reset. Queues, staging, micro-TLBs, the event queue and any
       invalidation in progress are emptied.
     - Keeps running. Accesses to core registers get an error response until
       the core is out of reset.
     - Every valid and ready that leaves an AXI, IOMMU or scratchpad port is
       0 from the pin, through the port gates, until the internal reset has
       ended.
   * - ``ring_rst_n``
     - Keep running. DMA continues and events stay queued.
     - Reset. An access accepted and not yet answered is lost.
     - ``ring_out_valid`` is 0, and the ring input is ignored.

A reset of either domain resets both sides of every ring-head FIFO. Each side
stays in reset until the other side has acknowledged through its
synchronizer, so the two pointer sets restart together however short the
pulse, and neither side accepts a transfer while the other is still in reset.

Scan
~~~~

The cluster has 18 scan chains: two in each channel and two of the top. Chain
16 holds only core-domain flops of the top. Chain 17 holds the ring-domain
flops first and then core-domain flops, with a lockup latch between the two
parts, because ``scan_clk`` reaches the ring clock mux in the west channel and
the core clock mux at the middle of the strip over separate wires about 500
um apart. The top's chains are balanced against the channels' chains, and
the longest chain sets the shift time.


Latency and throughput
----------------------

Round trip covered at full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line tag is taken at issue and freed when the line's second beat has left
on the scratchpad port. At one line every four cycles, 128 tags last for
128 x 4 = 512 cycles. The channel's and the top's own cycles come out of that.

============================================================== ======
Part of a tag's life                                           Cycles
============================================================== ======
Issue to the AR output register                                1
Request chain, the channel's own stage and at most one more    2
Wait at a merge, with two channels streaming on the port       1
Port AR register                                               1
Landing of the second beat, E0 to E3 (the 5-cycle budget)      5
Retire: head select and read, output register, two beats       4
Scratchpad ``ready`` low, at most 8 cycles in any 32           8
Slot freed to the admission count                              1
Margin                                                         9
Own cycles                                                     32
============================================================== ======

The channel therefore holds one line every four cycles for memory round trips
of up to 512 - 32 = 480 cycles, counted from the request's acceptance at the
port to the acceptance of the line's last beat.

Throughput
~~~~~~~~~~

Each figure holds under all the conditions in its row. Beyond them the rate
falls, and no line is lost.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Figure
     - Value
     - Conditions
   * - Issue cycles per line, one channel
     - 4.0 at most
     - Spans hit the micro-TLB, memory returns every line within 480 cycles,
       the channel's port is offered at most one beat per cycle, and the
       scratchpad's ``ready`` is low for at most 8 cycles in any 32
   * - Issue cycles per line, two channels on each port
     - 4.0 at most
     - As above, for each channel, with any two channels streaming on each
       port
   * - Beats per cycle at each port, all eight streaming
     - 100%
     - All eight channels streaming on micro-TLB hits, memory accepting every
       request and returning every line within 480 cycles, and the
       scratchpads as above, over the steady window

With all eight streaming each port is offered two beats per cycle, so each
channel gets one line every eight cycles. The tile layout, alignment and beat
count are given in *Interface*, Descriptors and Tile layout. Note that a row
of any length costs whole lines, so short rows lower the useful bytes per
beat but not the beat rate.

Read-data timing
~~~~~~~~~~~~~~~~

A beat accepted at a port is marked landed in its channel's staging within 5
cycles.

==== ================================================== =====================================
Edge Register                                           Place
==== ================================================== =====================================
E0   Port register: beat, ID and per-channel valids     South channel, at the port's pins
E1   Channel input register                             Inside the channel, at its south pins
E2   Slot lookup and allocation                         Channel
E3   Staging write, landed mark and count update        Channel
==== ================================================== =====================================

E3 comes 3 cycles after acceptance, so two cycles are in hand. Each port
sits under the gap between the middle two of its four channels, so the bus
from E0 runs at most 1.5 channel pitches, 1.5 x 124.4 = 187 um, to the input
registers of the outer channels, against the 300 um that one cycle was
planned to allow. A repeated M6 wire of that length, timed at the slow corner
with the kit's cell models and the flow's layer resistance and capacitance,
reaches the far channel's pin about 210 ps after the E0 clock edge
(estimate). If the first placement shows otherwise, one of the spare cycles
becomes a bus register in the south channel.


Floorplan
---------

Channel
~~~~~~~

================= =========== =========================================================================
Item              Value       Derivation
================= =========== =========================================================================
Cell area         3,640 um2   26,000 cells at about 0.14 um2 (estimate)
Macro area        4,365 um2   1,556.1 for the 64x256 (33.25 x 46.8 um) and 1,404.5 for each 256x128
                              (16.72 x 84.0 um)
Core area at 54%  14,824 um2  (3,640 + 4,365) / 0.54
Core height       130.8 um    Queue SRAM on one staging SRAM, 46.8 + 84.0 um, holding 484 rows of 0.27 um
Core width        112.416 um  14,824 / 130.8 = 113.3 um, rounded so that the channel pitch is a
                              multiple of 1.728 um
Channel pitch     124.416 um  Width plus a 12 um channel, 72 x 1.728 um
Utilization       54.4%       8,005 / (112.416 x 130.8)
================= =========== =========================================================================

The channel's die is its core. Because 1.728 um is a common multiple of the
M5 and M7 track pitches (48 and 64 nm) and the 54 nm site, every copy sits at
the same offset from the top's tracks and sites. The width is corrected from
the first synthesis, and the height, which the macros fix, stays.

===================== ================ ================================ =========== =========
Macro                 Role             Lower left, in the channel (um)  Orientation Pins face
===================== ================ ================================ =========== =========
``fakeram_256x128``   staging half 0   (0, 0)                           MY          east
``fakeram7_64x256``   descriptor queue (0, 84.0)                        MY          east
``fakeram_256x128``   staging half 1   (95.696, 0)                      R0          west
===================== ================ ================================ =========== =========

The queue SRAM stands on staging half 0 along the west edge, abutted and flush
with the core's north and south edges. Half 1 stands against the east edge.
The landing and retire logic lies between the two halves, facing the pins of
both. The macros' pins are on M4 along one edge, and the macros block only M1
to M4. They are never rotated by 90 degrees, because their M4 pins would then
run against the layer's direction.

Every channel pin is on M5, on the north or south edge, within the channel's
own width so that the top's wires to it run straight. Along each edge the
pins keep the bit order of the cluster pins they connect to (see *Integration*),
so that no two of those wires cross.

.. list-table::
   :header-rows: 1
   :widths: 8 52 8 32

   * - Edge
     - Pins
     - Count
     - Span
   * - South
     - ``ar_*`` and ``rd_*``
     - 317
     - Between the staging halves (79 um)
   * - South
     - ``clk`` and ``rst_n``
     - 2
     - Middle of the edge
   * - North
     - ``sp_*``
     - 290
     - Between the queue SRAM and half 1 (62 um)
   * - North
     - ``tr_*``, ``inv_*``, ``reg_*`` and ``ev_*``
     - 255
     - Above the queue SRAM (33 um)
   * - North
     - ``bist_*``, ``idle``, ``chan_id``, ``test_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out``
     - 15
     - Above half 1 (17 um)

The north edge has 560 pins. Between the macros there are only 1,300 M5
tracks, which the 560 pins at two tracks each would nearly fill, so only the
scratchpad pins are placed there, and the others stand above the macros,
where M5 is free.

Strip
~~~~~

=================== ==================== ===================================
Item                Value                Derivation
=================== ==================== ===================================
Die width           1,007.328 um         8 x 112.416 + 9 x 12
Die height          154.8 um             130.8 + 2 x 12
Aspect              6.5 to 1
Channel ``c``       Lower left at        12 um channels between and around
                    (12 + 124.416c, 12)  the partitions
Port 0 centre       x = 254.8 um         Gap between channels 1 and 2
Clock and reset     x = 503.7 um         Gap between channels 3 and 4
Port 1 centre       x = 752.5 um         Gap between channels 5 and 6
=================== ==================== ===================================

.. list-table::
   :header-rows: 1
   :widths: 8 80 12

   * - Edge
     - Pins
     - Count
   * - North
     - ``sp0_*`` to ``sp7_*``, each group straight above its channel
     - 2,320
   * - South
     - ``axi0_*`` at port 0, ``clk`` and ``rst_n`` at the middle, and
       ``axi1_*`` at port 1
     - 686
   * - West
     - ``iommu_*`` (123), ``ring_in_*`` (65), ``ring_clk``, ``ring_rst_n``
       and the test access pins (44)
     - 234
   * - East
     - ``ring_out_*``
     - 65

Over the partitions the top has only M7, which runs vertically, so every
horizontal wire of the top runs in the north or south channel. A 12 um
channel has 250 horizontal tracks on M4 and 187 on M6, 437 in all, and about
three quarters of them (328) can be used.

The south channel carries, past any point, one read-data bus (268 wires) and
one request bus (53 wires), 321 in all. The request merge is a chain so that
no more than one request bus passes any point. The top's grid there uses
vertical straps on M3, M5 and M7 with the follow-pin rails, and leaves M4 and
M6 to signals.

At its west end the north channel carries the translation chain (41 wires),
the broadcast bus (44), the register bus out (48) and back (34), the event
chain (35), the done, idle and memory-test lines (5), the scan chains with
``test_mode`` and ``scan_en`` (34) and the ring output on its way to the east
edge (65), 306 in all. The top's grid there follows the same rule.

About 1,400 um2 of the top's cells belong at the west end (estimate), which
is three quarters of the 1,858 um2 of the west channel. The event queue is
therefore placed in the north channel above channel 0.

The channel routes on M1 to M6. The top routes on M1 to M7, and M8 and M9
carry power only.


Power grid
----------

Bumps lie on a 50 um grid over the whole strip, starting 25 um in from the
die's lower left corner, VDD and VSS alternating in both directions, with VDD
at the first. The strip holds 20 columns (x = 25 to 975 um) and 3 rows (y =
25, 75 and 125 um), 30 bumps of each rail. Each bump has a 20 um landing pad.
The feed points for IR analysis are the pad's own rail's M9 wires inside the
pad and nowhere else.

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - Layer
     - Shapes
     - Level
   * - M9, vertical
     - A VDD and a VSS strap, 2 um wide, 5 um either side of each bump
       column, so that both cross every pad of the column
     - Top
   * - M8, horizontal
     - VDD and VSS straps, 2 um wide, a pair every 25 um
     - Top
   * - M7, vertical
     - Over each channel, VDD and VSS pairs of 0.544 um every 10.8 um from
       the channel's west edge, and in the 12 um channels, pairs for the
       top's own cells
     - Top
   * - M5 and M3, vertical
     - Straps down to the top's follow-pin rails in the 12 um channels
     - Top
   * - M6, horizontal
     - VDD and VSS pairs of 0.288 um every 4.32 um, with supply pins only
       where the top's M7 straps land
     - Channel
   * - M5, vertical
     - VDD and VSS pairs of 0.12 um every 4.32 um, tied to the macros' M4
       supply stripes
     - Channel
   * - M1 and M2
     - Follow-pin rails on every row
     - Both

The widths and pitches are first values, which the first IR analysis of each
level confirms or changes.

The top draws its M7 straps over each channel from that channel's own
origin, so every copy meets them at the same place, whatever the pitch. Each
of the channel's M6 supply pins is a short shape at one of those landing
points (30 M6 pairs by 10 M7 pairs, 300 shapes per rail) and nowhere else
along the strap. The channel's own analysis, fed at those pins, then includes
the lateral drop along its M6 straps between the top's vias.

The requirement is a static drop of at most 3% per rail at 1.25 times peak
power. Peak is the workload run with all eight channels streaming. Drop
scales with current, so this is 3% / 1.25 = 2.4% at the workload's power. The
two levels' drops add, so the 2.4% is split: 0.5% inside a channel, from
its M6 supply pins, and 1.9% in the top, from the bumps to the channels' pins
and the top's own cells. The SRAM models carry no power, so the sign-off
configuration adds 4 mW for each 256x128 and 2 mW for each 64x256.


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Budget
     - Value
     - Held by
   * - Setup
     - 1.111 ns at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty
     - Sign-off
   * - Hold
     - SS and FF, 5% OCV, 10 ps uncertainty
     - Sign-off
   * - Cursor step
     - One cycle, register to register, within the SLVT cap
     - RTL structure, sign-off
   * - Beat to landed
     - 5 cycles at most
     - RTL assertion, bench
   * - Port delays
     - AXI 555 ps, scratchpad 445 ps, IOMMU 610 ps, ring 2.0 ns
     - Sign-off limits
   * - Clock skew
     - 100 ps over both levels: 40 ps inside a channel, 40 ps in the top and
       20 ps for the two levels' insertion delays across corners
     - Own flat-timing script
   * - SLVT share
     - 25% of cells at most, at each level
     - Own script
   * - Utilization
     - 54% in the channel at the start
     - Own script
   * - IR drop
     - 0.5% in a channel and 1.9% in the top, at the workload's power
     - Sign-off limits
   * - Throughput
     - As in Throughput above
     - Bench figures, sign-off goals

Port budgets of the channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel's input and output delays are derived from the top's paths. For
each group of pins, the top's part is its own cell delay plus its wire delay
between the channel pin and the top's register or cluster pin, over the
distances of the floorplan above. Where the path continues to a cluster port,
the cluster's budget is added. The cell and wire delays come from the kit's
slow-corner cell models and the flow's layer resistance and capacitance, and
they are estimates until the first placed top gives them.

.. list-table::
   :header-rows: 1
   :widths: 30 24 10 20 16

   * - Channel pins
     - Far end in the top
     - Distance
     - Top's part
     - Budget
   * - ``rst_n``, ``ar_ready``
     - Register at the south edge
     - 20 um
     - 135 ps
     - 200 ps in
   * - ``ar_valid``, ``ar_addr``, ``ar_tag``
     - Request chain stage at the south edge
     - 20 um
     - Merge and setup, 120 ps
     - 200 ps out
   * - ``rd_*``
     - Port register E0
     - 187 um
     - 210 ps
     - 260 ps in
   * - ``sp_valid``, ``sp_data``, ``sp_strb``
     - Cluster pins above the channel
     - 15 um
     - Port gate and buffer, 85 ps after the cluster's 445 ps
     - 530 ps out
   * - ``sp_ready``
     - Cluster pin above the channel
     - 15 um
     - Buffer, 65 ps after the cluster's 445 ps
     - 510 ps in
   * - North-edge chain pins (``tr_*``, ``inv_*``, ``reg_*``, ``ev_*``,
       ``bist_*``, ``idle``, ``chan_id``)
     - Chain stage at the north edge
     - 20 um
     - 135 ps in, 120 ps out
     - 200 ps
   * - ``scan_in``, ``scan_out``, in shift mode
     - Cluster scan pins on the west edge
     - 1,000 um
     - About 1 ns
     - 2.0 ns

In shift mode every other pin of the channel takes the same 2.0 ns, so that no
path is left untimed.


Verification
------------

A Python reference model states the walk, span split, translation, line
issue, beats and strobes, read-error and fault handling, and events. It also
holds a cycle model of one channel's staging, which gives the cycles per line
for a given round trip and scratchpad ``ready`` pattern. The staging, fault,
resume and read-error rules are model-checked in Murphi before their RTL is
written, in two models at the smallest size at which requests collide: one of
the staging pipeline, cycle by cycle, with its tables, bypass and admission
rule, and one of the messages between a channel, the top and the IOMMU.

The self-checking top-level testbench is written from this page and
*Interface*. Its memory model returns data that is a function of the physical
address, with random latency and reordering across IDs. Its IOMMU model has
4 KB and 2 MB pages, faults and invalidations.

================ ===========================================================================
Run              Checks
================ ===========================================================================
``workload``     All eight channels streaming, both ports busy. Prints ``port0_beat_pct``
                 and ``port1_beat_pct`` over its steady window and gives the activity for
                 power
``single``       One channel on micro-TLB hits. Prints ``issue_cycles_per_line``
``pairs``        Two channels streaming on each port, each at one line every four cycles
``short_rows``   64-byte rows at a 480-cycle round trip, at one line every four cycles
``faults``       Translation misses, faults with a full translate-ahead queue and resume,
                 and invalidations with lines in flight
``read_error``   An error beat in mid-descriptor, the tile's beat count, and a good
                 descriptor after it
``backpressure`` Staging filled under scratchpad backpressure and reordering, and the rate
                 recovering
``core_reset``   ``rst_n`` alone in mid-traffic, port protocol during reset, and an access
                 in the first cycle after it
``ring_reset``   ``ring_rst_n`` alone in mid-traffic, a repeated event pop, and an access in
                 the first cycle after it
``registers``    Every register, refused pushes, and the ring's outstanding limit
``bist``         The memory test on all 24 macros, with a channel busy at the start
================ ===========================================================================

An RTL assertion checks that every accepted beat is marked landed within five
cycles. Sign-off repeats every run on the synthesized and final netlists of
both levels, and the ``bist`` run there shows the memory test working on the
final netlist. The project's own scripts add a scan shift simulation through
all 18 chains on the scan netlist, a short four-state simulation in which no
control output is unknown after reset, flat timing and skew across both
levels, the SLVT share, and the floorplan check (utilization, keep-outs, pin
sides, macro orientation, chains and routing layers). The equivalence checker
proves each level's netlists equal to its RTL.
