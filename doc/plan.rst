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

============ ================= ============= ========================== ================= ================= ==================================
Level        Module            Sign-off name Instances                  Planned cells     Built cells       Routing
============ ================= ============= ========================== ================= ================= ==================================
Channel      ``tdma_channel``  ``channel``   ``u_chan0`` to ``u_chan7`` 26,000            26,208 (run 008)  M1 to M6
Top          ``tdma_cluster``  ``cluster``   1                          15,000 of its own 14,917 (run 023)  M1 to M7, with M8 and M9 for power
============ ================= ============= ========================== ================= ================= ==================================

The channel is hardened once and placed eight times with no parameter
override. Its number comes in on ``chan_id``, which the top ties. The
micro-TLB depth ``UTLB_ENTRIES`` (16 planned, 8 to 32 accepted) is the sizing
parameter. Even at 32 entries the channel synthesizes to 24,361 cells, below
the planned 26,000, so the RTL's default is 32 (*Implementation*, Synthesis
and size). The channel's built count is after scan flops and repair, and the
top's is its synthesized count with the channels as black boxes.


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
4     Translate-ahead  A queue of four spans with the micro-TLB (32 entries of 4 KB or 2 MB
                       pages, in flops), looking up in order ahead of issue. A miss sends one
                       request to the top.
5     Line issue       At most one 64-byte line every four cycles, each with a 7-bit line tag in
                       issue order, through the AR output register.
6     Landing          Takes each returning beat through the channel input register (E1), the
                       bypass buffer lookup (E2) and the buffer or SRAM write (E3).
7     Retire           Reads lines in tag order from the bypass buffer or the staging SRAMs into
                       a read register, and from there into an output queue of five beats that
                       drives the scratchpad port.
===== ================ ==========================================================================

``sp_ready`` arrives late in the cycle (*Implementation*, Port budgets), so it
drives only the shifts of the output queue. The queue's room count, which
decides whether retire may start a read, is taken from flops, so
``sp_ready`` never reaches the staging read.

Staging
~~~~~~~

Staging is 8 KB in two 256x128 SRAMs that share one address, so one 256-bit
beat is written or read in one cycle. The single port gives 256 bits per cycle
to landing and retire together. A line is two beats in and two beats out, so
one line every four cycles is the whole bandwidth of the SRAMs. Landing writes
always win the port, and retire reads take the free cycles.

Staging holds 128 slots of one line, and a line's slot is its tag: beat ``b``
of the line with tag ``t`` is at SRAM address ``{t, b}``. These rules keep it
free of deadlock and of lost beats:

* Issue admits a line only while fewer than 127 lines are outstanding. A line
  is outstanding from its issue until its second beat has left on the
  scratchpad port, whether it lies in the SRAMs or the bypass buffer, and
  whether it was fetched or not.
* Tags are given in issue order, modulo 128. With at most 127 lines
  outstanding, the line that last had tag ``t`` has left the port before
  ``t`` is given again, so the slot numbered ``t`` is always free when the
  new line's first beat lands. No beat is dropped, overwritten or fetched
  twice.
* The slot is taken when the line's first beat is written, and freed when the
  line's second beat has been retired. At that point none of the line's beats
  is outstanding, and the channel's count of outstanding lines falls by one.
* Retire follows the tags in issue order, from wherever each line lies.

The first plan took slots from a free list and kept a 128-entry tag-to-slot
map. With exactly one slot for each tag the list could only rename slots, so
both were dropped, together with the map's 1,024 flops (*Design review*, S7).

A bypass buffer of four lines in flops keeps lines near the retire head out
of the SRAMs. A first beat takes the lowest free entry only if its tag is
fewer than 16 ahead of the retire head. The line's second beat follows it into
the same entry, and a line whose first beat went to the SRAMs stays there. An
entry is freed when retire reads the line's second beat. Bypass lines keep
their tags and are counted within the 127, so the buffer saves SRAM cycles,
not room. The window of 16 tags matters because, without it, lines that
return far ahead of the head take all four entries and hold them while the
head's backlog drains from the SRAMs, which is the failure that the buffer is
there to prevent (*Models*, Staging throughput).

Retire takes the head line once both of its beats have landed, reads it from
the buffer or the SRAMs and passes each beat through a read register into an
output queue of five beats. It starts a read only while the read register and
the queue together have room for the beat, six beats counted from the read
until the beat leaves the port. Three entries keep one beat per cycle with the
room count taken from flops, and the other two let SRAM reads go on through a
scratchpad stall, which a backlog needs to drain. A line with an error on
either beat, and a line that was never fetched, is sent as two beats with all
strobes 0 without reading the SRAMs or the buffer.

In steady in-order streaming every line lands near the head and passes
through the bypass buffer, so the SRAM port stays idle and is free to drain
the backlog that reordering or a scratchpad stall leaves in the SRAMs. The
buffer replaced a two-beat bypass for the retire head alone, which could not
drain such a backlog (*Design review*, R2-4).

A line retires only once both of its beats have landed, because an error on
the second beat clears the strobes of the first (see Read errors).

Translation and invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The micro-TLB is looked up in span order. A miss sends one request to the
top, and a channel never has more than one outstanding. Responses reach every
channel, and each takes only its own. An invalidation also reaches every
channel, and each channel then does the following:

* It removes every matching micro-TLB entry and the translations of all
  queued spans, which are looked up again.
* It discards a lookup that the invalidation overlaps, and distrusts the
  answer to a request that it overtook, so that a fault in that answer only
  sends the span to be looked up again.
* It issues no line until it is done, and reports done once every line that
  it had issued has left its scratchpad port.

The top gives ``iommu_inv_done`` when all eight are done. Note that an
invalidation stops issue in every channel for up to one memory round trip,
and that a stalled scratchpad lengthens it, because the channel waits for its
lines to retire and not only to land.

Translation faults
~~~~~~~~~~~~~~~~~~

A fault stops translation and issue at the faulting span. The younger spans
stay queued in order, and the cursor stops once the span queue is full. Lines
already issued land and retire as usual, and staging is never flushed. The
channel loads a fault event into its event register as soon as the register
is free, and waits for a write of ``RESUME``, after which it translates the
faulting span again and goes on in order. Nothing fetched before the fault is
fetched again.

Read errors
~~~~~~~~~~~

A beat whose ``rresp`` is not OKAY marks its line failed when it lands (E3),
and the channel holds the tile's error until the tile's last beat has left.
From then on, every remaining line of the tile is still issued, one every four
cycles, and takes a tag, but no request goes to the port. Such a line is done
at issue and is sent as two beats with all strobes 0. The lines already in
flight land and retire as usual.

Retire writes every line before the first failed line in tag order with its
strobes, and sends that line and every later line of the tile with all
strobes 0 on both beats, in whatever order the lines returned. The tile
therefore keeps its exact beat count (*Interface*, Tile layout), and the next
tile starts in its place. The read-error event is posted after the last beat
of the tile has left.

A read error and a translation fault in the same tile meet in two ways:

* If the error lands while a request of the tile is waiting for its answer,
  the answer is ignored when it comes, so a fault in it posts no event, and
  no further lookup starts for the tile.
* If the fault has already been posted, the channel still waits for
  ``RESUME``, and then sends the rest of the tile without fetching it.

Events, registers and memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel holds one completion, fault or read-error event in its own
register until the top's queue acknowledges it. The queue acknowledges an
event only once it has reserved a place for it (see Top level), and the
channel starts its next descriptor when its completion or read-error event
is acknowledged. While the queue is full, events are held back. Each event
carries a sequence number, and a pop removes the oldest event only when the
number written matches, so a pop repeated after a lost response never removes
a second event.

A channel answers each register access two cycles after the request. The
register bus carries one access at a time, so a channel needs no queue for
them. The bus crosses the north channel in two beats each way (see Top
level), which adds two core cycles to every channel access.

The memory test runs a march of four passes on the channel's three macros
through the mux in each SRAM wrapper. A pass takes one or two operations on
each of the 256 words of a staging SRAM, 6 x 256 = 1,536 cycles in all, with
the queue SRAM's 64 words alongside. The channel's netlist finishes after
1,540 cycles and the cluster's after 1,590, with the start and the chains
(run 011). The serial readout of the fail flags (see Top level) came later
and adds 33 cycles to the cluster's run, which takes 1,641 cycles from the
last tile to ``bist_done`` in the ``bist`` testbench run on the RTL (run
023). The test runs only while every channel is idle, and it leaves the
descriptor queue empty.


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
     - Request merge with a registered stage at each channel's south edge,
       the outer channel's stage feeding the inner one's on each side, and a
       port stage between the two sides, all with rotating priority. The
       port stage drives ``arvalid`` from its flops. Port register E0 holds
       the beat with per-channel valids decoded from ``rid``.
   * - Translation arbiter
     - North channel, final stage at the west end
     - Merge chain of one-entry stages, one at each channel's north edge.
       Broadcast of responses and invalidations eastward, behind a one-word
       holding register, and the ``inv_done`` AND chain westward, each with
       one register per channel
   * - Fault and completion queue
     - North channel, above channel 0
     - 16 events with sequence numbers, read and popped over the ring. Grant
       pipeline eastward and event word chain westward, one register per
       channel
   * - Ring head
     - West channel
     - Ring node on ``ring_clk`` and asynchronous FIFOs to the core register
       bus
   * - Register bus
     - North channel
     - One registered stage at each channel's north edge, out and back,
       each access crossing in two beats each way
   * - Test access
     - West channel, and the clock root
     - Clock muxes, ``test_mode`` and ``scan_en`` fan-out, scan chain ends,
       memory test start and result. BIST run eastward, the idle and done
       chains westward, one register per channel, and a one-bit shift that
       brings the fail flags west after the run
   * - Clock and reset root
     - South channel, middle of the strip
     - Core clock mux, reset synchronizers and the registered copies of the
       core reset for each region

Port 0 serves channels 0 to 3 and port 1 serves channels 4 to 7. This binding
gives each channel at most one beat per cycle, which the single-port staging
needs, and keeps one read-data bus in each half of the south channel. Each
side of a port has two channels, and the port alternates between its sides,
so each channel gets a quarter of the port when all four are busy.

Each stage of the translation chain holds one request and takes a new one
only while it is empty, with rotating priority between the chain and its own
channel. One entry is enough because each channel has at most one request
outstanding, so the chain never holds more than eight, and a request waits at
most for those of the seven other channels.

Responses and invalidations from the IOMMU port share one broadcast word of
43 wires, which runs east through one register at each channel's north edge,
so channel ``c`` sees a word ``c + 1`` cycles after the top sends it. The word
has one 36-bit page field, which holds the PPN of a response or the page of
an invalidation, so it carries one of the two:

================== ==== ==============================================
Field              Bits Content
================== ==== ==============================================
Response valid     1
Invalidation valid 1
Channel            3    Requesting channel of a response
Page               36   PPN of a response, or the invalidated page
Huge               1    Response for a 2 MB page
Flag               1    Fault of a response, or invalidate all
================== ==== ==============================================

When the port takes a response and an invalidation in the same cycle, the
response is sent at once and the invalidation waits one cycle in a holding
register of one word, so every channel sees the response first and the
invalidation one cycle later. A response taken while the holding register is
full is sent from it a cycle later, behind the word in front of it, so
responses keep their order and ``iommu_rsp_ready`` does not fall.
``iommu_inv_ready`` is low while the register is full, so it never has to hold
two words.

Each channel's done level returns west through an AND chain with one
register per channel. The top ignores the returned AND for 18 cycles after it
sends an invalidation, the chain's round trip, because until then the fall
from channel 7 can still be on its way. An invalidation that waited in the
holding register adds its cycle, so the count from its acceptance is then 19.

The event queue grants channels in round-robin order through a grant
pipeline that runs east, one register per channel. A grant is offered only
while the queue has room for every event already granted (the events held
plus the grants still on their way), so a channel's ``ev_ready`` means that a
place is reserved for its event. The granted channel's stage puts the event
on a 53-bit word chain that runs west, one register per channel, and the word
reaches the queue ``2 + 2c`` cycles after the grant was decided. Grants are
spaced so that two words never meet on the chain. Each stage also passes west
the pending flags of the channels east of it, which the round robin reads.
The word holds the kind, channel, descriptor index and VA[47:6], because
every event VA has bits [5:0] at 0. The head's sequence number is a count of
pops since the core reset, modulo 256, which gives each event the number of
its place in the order of entry.

A register access to a channel crosses the north channel in two beats each
way, through one register per channel. The request's first beat holds the
target, the write flag, the offset and ``wdata[8:0]``, and its second
``wdata[31:9]``. The answer's first beat holds the error flag and
``rdata[15:0]``, and its second ``rdata[31:16]``. Each stage keeps the first
beat that passes it, so the addressed channel's pins come straight from
flops. The two beats add two core cycles to every channel access.

The memory test's run signal goes east, and each channel's idle and done
flags come back west, through one register per channel in the same way. The
three fail flags of each channel travel on a single wire. Each stage holds
its channel's flags while its run bit is high and shifts them west one bit a
cycle from the first cycle that it is low. The fall of the run moves east one
stage a cycle while the flags move west, so flag ``m`` of channel ``c``
reaches the test control in slot ``4c + m`` after the fall, and every fourth
slot is empty. The readout adds 33 cycles to a run (run 023).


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

In shift mode, ``scan_clk`` reaches the ring clock mux beside its pin at
the west edge and the core clock mux 545 um away. Its two branches are
drawn so that the ring tree and the core tree meet (Scan clock branches,
below). They lie on the muxes' test inputs only, so the functional trees
keep their balance.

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

Core clock tree
~~~~~~~~~~~~~~~

The tree builder builds one tree of ``clk`` from the core clock mux at the
middle of the south edge. Its wires are estimated on M6 and routed on M6
and M7 alone, because the tree's long branches, estimated on M5 and routed
on M4 to M7, came out on the faster upper layers and left the ends of the
strip 30 to 60 ps early (run 046). Each channel's ``clk`` pin counts with
the channel's own insertion delay from its timing view, so the top's flops
are balanced against the channels' flops. The tree is evened out again on
its global routes.

A trunk drawn from the floorplan, a binary tree along the south channel
with a tap at each channel's ``clk`` pin, was tried in its place (run 049).
On estimated wires its taps arrived within 5 ps of each other, but on the
global routes the trees below the taps of the two AXI ports came out 60 to
80 ps late, because their upper nets keep to M6 and M7 and found no M6
track beside the read-data buses, and repeating the trunk every 67 um
brought its taps no earlier. The stock tree therefore stays.

========================================= =============== ===============
Insertion delay, func mode (run 052)      SS              FF
========================================= =============== ===============
To the channels' ``clk`` pins             282 to 317 ps   174 to 204 ps
Inside a channel                          148 to 173 ps   88 to 104 ps
Top's flops                               462 to 499 ps   281 to 309 ps
========================================= =============== ===============

The two levels' mean arrivals should lie within 10 ps of each other,
because the channel's port budgets were derived with the top's registers
on the channel's own mean arrival.

Scan clock branches
~~~~~~~~~~~~~~~~~~~

In shift mode ``scan_clk`` enters at the west edge, beside the ring clock
mux, and reaches the core clock mux 545 um away. Both branches are drawn
by the flow rather than left to repair. The core branch is a chain of
BUFx12f in LVT at most 70 um apart along the south channel, on M6 and
M7. The ring branch is a copy of it, the same buffers the same distance
apart, laid up and down the west channel, followed by a chain of BUFx4f
that makes up the difference between the core tree and the ring tree.
Both branches then hold the same wire and cells, so they scale alike from
SS to FF, and the chain is sized again on the routed wires.

Before run 051 the core branch was a string of INVx1 and INVx2 that
repair had laid, 470 ps long at FF. Every port's budget in shift mode
counts from the mean arrival of ``scan_clk``, and the reference and the
capturing register share no clock path in the timer, so a tenth of that
length came off the hold of every input in shift mode.

Hold at the ports
~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival of the top's
registers (the reference pin), with the external minimum delay at 0. The
reference and the register at the port share no clock path in the timer,
so the 5% early derate on one and the 5% late derate on the other take
0.1 x L of the hold margin, where L is the insertion delay of the flops of
both levels:

================================== ========= ========= ================
Insertion L                        SS        FF        Loss at SS / FF
================================== ========= ========= ================
Release 1.0, func                  650 ps    400 ps    65 / 40 ps
Release 1.1, func                  482 ps    302 ps    48 / 30 ps
Release 1.0, shift                 1,220 ps  not read  122 ps at SS
Release 1.1, shift                 755 ps    481 ps    76 / 48 ps
================================== ========= ========= ================

Shift mode sets most of the padding, because every input and output of
the top keeps its budget there too and the scan clock's insertion is the
longer. A scratchpad output is launched by a channel flop, so an offset of
the channels' flops before the reference comes off the hold of each of
their output paths as well.

The constraints pick the reference as they are read, from the clock
arrivals of the moment. The flow therefore reads them again in each
stage once the stage's wires are estimated or extracted, so that the
flow's port budgets count from the register that sign-off picks on the
layout. Read before the wires, they picked registers up to 60 ps away
from the mean (run 051).

Hold is repaired against a margin, which must cover what the flow's
timing reads better than sign-off and the flat timing script. Release 1.0
measured the largest gap at 9.2 ps at the top (the flow's 10 ps margin
against +0.8 ps in the flat script, shift mode at FF) and 4 to 6 ps in the
channel, which flat timing reads worse than the channel alone. The
routed repair of the top keeps 10 ps, and the channel 5 ps.

The chains of both levels are stitched in a new order once the tree is
built: a walk of the tree from each chain's scan input, nearest branch
first, so that neighbours on a chain share a leaf (run 046).

Hold repair at the top may use the kit's delay cells (HB1xp67 to
HB4xp67), which the platform's list bars with its other narrow cells,
because they crowd the pins. A trial with them under both AXI ports routed
in detail with no marker (run 051). At FF a HB1xp67 adds about 17 ps and
a HB4xp67 about 41 ps, against about 12 ps for a BUFx2, so one delay
cell stands for two buffers on average, and the top's aim of 15,000 hold
buffers becomes 7,500 hold cells. Release 1.1 places 7,093 (run 052). Their delay grows about 2.7
times from FF to SS, against about 1.7 times for a buffer, so on a path
whose setup at SS and hold at FF are both tight a delay cell costs more
setup for the same hold.

Resets
~~~~~~

Both resets are synchronized in the top, and every flop with a reset has a
synchronous one, because ASAP7 has no scan flop with an asynchronous one. The
registers of the IOMMU invalidation port need no reset (*Interface*, Clocks
and resets). Each reset must be held low for at least two cycles of its own
clock (2.2 ns for ``rst_n``, 10 ns for ``ring_rst_n``).

The synchronized core reset drives no logic itself. It feeds a tree of two
registers: one copy for each half of the strip, and from it one copy for each
region, so that no flop has to reach more than half the strip in one cycle:

=============== ================================================================
Copy            Units
=============== ================================================================
Half ``h``      The region copies of its half of the strip
West            Ring head core side, register bus head, event queue, the
                translation arbiter's head and the BIST control
AXI port ``p``  Port ``p``'s port stage and port register
Channel ``c``   Channel ``c`` on its ``rst_n`` pin, and the stages of every
                north-channel chain and of the AXI request merge beside it
=============== ================================================================

Every region copy is two registers behind the synchronizer, so the top and the
channels leave reset on the same edge, and no unit exchanges a transfer with
a unit that is still in reset. A region copy lags the pin by four cycles, so a
reset of two cycles has already ended at the pin when it reaches the units.
Each AXI, IOMMU and scratchpad port therefore keeps a wait flag, which the raw
``rst_n`` sets and which clears once the port's own copy has been low, and
the port opens only after that. The ports open five cycles after ``rst_n``
rises, within the six that *Interface* (Clocks and resets) allows.

The half copies were added after the placement of run 031, in which one
register had to span the 500 um from the synchronizer to the channel at
either end, and the copy of channel 2 reached the channel's ``rst_n`` pin
188 ps late (ideal clocks, estimate). The same run found the synchronizer
wrapper's test bypass synthesized into one gate whose consensus term joined
the raw ``rst_n`` to the synchronized reset. The bypass is gone: in test mode
the synchronizer's flops are on a scan chain, which controls the reset in
capture, so the pin now reaches the synchronizer's first stage alone. On the
routed top, the copy of channel 2 reaches its pin with 173 ps to spare
(run 034).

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
     - ``ring_out_valid`` is 0, and the ring input is ignored, from the third
       or fourth ``ring_clk`` edge after ``ring_rst_n`` falls.

A reset of either domain resets both sides of every ring-head FIFO, in a round
that the ring side runs. Each reset is latched until a round has covered it,
so a pulse of any length is seen. The ring side raises a round request, which
is bit 0 of its state register. Its states step in Gray order, so the request
reaches its synchronizer straight from a flop and can't glitch (the crossings
check passes on it in run 031). The core side then stops taking requests,
zeroes its FIFO pointers and acknowledges. The ring side zeroes its own
pointers, holds them at zero until neither side is in reset, and withdraws the
request, and the core side goes back to work only after it has seen the
request fall. A side zeroes its pointers only while the other side is stopped,
so neither side sees a pointer jump and neither restarts alone. During a round
the ring node answers accesses to core registers with an error and keeps the
ring moving. Every crossing of the round, and each FIFO's Gray pointers,
passes through a two-stage synchronizer.

Scan
~~~~

The cluster has 18 scan chains: two in each channel and two of the top. Chain
16 holds only core-domain flops of the top. Chain 17 holds the ring-domain
flops first and then core-domain flops, with a lockup latch between the two
parts, because ``scan_clk`` reaches the ring clock mux in the west channel and
the core clock mux at the middle of the strip over separate wires about 500
um apart. Every chain of a channel and of the top must end on a flop with a
reset, so that ``scan_out`` is known after a reset in functional mode. The
channel's chains (4,787 and 4,786 flops, run 011) are longer than the top's
(2,788 and 2,789, run 021), so they set the shift time.

Two points are still open against these rules:

* Both chains of the placed channel end on flops without a reset
  (``u_translate.u_utlb.g_entry[13].vpn[22]`` and
  ``u_staging.u_output.g_entry[4].store_strb[29]``), so ``scan_out`` is
  unknown after a reset until the first shift, and the project's reset check
  fails on the channel's and the cluster's netlists (run 011). The layout's
  stitch will end each chain on a flop with a reset.
* The cluster's first placement split the top's flops by height and mixed
  the two domains in both chains with no lockup latch (run 011). The stitch
  now splits them by clock domain, and the floorplan check traces chain 17
  through its latch (run 021). The new order has not yet been shifted in
  simulation, and shift-mode hold across the latch waits for the clock trees.


Latency and throughput
----------------------

Round trip covered at full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line is outstanding from its issue until its second beat has left on the
scratchpad port, and at most 127 are outstanding at once. At one line every
four cycles, a line's tag must therefore come back within 127 x 4 = 508
cycles. The channel's and the top's own cycles come out of that, as counted
from the RTL:

=================================================================== ======
Part of a line's life                                               Cycles
=================================================================== ======
Issue to acceptance at the port: AR register, the channel's request 4
stage, the stage of the inner channel and the port stage
Wait at a merge, with two channels streaming on the port            1
Landing of the second beat, E0 to E3                                3
Retire: head lookup, both reads, read register, output queue and    6
both beats out
Line count and admission flag updated                               2
Scratchpad ``ready`` low, at most 8 cycles in any 32                8
Own cycles                                                          24
=================================================================== ======

With lines that return in order, 128 tags would cover round trips of about
508 - 24 = 484 cycles, counted from the request's acceptance at the port to
the acceptance of the line's last beat. The tags are not what binds once
lines return out of order, however. The single-port SRAMs then carry lines
that land far from the retire head, and each of them needs two writes and two
reads, the whole bandwidth of the port at one line every four cycles. A
stalled cycle with no landing write is then lost for good, and lines are
held longer than the tags cover. The reference model's cycle model
(*Models*, Staging throughput) gives these figures:

* With round trips spread evenly over 120 to 480 cycles, only about 8% of the
  lines find a bypass entry, and the rate is 4.03 cycles per line even with
  ``ready`` always 1.
* With the longest round trip at 440 cycles, the rate comes back to 4.005
  (100 to 440 cycles, ``ready`` always 1).
* With round trips of 360 to 440 cycles and ``ready`` low for 8 cycles in
  every 32, the rate is 4.011 with a two-beat output queue and 4.000 with
  the six beats of the built queue (its five entries and the read register).

*Interface* (Throughput) therefore states the rule as the memory's own
latency, at most 440 cycles and within 80 cycles between the lines in flight,
counted from the memory's acceptance of a request to its first offer of the
line's beats, so that the time a beat waits for the port's read channel is
not counted. The round trips at the port are longer once channels share it.
The cycle model lets any landing line take a bypass entry, where the RTL
admits only lines within 16 tags of the retire head, so the
RTL's own rate under these bounds rests on the testbench's rate runs.

A descriptor starts only once the previous one's event has been
acknowledged, and the event follows the tile's last beat. Each descriptor
boundary therefore leaves the port idle for about one round trip, and the
rate of one line every four cycles holds within a descriptor.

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
     - Within a descriptor, under the conditions of *Interface*
       (Throughput): spans that hit the micro-TLB, the memory's own latency
       and its spread within its bounds, at most one beat per cycle offered to the
       channel's port, and the scratchpad's ``ready`` within its bound
   * - Issue cycles per line, two channels on each port
     - 4.0 at most
     - As above, for each channel, with any two channels streaming on each
       port
   * - Beats per cycle at each port, all eight streaming
     - 100%
     - All eight channels streaming on micro-TLB hits, the memory's own
       latency within the same bounds, and the scratchpads as above, over
       the steady window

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
E2   Bypass buffer lookup and allocation                Channel
E3   Buffer or SRAM write and landed mark               Channel
==== ================================================== =====================================

E3 comes 3 cycles after acceptance, so two cycles are in hand. Each port
sits under the gap between the middle two of its four channels, so the bus
from E0 runs 1.5 channel pitches, 1.5 x 134.784 = 202 um, to the middle of an
outer channel. The ``rd_data`` pins spread over nearly the channel's width,
so the farthest pin is about 244 um from the port's centre, against the 300
um that one cycle was planned to allow. None of the worst paths of the
cluster's placement on the channel's abstract (run 020, ideal clocks,
estimate) is on the read-data bus. If the routed top shows otherwise, one of
the spare cycles becomes a bus register in the south channel.


Floorplan
---------

Channel
~~~~~~~

The first floorplan assumed 26,000 cells of about 0.14 um2. The channel as
built is sized from its synthesized cell area at 32 micro-TLB entries
(*Implementation*, Floorplan):

================= ================ ====================================================================
Item              Value            Derivation
================= ================ ====================================================================
Cell area         4,261 um2        Synthesis at 32 entries (run 001)
Macro area        4,365 um2        1,556.1 for the 64x256 (33.25 x 46.8 um) and 1,404.5 for each
                                   256x128 (16.72 x 84.0 um)
Core area at 54%  15,974 um2       (4,261 + 4,365) / 0.54
Core height       130.95 um        485 rows of 0.27 um, the fewest that hold the queue SRAM on one
                                   staging SRAM (46.8 + 84.0 = 130.8 um)
Core width        121.986 um       15,974 / 130.95 = 121.98 um, on the 0.054 um site
Die               123.066 x        Core plus 0.54 um on each side in x and 2.16 um in y
                  135.27 um
Utilization       54% at the start 59.6% after scan flops, taps and repair (run 008), 62.5% after
                                   port buffers, the clock tree, routing and repair (run 015)
================= ================ ====================================================================

The die margin of 2.16 um in y is the least common multiple of the row height
and the M4 pitch, so that the macros' M4 pins and the rows both stay on their
grids.

===================== ================ ================================ =========== =========
Macro                 Role             Lower left, in the die (um)      Orientation Pins face
===================== ================ ================================ =========== =========
``fakeram_256x128``   staging half 0   (0.54, 2.16)                     MY          east
``fakeram7_64x256``   descriptor queue (0.54, 86.304)                   MY          east
``fakeram_256x128``   staging half 1   (105.806, 2.16)                  R0          west
===================== ================ ================================ =========== =========

Staging half 0, which holds the low half of each beat, stands flush with the
core's south edge, and the queue SRAM stands on it and ends within one M4
pitch of the north edge. Half 1 stands against the east edge, level with its
twin. The landing and retire logic lies between the two halves, facing the
pins of both, and the register and queue logic lies east of the queue SRAM.
The macros' pins are on M4 along one edge, and the macros block only M1 to
M4. They are never rotated by 90 degrees, because their M4 pins would then
run against the layer's direction.

Every channel pin is on M5, on the north or south edge, within the channel's
own width so that the top's wires to it run straight. The order along each
edge is given in *Implementation* (Pins).

.. list-table::
   :header-rows: 1
   :widths: 8 52 8 32

   * - Edge
     - Pins
     - Count
     - Span
   * - South
     - ``rd_data[127:0]``, then ``rd_*`` control, ``clk``, ``rst_n`` and
       ``ar_*``, then ``rd_data[255:128]``
     - 319
     - Between the staging halves (82.5 um)
   * - North
     - ``test_mode``, ``scan_*``, ``chan_id``, ``bist_*``, ``idle``,
       ``reg_*``, ``ev_*``, ``inv_*`` and ``tr_*``
     - 270
     - Above the queue SRAM (36.3 um)
   * - North
     - ``sp_*``
     - 290
     - From the queue SRAM to the east edge (85.8 um)

The north edge has 560 pins. Between the queue SRAM and staging half 1 there
are only about 1,430 M5 tracks, which the 560 pins at two tracks each would
nearly fill, so only the scratchpad pins stand east of the queue SRAM, and
the others stand above it, where M5 is free.

Strip
~~~~~

The strip follows the channel's die width and the channel pitch. The
channels stand 134.784 um apart (78 x 1.728 um, the common pitch of the
0.054 um site and the 0.048 and 0.064 um tracks), so every copy sits on
the same tracks and rows as channel 0, and the gaps between them are
11.718 um. The figures below are those of the cluster's floorplan (run
033).

=================== ==================== ===================================
Item                Value                Derivation
=================== ==================== ===================================
Die width           1,090.554 um         2 x 12 + 7 x 134.784 + 123.066
Die height          159.27 um            135.27 + 2 x 12
Aspect              6.85 to 1
Channel ``c``       Lower left at        12 um channels at the ends and
                    (12 + 134.784c, 12)  along both edges
Port 0 centre       x = 275.7 um         Gap between channels 1 and 2
Clock and reset     x = 545.3 um         Gap between channels 3 and 4
Port 1 centre       x = 814.8 um         Gap between channels 5 and 6
=================== ==================== ===================================

At the earlier pitch of 135.066 um, channels 1 to 7 sat 6 to 42 nm off
the top's M5 tracks and 4,123 of their pins could not be reached straight
(*Design review*, R3-4). The top's M7 straps over each channel are still
drawn from that channel's own origin, because 134.784 um is not a
multiple of their 10.88 um pitch.

.. list-table::
   :header-rows: 1
   :widths: 8 80 12

   * - Edge
     - Pins
     - Count
   * - North
     - ``sp0_*`` to ``sp7_*``, each pin straight above its channel pin
     - 2,320
   * - South
     - ``axi0_*`` at port 0, ``clk`` and ``rst_n`` at the middle, and
       ``axi1_*`` at port 1
     - 686
   * - West
     - ``iommu_*`` (124), ``ring_in_*`` (65), ``ring_clk``, ``ring_rst_n``
       and the test access pins (44)
     - 235
   * - East
     - ``ring_out_*``
     - 65

Over the partitions the top has only M7, which runs vertically, so every
horizontal wire of the top runs in the north or south channel. A 12 um
channel has 250 horizontal tracks on M4 and 187 on M6, 437 in all, and about
three quarters of them (328) can be used.

The south channel carries, past any point, one read-data bus (268 wires) and
one request bus (53 wires), 321 in all. The request merge joins the two
sides of a port only at its port stage, so no more than one request bus
passes any point. The top's grid there is the follow-pin rails and the
M7 straps with their stacks, and leaves M2 to M6 to signals.

The north channel carries every chain of the top that reaches the channels.
Just east of channel 0's stages, where each chain passes at its full width,
the RTL gives these wires. The first column is the RTL that run 020 placed,
and the second the RTL of run 023, with the shared page field of the
broadcast word, the event word without VA[5:0], the register bus in two beats
and the serial BIST fail flags (see Top level).

=========================================================== ======= =======
Path                                                        Run 020 Run 023
=========================================================== ======= =======
Translation request chain (valid, ready, channel and VPN)   41      41
Broadcast word of responses and invalidations               80      43
``inv_done`` AND chain                                      1       1
Register bus out                                            47      24
Register bus back                                           34      18
Event grant (valid and channel)                             4       4
Event word chain (return, present and word)                 61      55
Event pending flags of channels 1 to 7                      7       7
BIST run, idle and done chains                              3       3
BIST fail flags                                             21      1
Scan ends of channels 1 to 7, ``test_mode`` and ``scan_en`` 30      30
Ring output on its way to the east edge                     65      65
Total                                                       394     292
=========================================================== ======= =======

The pending flags and the scan ends of the channels behind each stage drop
off eastward, so the count falls by 5 a channel, to 262 just east of channel
6 (run 023). Every point is now under the 328 usable tracks, and the widest
leaves 36 of them free (*Design review*, S1). The cluster's placement of the
new RTL (run 031) left no overflowing gcell edge in its global route, against
495 in run 021. Its tightest gcell is in the north channel above channel 2,
at 128% of what detailed routing can fill. Both routes are on the channel's
abstract. The top of run 034, placed at a density of 0.40, overflows 666
gcell edges in its global route, most of them in the north channel over
channels 1 and 2 and at AXI port 0, and routes in detail with no marker.

About 1,400 um2 of the top's cells belong at the west end (estimate), which
is nearly three quarters of the 1,911 um2 of the west channel. The event queue is
therefore placed in the north channel, where the placer spreads its entries
over channels 0 to 2 (run 033).

The channel routes on M1 to M6. The top routes on M1 to M7, and M8 and M9
carry power only.


Power grid
----------

Bumps lie on a 50 um grid over the whole strip, starting 25 um in from the
die's lower left corner, VDD and VSS alternating in both directions, with VDD
at the first. The strip holds 22 columns (x = 25 to 1,075 um) and 3 rows (y =
25, 75 and 125 um), 33 bumps of each rail. Each bump has a 20 um landing pad.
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
     - VSS and VDD straps, 2 um wide, alternating every 3.07 um (a pair
       every 6.136 um), VSS first at y = 0.2 um, so that the north and the
       south channel each hold two straps of each rail and the lowest rows
       lie under a VSS strap
     - Top
   * - M7, vertical
     - Over each channel, VDD and VSS straps of 0.544 um every 10.88 um,
       with their centre lines 2.56 um (VDD) and 8.00 um (VSS) from the
       channel's west die edge. In the 12 um channels, straps of the same
       size and pitch from the die's west edge, each with a via stack down
       to every follow-pin rail of its own net that it crosses
     - Top
   * - M6, horizontal
     - VDD and VSS pairs of 0.288 um every 5.4 um, with supply pins only
       where the top's M7 straps cross
     - Channel
   * - M5, vertical
     - VDD and VSS pairs of 0.12 um every 5.4 um, also over the SRAMs, tied
       to the macros' M4 supply stripes
     - Channel
   * - M1 and M2
     - Follow-pin rails on every row
     - Both

The top has no M3 or M5 straps. At 5.4 um they drifted against the
10.88 um pitch of M7, and over stretches of 50 to 150 um they lay under
M7 straps of the other net, where the grid generator could build no stack
from the rails to M7. A third of the top's cells then hung on their rails
alone, 21% below the supply in the worst place (runs 032 and 033). Without
them, M4 and M6 in the north and south channels lose only the via stacks'
landings to the grid, and M5 stays free in front of the channels' pins.
The drop estimate of the strip with its clock tree puts every cell of the
top within 1.8% and every channel pin within 1.3% at the workload's power
(run 033, an estimate).

The top draws its M7 straps over each channel from that channel's own
origin, so every copy meets them at the same place, whatever the channel
pitch. Each of the channel's M6 supply pins is a short M6 shape, as wide as
an M7 strap, where one of those straps crosses an M6 strap of its rail, and
nowhere else along the strap. The channel's own analysis, fed at those pins,
then includes the lateral drop along its M6 straps between the top's vias,
which *Implementation* (Power grid) estimates at 0.03% of the supply.

The requirement is a static drop of at most 3% per rail at 1.25 times peak
power. Peak is the workload run with all eight channels streaming. Drop
scales with current, so this is 3% / 1.25 = 2.4% at the workload's power. The
two levels' drops add, so the 2.4% is split: 0.5% inside a channel, from
its M6 supply pins, and 1.9% in the top, from the bumps to the channels' pins
and the top's own cells. The SRAM models carry no power, so the sign-off
configuration adds 4 mW for each 256x128 and 2 mW for each 64x256.

Grid under the AXI ports
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's top dropped 1.82% on VDD and 1.89% on VSS at the workload,
against its share of 1.9%, and a re-placed top (run 047) read 2.02% on
VSS, with the worst cells in the lowest rows under AXI port 0. Sign-off's
drop map of that layout shows no local spot but a broad rise along the
south channel from x = 250 to 330 um, with only about 0.2% between
neighbouring stacks, so most of the drop lay above the rails. Made free
of resistance one layer at a time in an estimate with sign-off's sheet
resistances (0.4 ohm a square on M7 to M9), M8 mattered most: the south
channel had a single VSS strap (y = 8 to 10 um), and the current of the
port's rows ran 27 um along it to the VSS strap on M9 at x = 280 um.

M8 therefore alternates VSS and VDD every 3.07 um, twice as often as
before, with VSS first over the lowest rows, as the table above gives.
The straps are 1.07 um apart, over the 1 um that the rules ask between
wide M8 straps. M1 to M7 are unchanged, so the tracks of the read-data
buses keep every via stack they had.

The aim is 1.8% per rail at the top at the workload. With the channel's
0.32% the two levels then drop at most 2.65% per rail at 1.25 times the
workload, within the 2.8% aim, which holds for any channel drop up to
0.44%.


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
     - 100 ps over both levels, judged flat. Each level closes alone to its
       share: 40 ps inside a channel, 40 ps in the top and 20 ps for the two
       levels' insertion delays across corners. Release 1.1 reads 38.2 ps
       in the top and 13.2 ps between the levels, 57.9 ps in all, at SS in
       both modes (flat skew script, run 052).
     - Own flat skew script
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

Release 1.x derived the channel's input and output delays from estimates of
the top's paths over the distances of the floorplan: 200 ps for the request
and north-edge chain pins, 260 ps for ``rd_*``, 555 ps out and 525 ps in for
the scratchpad pins, and 2.0 ns for every pin in shift mode. From release
2.0 each budget is the top's measured side of its path, at each grade
(Release 2.0, Port budgets of the channel).

Verification
------------

A Python reference model states the walk, span split, translation, line
issue, beats and strobes, read-error and fault handling, and events. It also
holds a cycle model of one channel's staging, which gives the cycles per line
for a given round trip and scratchpad ``ready`` pattern. The staging, fault,
resume and read-error rules were model-checked in Murphi before their RTL was
written, in two models at the smallest size at which requests collide: one of
the staging pipeline, cycle by cycle, with its tables, bypass and admission
rule, and one of the messages between a channel, the top and the IOMMU. The
staging model has since been brought to the staging as built, with slots
indexed by tag, the near-head window and blanking from the first failed line,
at 4 tags with at most 3 lines outstanding. *Models* gives its scaled sizes,
what it leaves out, and where the message model still departs from the RTL.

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
``short_rows``   64-byte rows near the longest round trip of the throughput rule, at one
                 line every four cycles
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

An RTL assertion checks that every beat taken at the channel's input is
written and marked within four more cycles, five after its acceptance at the
port. Sign-off repeats every run on the synthesized and final netlists of
both levels, and the ``bist`` run there shows the memory test working on the
final netlist. The project's own scripts add a scan shift simulation through
all 18 chains, a short four-state simulation in which no control output is
unknown after reset, the SLVT share, and the floorplan checks (utilization,
keep-outs, pin sides, macro orientation, chains and routing layers), and
flat timing and clock skew across both levels (*Netlist verification*,
Flat timing). The equivalence checker proves each level's netlists equal
to its RTL.

Release 1.2: skipping a faulting tile
-------------------------------------

Release 1.1 waits for ``RESUME`` after a translation fault and then translates
the faulting span again. A tile whose page software can't map (a bad pointer
in a descriptor) therefore has no way on but a mapped page, whose contents
then land in the tile, or a core reset, which stops all eight channels.
Release 1.2 adds the skip (*Interface*, Skipping a faulting tile). The
channel is released, so the skip is made as a functional ECO on release
1.1's databases, and the frozen RTL, scripts and limits stay as they are, so
that make still rebuilds release 1.1.

Design
~~~~~~

The skip takes the path of a read error. A line that is not fetched issues
without a translation once the channel no longer waits on the fault, takes
its tag, is done at issue and retires with all strobes 0, so the tile keeps
its beat count and the next tile starts in its place. The change sits in
the register decode, three registers whose next state changes and two new
ones:

================================ ==================================================================
Register                         Change
================================ ==================================================================
``u_staging.error_seen``         Set by a skip as by an error beat, cleared when the tile's last
                                 beat has left
``u_staging.skip_seen`` (new)    Set by a skip while the tile holds no error, cleared by an error
                                 beat landing (in the skip's own cycle too) and at the tile's end
``u_events.done_skip`` (new)     The skip flag at the tile's end
``u_events.ev_kind``             Takes ``done_error`` and ``done_skip`` as its two bits at the
                                 tile's end, so kind 2 for a read error and 3 for a skip
                                 without one. An assertion checks that ``done_skip`` never
                                 stands without ``done_error``
``u_translate.state``            Leaves the fault wait on a retry, or on a skip that names the
                                 waiting descriptor, and on no other write of ``RESUME``
================================ ==================================================================

A write of ``RESUME`` is a skip when bit 0 is 1, bits ``[21:16]`` equal the
active descriptor's index and the channel waits on a fault. The skip leaves
the lookup's discard, line issue's decision and the page selects as they are,
because ``error_seen`` already stops lookups and turns issue to lines without
a fetch. Tracking the faulting span's place instead, so that spans ahead of
it always translate again, would change line issue, the lookup enable and the
page selects, several hundred cells more in the copied cones. The top's RTL
does not change, because kind 3 is free in ``EVT_INFO[13:12]`` and the event
queue carries both kind bits.

Method
~~~~~~

The RTL and testbench changes are patches that make applies to copies under
``build/eco1/src``. The patched channel is synthesized with release 1.1's
script and settings, and a script compares its netlist with the routed
database's, point by point (each flop's data input, each clock gate's
enable and each SRAM input), on random words and then in a SAT solver. The
fan-in cone of each changed or new point is copied into the database, cut
at every net that the solver proves equal to a net the layout already has,
so that the patch reuses the layout's logic wherever synthesis built the
same function another way. Registers keep their names. The new flops are
scan flops on the clock leaf of their neighbours, stitched into that leaf's
chain. The new cells go into free sites beside their logic with every start
cell locked, the touched nets are routed incrementally, setup and hold are
repaired on touched paths only, and the rows are filled again.

At the top, a scripted step reads release 1.1's final database, takes the
channel's new abstract, timing views, netlist and GDS, and writes the ECO's
own final database, so that the frozen check compares two different files.
The top's cells and wires do not change.

Frozen items and goals
~~~~~~~~~~~~~~~~~~~~~~

======== ================================================================== ==============================
Level    Frozen (compared with release 1.1's database)                      Excepted, with the reason
======== ================================================================== ==============================
Channel  ports, pins, pin order, outline, placement, clock tree             new flops as clock sinks;
                                                                            fill cells taken out where the
                                                                            new cells go; gates whose only
                                                                            load was the changed logic
Cluster  ports, netlist, placement, clock tree, pins, pin order, outline,   none
         and the top's wires on every layer
======== ================================================================== ==============================

The goals are set from a trial ECO on the rebuilt database, because the
router also moves neighbouring nets and clock wires, and the frozen check
counts every net with a changed shape. Cells moved stays 0 at both levels.

=================================== ============== ==========================================
Figure of the trial (run 053)       Value          Goal set from it
=================================== ============== ==========================================
Points changed, proved (of 10,775)  4 changed,     
                                    10,769 equal
New flops                           2              clock tree except: the two flops
Copied gates                        27             cells added at most 58 (twice 29)
Gates swept                         6              cells removed at most 6, each listed
Start cells moved                   0              cells moved 0
Nets rerouted (sign-off's count)    110            at most 220 (twice)
Cluster cells added, nets rerouted  0, 0           0, 0
=================================== ============== ==========================================

The trial resynthesis of the patched channel gave 24,352 cells against
24,361 for release 1.1, which says nothing of the patch's size, because
synthesis maps the whole netlist afresh. The patch's size is therefore the
cone comparison's: of the 10,775 points, 4 changed (``error_seen``, two bits
of ``u_translate.state`` and ``ev_kind[0]``) and 2 are new, and their cones
come to 27 gates once cut at the 104 nets that the layout already has. The
free sites beside the translate and event logic were not a limit: the
channel is at 61.5% utilization, and the legalizer moved no new cell more
than 1.2 um from the middle of its pins.

The setup aim of at least +80 ps at SS and the hold aim of at least +5 ps at
FF keep release 1.1's margins to the flat check (*Plan*, Hold at the ports).

Release 1.3: spare cells and a metal-only ECO
---------------------------------------------

Neither level of release 1.2 holds a spare cell, so a logic fix after
tape-out would need new base masks, as release 1.2's ECO did with its 29 new
cells. Release 1.3 puts groups of spare cells into both bases and proves them
with a metal-only ECO that adds two status bits (*Interface*, Top registers):
``STATUS[11]``, a channel's event held back, and ``EVT_INFO[14]``, the event
queue full. Together they tell software why a channel stalls. As in release
1.2, the frozen RTL, scripts and limits stay as they are, make rebuilds
releases 1.1 and 1.2 first, and each change is a scripted stage on the
database before it, with its RTL and testbench changes as patches in
``eco/`` applied to copies.

Spare groups
~~~~~~~~~~~~

============== =============================================================================
Item           Plan
============== =============================================================================
Group          ``TIELOx1`` and ``TIEHIx1``, 2 ``NAND2x1``, 2 ``NOR2x1``, 2 ``INVx1``,
               ``BUFx2``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``AO22x1`` and, where the
               level's pattern says so, 2 ``SDFHx1``, all in the R flavour of the base
Ties           Every spare input (the flops' clock, scan enable, scan input and data
               included) is tied to the group's own ``TIELO`` or ``TIEHI`` output, and
               every spare output is open. A tied flop adds no clock load and no scan
               length
Names          ``spare_gNN_KIND_I`` for the cells and ``spare_gNN_lo`` and ``spare_gNN_hi``
               for the tie nets, so that a later ECO and the distance check find them by
               name
Channel        A 4 by 4 grid over the die. A group goes into each square that holds
               standard cells, at the free sites nearest the square's middle, so 15
               groups, each with its two flops. Every cell must lie within 25 um of a
               group's middle
Top            In each of the two stripes, a group at the middle of every gap between
               partitions, of both ends and of every partition, so at most 67.5 um apart;
               one more group halfway up each gap and each end that holds cells. Every
               other group carries the two flops. Every top cell must lie within 40 um
               of a group's middle
Area           At most 2% of each level's standard-cell area
============== =============================================================================

The kinds were checked against the channel's synthesized netlist, whose
control logic is mostly ``INV``, ``NAND2``, ``NOR2``, ``OAI22``, ``AO221``
and ``XOR2``. A NAND2 with an inverter makes any function, ``AOI22``,
``OAI22`` and ``AO22`` each make one bit of a register read multiplexer or
an and-or term in one cell, and ``XOR2`` makes a compare or counter bit. The
kit has no two-input multiplexer cell, so ``AO22`` with a spare inverter on
the select takes its place. ``BUFx2`` is the kit's smallest buffer outside the
``xp`` sizes, which the flow does not use, and it serves a hold repair.
``SDFHx1`` is the chains' own flop. No reason from the netlists changed a
kind.

The spare flops are on no chain, since their clock is tied. The scan checks
follow each chain from its scan input, so the spare flops are not counted,
and the floorplan check's count of loose scan flops runs on the placed
database, which holds no spares.

A group with flops is 7.13 um of row, 1.92 um2, and one without them 1.20
um2. The channel's 15 groups come to 28.9 um2, 0.53% of its 5,413 um2 of
cells.
The top's stripes carry 17 groups each and the gaps and ends 9 (those that
hold cells), so at most 43 groups and about 66 um2, 1.6% of the top's
4,198 um2. The 40 um at the top follows from the strip's shape: its cells lie
in two stripes 12 um tall along the whole 1,090 um and in 11.7 um gaps, and
25 um there would need about 46 groups for the stripes alone and, once the
gaps and ends are counted, about 2.7% of the top's area. Along a stripe the
farthest cell is about 34.3 um from a group, and in a gap the farthest is
about 37 um, halfway between the gap's middle group and a stripe group.

Spare stage
~~~~~~~~~~~

The stage runs on release 1.2's final routed databases, rebuilt by make, at
both levels. It takes the fill out, creates the groups and places them with
every start cell locked, puts the fill back, ties the inputs, and then routes
the tie nets incrementally. The fill goes back before the tie nets are
routed, because a decap placed after routing can land on a tie wire. A stage
that added the spares before placement would hold them too, but it would
place, clock and close both levels again, while free sites are ample (the
channel at 61.5% utilization, the top's cells placed at 0.40 density).

The channel's spare base changes the channel's views only in their timing
of the tie nets, which touch no path, so the top's spare base takes the new
views and its own groups in one stage. A project script measures each
cell's distance to its nearest group and the spares' area share, checks
every tie, and fails on a cell beyond its distance.

Metal-only ECO
~~~~~~~~~~~~~~

================================ ==================================================================
Register                         Change
================================ ==================================================================
Channel ``reg_rsp_rdata[11]``    Takes the event register's valid bit when ``STATUS`` is read
Top response register bit 14     Takes the event queue's full state (``count`` at 16) when
                                 ``EVT_INFO`` is read
================================ ==================================================================

Both bits reach response register bits that other registers' fields
already drive, so no spare flop is needed. The patched RTL is synthesized
with release 1.2's script and settings, and the cone comparison of release
1.2 gives the changed points against the spare base and cuts their cones
at every net that the layout already has. Synthesis maps the cut cone with
the whole library (``OR2``, ``AO21``, ``AND3``), and a group holds none of
those, so the cut cone is mapped again onto the spare kinds alone by
synthesis with every other cell unused. The spares that each region needs
are counted from that mapping, and each new gate takes an unused spare of its
kind from the nearest group. The ECO then only connects pins: a spare's
inputs leave their tie net for the cone's nets, and the changed register's
data input moves to the new output. Only the touched nets are routed. A hold
shortfall takes a spare buffer, and a setup shortfall takes a closer group.
Nothing is added, removed, moved or resized. A later fix that needs a flop
takes a spare flop: its clock pin joins the nearest leaf of its clock, its
scan pins are stitched into the chain beside it by metal only, and the clock
tree's except of that fix names it.

Frozen items and goals
~~~~~~~~~~~~~~~~~~~~~~

======================= ========================================================= ==============================
Configuration           Frozen (compared with the database before the stage)      Goals
======================= ========================================================= ==============================
``channel_spares``      ports, pins, pin order, outline, placement, clock tree     cells moved 0, cells added
                        against release 1.2's final channel                        equal to the spare count
``cluster_spares``      the same and the top's netlist, the spare cells            the same
                        excepted, against release 1.2's final top
``channel_eco2``        base layers (every cell in place, fill included), ports,   cells added, removed, moved
                        pins, pin order, outline, placement, clock tree against    and resized 0, nets rerouted
                        the channel's spare base                                   at most twice the trial's
``cluster_eco2``        the same against the top's spare base                      the same
======================= ========================================================= ==============================

Every except is taken from a trial's frozen report, because an entry that
matches no change fails. The aims are read from sign-off: at least +80 ps of
setup at SS and +5 ps of hold at FF in the channel, which keep release 1.1's
margins, and at least +15 ps of setup at SS and +10 ps of hold at FF at the
top. The channel's hold is read 4 to 6 ps worse with both levels together
(Hold at the ports), so the flat check over both levels judges the touched
paths too.

The spares serve no function of release 1.3 beyond the fix. They are the
means by which a later fix reaches the function without new base masks, and
the sign-off configurations of the spare bases give that as their reason.

Release 2.0: a 1.0 GHz grade on a new base
-------------------------------------------

Release 2.0 is the same cluster at 1.0 GHz, in the same slot of the die, with
release 1.3's outline, pin positions and pin order, so that a chip's floorplan
and bump map take it unchanged. A new clock target needs new base masks, so
2.0 is a new base closed from synthesis and not an ECO. It carries release
1.3's function, with the tile skip and both status bits in ``rtl/`` and the
testbench as released in 1.3. Release 1.x's ECO stages, patches and
configurations left the tree with the fold, because they act on release 1.1's
and 1.2's databases. Each 1.x release is rebuilt from its own commit (README).
The cone comparison and the mapping onto spare kinds stay in ``flow/eco`` for
a later fix on 2.0.

Speed grades
~~~~~~~~~~~~

One layout of each level is signed off at both grades. Parts that miss the
faster bin ship as the 900 MHz grade from the same masks.

=================================== ============================== ==============================
Item                                900 MHz grade                  1.0 GHz grade
=================================== ============================== ==============================
``clk`` at SS 0.63 V 100 C, 5% OCV  1.111 ns                       1.000 ns
Uncertainty                         33 ps setup, 10 ps hold        the same
``ring_clk``, ``scan_clk``          5.0 ns, 10.0 ns                the same
AXI / scratchpad / IOMMU delay      555 / 445 / 610 ps             500 / 400 / 549 ps
Test access outputs                 555 ps                         500 ps
Ring                                2.0 ns                         2.0 ns
SRAM power (256x128 / 64x256)       4 / 2 mW                       4.444 / 2.222 mW
Sign-off configurations             ``channel``, ``cluster``       ``channel_1ghz``, ``cluster_1ghz``
Design files, bench period          ``channel.json``,              ``channel_1ghz.json``,
                                    ``cluster.json``, 1.111 ns     ``cluster_1ghz.json``, 1.0 ns
=================================== ============================== ==============================

Every other target is the same at both grades: 100 ps of skew over both
levels, 25% SLVT at each level, 3% static drop per rail at 1.25 times the
workload, the cycle rules (one-cycle cursor step, a beat landed within five
cycles, four cycles a line, every cycle a beat on each port), the outlines
of 16,650 and 173,700 um2 and the cell ceilings of 52,000 and 30,000. The
neighbours run on the same clock, so each external delay keeps its share of
the period (AXI 50%, scratchpad 40%, IOMMU 55%). An SRAM's power follows its
access rate, so the faster grade scales the specification's figures by
1.111.

The constraints pick the grade from ``SPEED_GRADE`` (``900mhz`` or
``1ghz``). Synthesis and layout close at ``1ghz``, and each sign-off
configuration sets its own grade in its modes. Each cluster configuration
names its own grade's channel report in the channel's macro and runs after
it, because both channel runs judge the same GDS, and the levels check and
each copy's power would otherwise take whichever ran last (*Design review*,
G1).

Port budgets of the channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.x gave the channel budgets estimated before the top was placed
(200 ps on the north edge). The routed top spends far more than that on many
ports, and far less inside the channel, so the flat path closed while the
split was wrong. At 1.0 GHz the split decides which level must be fixed, so
every budget of both grades is now the top's measured side of the path:
``make flat-budgets`` reads both levels flat at SS and, for each channel
pin, takes the arrival after the channel's mean clock arrival (inputs) or the
period left after the required time (outputs), the worst of the eight copies.
The figures below come from release 1.3's routed layouts at 900 MHz (run
059), rounded up to 10 ps. Only the scratchpad pins reach a cluster pin with
no top register between, so only they lose the external delay's 45 ps at 1.0
GHz (*Design review*, G2).

============================================= ====== ============ ============ ============
Pins                                          Dir    Measured     900 MHz      1.0 GHz
============================================= ====== ============ ============ ============
``rst_n``                                     in     294.8        300          300
``ar_valid``, ``ar_addr``, ``ar_tag``         out    672.7        680          680
``ar_ready``                                  in     613.7        620          620
``rd_*``                                      in     751.2        760          760
``sp_valid``, ``sp_data``, ``sp_strb``        out    662.9        670          620
``sp_ready``                                  in     594.3        600          550
``tr_req_*``, ``inv_done``                    out    686.7        690          690
``tr_rsp_*``, ``tr_req_ready``, ``inv_*``     in     571.1        580          580
``reg_req_*``                                 in     594.2        600          600
``reg_rsp_*``                                 out    643.3        650          650
``ev_*``                                      out    644.0        650          650
``ev_ready``                                  in     295.1        300          300
``bist_run``                                  in     251.9        260          260
``bist_done``, ``bist_fail``, ``idle``        out    408.4        410          410
``chan_id``, ``scan_*`` in functional mode    in/out tied, quiet  200          200
============================================= ====== ============ ============ ============

A channel path then closes when the channel's side fits the period less the
budget, the 33 ps of uncertainty and the capture register's setup. The
``sp_ready`` budget of 550 ps leaves the channel about 415 ps to the pop of its
output queue, and ``bist_run``'s 260 ps leaves about 705 ps, against about 810
ps in release 1.3: both are closure items of the channel.

IOMMU invalidation register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The invalidation inputs used 478 ps of the 451 ps that the IOMMU leaves at
1.0 GHz, and their registers already stood beside the west-edge pins, so
placement could gain nothing. ``iommu_inv_valid``, ``iommu_inv_vpn`` and
``iommu_inv_all`` now go straight into a register at the port, and the
arbiter sends the registered invalidation one cycle later. The ordering
against responses is given in *Interface* (IOMMU port) and was checked in the
reference model and the message model before the RTL was written. The
registers have no reset, because ``iommu_inv_ready`` is 0 from the raw reset
pin, so nothing is taken into them until the port opens.

Spare groups in the base
~~~~~~~~~~~~~~~~~~~~~~~~

The spare groups of release 1.3 (content, ties and names in Release 1.3,
Spare groups) are placed in the floorplan stage of both levels, after the
macros, taps and grid and before global placement, and are fixed there, so
placement, the clock tree and repair work round them. The channel covers its
rows with the fewest tiles whose half-diagonal is within 23 um (the 25 um aim
less 2 um for legalizing), 3 by 5, and puts one group with flops near each
tile's middle. The top puts a group at the middle of every channel, gap and
end along both stripes (about 67 um apart) and one halfway up each gap and
end, 43 groups with flops in every other one. The floorplan stage fails if
any row site lies beyond the aim, and ``scripts/check_spares.py`` judges the
final layouts.

Wires for timing and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's flow extracted its wires without any via resistance, because
the kit's technology LEF gives none, and the top's clock read up to 5 ps
early on each buffer (run 057). The router's own extraction takes no via
resistance from the technology or the database, so the routed layouts of
2.0 are extracted again by OpenROAD with each cut's resistance from the
kit's RC script (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7,
6.3 on V8 and V9). Those wires feed the channel's views, the flat checks and
hand-off. The flow's own repair still sees cuts without resistance, so it
closes with the margin of Closure below.

Power at 1.0 GHz
~~~~~~~~~~~~~~~~

Dynamic power and the SRAMs' power rise with the clock, about 11%, so the
drop at 1.25 times the workload is expected near 1.9% of the 3% over both
levels (about 1.3% of the top's 1.9% share and 0.36% of the channel's 0.5%),
before any added leakage. These are estimates from release 1.3's figures
until the 2.0 layouts are judged.

Closure
~~~~~~~

Both levels close in this order, and each fix comes from the paths, the
congestion map and the layout picture of a placed or globally routed run.

1. Constraints and flow settings of both grades, with the budgets above.
   Nothing is carried over from 900 MHz untested.
2. SLVT where the worst paths need it (cap 25% at each level).
3. Registers that face a pin stand at it: the AXI read responses', the
   scratchpad readies' and the invalidation's, and the read-data buses'
   repeaters are spaced for 1.0 ns.
4. RTL, with the specification and reference model changed first, only where
   2 and 3 can't close a path, with a reason from a placed report. The
   cursor step stays one cycle, and the locked testbench must pass
   unchanged.

Detailed routing starts only when placed timing at SS at 1.0 ns, with scan
flops, clock gates, OCV and uncertainty in, is within 5% of the period (50
ps). The hold aim stays release 1.3's, at least +5 ps at FF at each level.
