Interface
=========

miryang-tdma is the tensor-DMA cluster of a shared-virtual-memory training
accelerator. It takes 4-D tile descriptors from software over a register
ring, translates their virtual addresses through an IOMMU, reads the lines
from memory over two AXI4 read ports and writes each tile, in order, to the
scratchpad of one of eight compute tiles. This page gives every port and
register of both levels, fully enough to write a testbench from. The
architecture and its derivations are in the Plan.

Every number here is binding. Addresses are byte addresses. A field written
``[a:b]`` holds bits a down to b.

Clocks and resets
-----------------

============== === ===========================================================
Port           Dir Description
============== === ===========================================================
``clk``        in  Core clock, 900 MHz (1.111 ns). Every channel, the AXI,
                   IOMMU and scratchpad ports and all top logic except the
                   ring.
``rst_n``      in  Core reset, active low. The far sides of the AXI, IOMMU and
                   scratchpad ports share it, as an AXI ARESETn is shared.
``ring_clk``   in  Register ring clock, 200 MHz (5.0 ns), asynchronous to
                   ``clk``.
``ring_rst_n`` in  Ring reset, active low.
``scan_clk``   in  Scan shift clock, 100 MHz (10.0 ns). Used only while
                   ``test_mode`` is 1.
============== === ===========================================================

Each reset must be held low for at least two cycles of its own clock. Both are
synchronized inside the cluster, and every flip-flop with a reset uses a
synchronous one. The registers of the invalidation port (``iommu_inv_valid``,
``iommu_inv_vpn``, ``iommu_inv_all`` and the cluster's own ``iommu_inv_ready``)
have no reset and load from the pins in every cycle. They need none, because
``iommu_inv_ready`` is 0 from the pin while ``rst_n`` is low, so nothing that
they hold counts as an accepted invalidation.
A reset ends, for the ports behind it, when they accept transfers again. The
ring node takes flits again from the third or fourth ``ring_clk`` edge after
``ring_rst_n`` rises (the pin is asynchronous to the clock), and a flit before
that is lost as if the reset still held. The core-domain ports raise their readies and valids again
at most six ``clk`` cycles after ``rst_n`` rises, and until then accept
nothing.

Core reset alone
   Every channel and all core logic of the top return to their reset state.
   Descriptor queues, staging, micro-TLBs, the event queue and any invalidation
   in progress are emptied, and an access in flight on the core register bus is
   dropped. While ``rst_n`` is low, every valid and ready that leaves the
   cluster on a core-domain port (``axiN_arvalid``, ``axiN_rready``,
   ``iommu_req_valid``, ``iommu_rsp_ready``, ``iommu_inv_ready``,
   ``iommu_inv_done``, ``spN_valid``) is 0, combinationally from the pin. The
   internal reset ends some cycles after ``rst_n`` rises, and the ports stay
   at 0 until it has ended. The ring keeps moving. Ring accesses to core
   registers during a core reset, and until it has ended, get an error
   response. An access that the core register bus had already taken when
   ``rst_n`` fell may have run, so it is lost with no response, and its place
   in the node's response order is given up. Accesses to core registers are
   answered normally again at most ten ring cycles after ``rst_n`` rises.

Ring reset alone
   The ring node and the ring side of the asynchronous FIFOs return to their
   reset state. DMA traffic continues, and queued events stay queued. A
   register access that the ring head had accepted and not yet answered is
   lost with no response, and software repeats it after its time-out.
   ``ring_out_valid`` is 0, and the ring input is ignored, from the third or
   fourth ``ring_clk`` edge after ``ring_rst_n`` falls. Until then the node
   works as before (at power-up, from whatever state its registers start
   in), and a request that it takes is lost as above, though it may still
   run. A reset of either domain
   resets both sides of every FIFO of the ring head: each side stays in reset
   until the other side has acknowledged the reset, so the pointers never
   restart on one side alone, however short the pulse. Once the node takes
   flits again, the ring head finishes this reset round with the core side.
   Until the round has ended, at most ten ring cycles after ``ring_rst_n``
   rises, an access to a core register that the node takes is answered with an
   error and has no effect.

An access that was lost in a ring reset is safe to repeat. Reads have no side
effect. A descriptor push is the only write that is not idempotent, and the
index of the next push in ``STATUS[21:16]`` tells whether it landed (the queue
count can't, because the active descriptor may finish meanwhile). An event pop names the
sequence number of the event that it removes (see ``EVT_POP``), and a skip
names its descriptor. A retry names nothing, so a repeated retry can meet a
later fault of the tile, translate its span again and post one more fault
event, which you handle like any other. A core reset
clears the channels' descriptor queues, indices and the event queue's
sequence numbers, so an access that was lost in a core reset is dropped, not
repeated.

Test access
-----------

================== === ======================================================
Port               Dir Description
================== === ======================================================
``test_mode``      in  1 selects ``scan_clk`` at the root of every core and
                       ring clock tree. The reset synchronizers are not
                       bypassed: their flops are on the scan chains.
``scan_en``        in  1 shifts every scan chain.
``scan_in[17:0]``  in  Chain inputs. Chain ``2c+k`` is chain ``k`` of channel
                       ``c``. Chains 16 and 17 are the top's own.
``scan_out[17:0]`` out Chain outputs, in the same order.
``bist_start``     in  Rising edge, synchronized into ``clk``, starts the
                       memory BIST of all 24 macros. Hold it low for at
                       least two ``clk`` cycles and then high for at least
                       two. Raise it only after the core ports have opened
                       after a reset, because an edge before that may be
                       lost.
``bist_done``      out 1 once the BIST run has ended, until the next start or
                       a core reset.
``bist_fail``      out 1 with ``bist_done`` if any macro failed.
``node_id[1:0]``   in  The cluster's number on the register ring. Static.
================== === ======================================================

The BIST starts only while every channel is idle (no queued descriptor, no line
in flight). A start while a channel is busy waits until all are idle. During
the run the channels refuse descriptor pushes with an error. The run writes and
reads every word of each macro with a march of four passes (write 0, read 0 and
write 1 ascending, read 1 and write 0 descending, read 0), on every bit at
once. It takes about 1,600 cycles (1,624 from the rising edge of
``bist_start`` with every channel idle) and leaves every descriptor queue
empty.

AXI4 read ports
---------------

Port 0 serves channels 0 to 3 and port 1 serves channels 4 to 7. The ports
(prefix ``axi0_`` and ``axi1_``) carry only the read channels.

================ === ========================================================
Port             Dir Description
================ === ========================================================
``arvalid``      out Request valid
``arready``      in  Request ready
``arid[8:0]``    out ``{channel within the port [1:0], line tag [6:0]}``
``araddr[47:0]`` out Physical line address, low 6 bits 0
``arlen[7:0]``   out Always 1 (two beats)
``arsize[2:0]``  out Always 5 (32 bytes a beat)
``arburst[1:0]`` out Always 1 (INCR)
``rvalid``       in  Read data valid
``rready``       out 1 whenever the cluster is out of reset
``rid[8:0]``     in  As ``arid`` of the request
``rdata[255:0]`` in  Beat 0 carries line bytes 0 to 31, beat 1 bytes 32 to 63
``rresp[1:0]``   in  Anything but OKAY (0) is a read error
``rlast``        in  1 on beat 1
================ === ========================================================

Lines of different IDs may return in any order, and their beats may
interleave. The two beats of one line come in order. The cluster never
deasserts ``rready`` out of reset. Every line tag is unique among the lines
that a channel has in flight, so no two outstanding requests share an ID.

A beat accepted at a port is marked landed in its channel's staging within
five ``clk`` cycles.

Scratchpad write ports
----------------------

Each channel ``c`` has a scratchpad port with the prefix ``spc_`` (``sp0_`` to
``sp7_``).

=============== === ==========================================
Port            Dir Description
=============== === ==========================================
``valid``       out Beat valid
``ready``       in  Beat accepted when both are 1
``data[255:0]`` out Beat data, byte ``i`` on ``data[8i+7:8i]``
``strb[31:0]``  out Byte enables, bit ``i`` for byte ``i``
=============== === ==========================================

The port has no address. A tile is the exact sequence of beats that its
descriptor defines (see Tile layout), and the tile counts beats to place them.
Tiles follow each other in descriptor order with no gap or marker.

IOMMU port
----------

The top merges the channels' micro-TLB misses onto one request port, and
broadcasts every response and invalidation to the channels. Each channel's
micro-TLB holds 32 entries of 4 KB or 2 MB pages, filled in round-robin
order. The merge is a chain with rotating priority at each channel, which
lets no channel starve but favours the western channels when all miss at
once.

======================= === ==========================================================
Port                    Dir Description
======================= === ==========================================================
``iommu_req_valid``     out Translation request valid
``iommu_req_ready``     in  Request accepted when both are 1
``iommu_req_vpn[35:0]`` out Virtual page number, VA[47:12]
``iommu_req_chan[2:0]`` out Requesting channel
``iommu_rsp_valid``     in  Response valid, at most one per request
``iommu_rsp_ready``     out 1 whenever the cluster is out of reset
``iommu_rsp_chan[2:0]`` in  Channel of the request answered
``iommu_rsp_ppn[35:0]`` in  Physical page number, PA[47:12]
``iommu_rsp_huge``      in  1 for a 2 MB page: PA is ``{ppn[35:9], VA[20:0]}``
``iommu_rsp_fault``     in  1 if the page is not mapped; ``ppn`` is then unused
``iommu_inv_valid``     in  Invalidation valid
``iommu_inv_ready``     out Invalidation accepted when both are 1
``iommu_inv_vpn[35:0]`` in  Page to invalidate
``iommu_inv_all``       in  1 invalidates every entry, ``vpn`` unused
``iommu_inv_done``      out One-cycle pulse when the accepted invalidation is complete
======================= === ==========================================================

Each channel has at most one request outstanding, so responses may come in any
order across channels. The IOMMU must answer every request that it accepts,
because the requesting channel waits for the answer. A response accepted in
cycle ``x`` reaches channel ``c`` in cycle ``x + 1 + c``, one cycle later if
it waits behind an invalidation (see below).

An invalidation removes every micro-TLB entry whose page holds the named 4 KB
page (a 2 MB entry is removed if ``vpn[35:9]`` matches). The cluster registers
``iommu_inv_valid``, ``iommu_inv_vpn`` and ``iommu_inv_all`` at its pins, so it
acts on an invalidation from the cycle after its acceptance. For an
invalidation accepted in cycle ``t`` (valid and ready both 1 at the clock edge
that ends the cycle):

=========================== ============================================================
Signal or effect            Cycle
=========================== ============================================================
Reaches channel ``c``       ``t + 2 + c``, with or without a response in cycle ``t``
``iommu_inv_done``          ``t + 23`` at the earliest, later while a channel still has
                            lines to retire
``iommu_inv_ready``         0 from ``t + 1`` up to and including the cycle of
                            ``iommu_inv_done``, and 1 again in the cycle after it
                            (``t + 24`` at the earliest) unless responses still
                            wait (see below)
=========================== ============================================================

The earliest ``iommu_inv_done`` is set by the channels, not by the top. The
invalidation reaches channel 7 in cycle ``t + 9``, and its ``inv_done`` is low
from ``t + 10`` for at least four cycles, even with empty staging (see Channel
partition ports). It is 1 again in ``t + 14``, and eight chain registers carry
it back to the west end, where the top sees every channel done in ``t + 22``
and gives ``iommu_inv_done`` in the cycle after. This is 2 + 7 + 1 + 4 + 8 + 1
= 23 cycles from acceptance.

At most one invalidation is in progress, so a second one that you offer
waits until ``iommu_inv_ready`` rises again. ``iommu_inv_done`` is given once
every channel has removed its entries and every line that it issued before the
invalidation reached it has left on its scratchpad port, so a stalled
scratchpad delays it. These include any lines that a channel issued with the
old translation up to cycle ``t + 2 + c``. No line issued after
``iommu_inv_done`` uses an old translation.

The cluster applies responses and invalidations in the order in which it
accepted them, one word per cycle:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A response and an invalidation accepted in the same cycle
     - The response fills its entry, and the invalidation then removes it if
       it matches.
   * - A response accepted in a later cycle, including the answer to a
       request that was outstanding when the invalidation was accepted
     - It takes effect after the invalidation, so its entry stays. The IOMMU
       must therefore give such an answer from its updated tables.
   * - A response accepted in cycle ``t + 1``
     - It waits one cycle in the cluster, and so does each response accepted
       in the cycles that follow, until a cycle brings none.
   * - A fault answer accepted after cycle ``t``, to a request of channel
       ``c`` accepted on ``iommu_req_*`` in cycle ``t + 7 + 2c`` or earlier
     - The channel distrusts it and posts no fault event. It looks the span
       up again, so one more request for the page follows. For a request
       accepted in cycle ``t + 8 + 2c`` or later, either this or a fault
       event is correct, because a request can wait in the merge chain for
       any time while ``iommu_req_ready`` is low, so the ports do not show
       whether its channel raised it before the invalidation reached the
       channel in cycle ``t + 2 + c``. A
       fault answer accepted in cycle ``t`` or earlier is not affected by
       this invalidation.

Responses never change order among themselves, and ``iommu_rsp_ready`` stays 1
while they wait. ``iommu_inv_ready`` stays 0 while a response waits, so an
invalidation is never taken ahead of one. If a response is accepted in every
cycle from ``t + 1`` until at least the cycle before ``iommu_inv_done``,
``iommu_inv_ready`` therefore rises two cycles after the first cycle without a
response, however long after ``iommu_inv_done`` that is, and every channel
sees each waiting response before the next invalidation.

Release 1.3 took the invalidation straight from the pins. Compared with it,
an invalidation with no response in its cycle reaches the channels and gives
``iommu_inv_done`` one cycle later, and the order of the table above is
unchanged.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk`` with no back-pressure. Each ring
cycle a node takes one flit in and passes one flit on.

======================= === ===========
Port                    Dir Description
======================= === ===========
``ring_in_valid``       in  Flit valid
``ring_in_data[63:0]``  in  Flit
``ring_out_valid``      out Flit valid
``ring_out_data[63:0]`` out Flit
======================= === ===========

============ ========================================================================
Flit field   Meaning
============ ========================================================================
``[63:62]``  Kind: 0 read request, 1 write request, 2 read response, 3 write response
``[61]``     Error, in a response
``[60:59]``  Node: the cluster addressed (requests) or answering (responses)
``[58:48]``  Tag, returned unchanged in the response
``[47:32]``  Register address
``[31:0]``   Write data, or read data in a read response
============ ========================================================================

A request whose node equals ``node_id`` is taken off the ring. Every other
flit, and every response, is passed on unchanged one ring cycle later. Each
ring cycle the node sends, in this order of priority, a flit that it passes on,
else its oldest response, else nothing. A response therefore takes the ring
slot of a request that the node removed, or any empty slot. Software may have
at most four requests outstanding to one node. A request that reaches the node
while four of its requests are still unanswered is dropped with no response
and not executed.

A request's response leaves the node at most 48 ring cycles after the request
reaches it, on a ring with no other traffic and ``clk`` at 900 MHz (43 at
1.0 GHz). The bound counts the request behind three others to the node, every
one a channel register access (21 ``clk`` cycles on the register bus for
channel 7), each held once for 30 ``clk`` cycles while a memory test starts,
and every synchronizer crossing at three edges of its clock. Each flit that
the node passes on while the response waits adds one ring cycle. Set the
time-out after which software repeats a request above this bound, so that a
request that is still live is never repeated.

Responses leave the node in request order. An access to an unmapped address,
a write to a read-only register, a read of a write-only register and any access
to a core register while the core is in reset are answered with the error bit
set and no effect.

Registers
---------

The register bus behind the ring head is on ``clk`` and executes one access at
a time, in ring order. Address bits ``[15:12]`` select the target: 0 to 7 a
channel, 8 the top. Registers are 32 bits wide and word aligned, and address
bits ``[1:0]`` are ignored. A field that is not listed reads 0 and ignores
writes.

Top registers
~~~~~~~~~~~~~

=========== ============= ===== ==============================================================
Address     Name          Type  Fields
=========== ============= ===== ==============================================================
``0x8000``  ``ID``        R     ``0x7D4A0100``
``0x8004``  ``EVT_INFO``  R     ``[31]`` valid, ``[23:16]`` sequence number, ``[14]`` queue
                                full (release 1.3), ``[13:12]`` kind, ``[10:8]`` channel,
                                ``[5:0]`` descriptor index
``0x8008``  ``EVT_VA_LO`` R     Event VA[31:0]
``0x800C``  ``EVT_VA_HI`` R     ``[15:0]`` event VA[47:32]
``0x8010``  ``EVT_POP``   W     ``[7:0]`` sequence number of the event to remove
``0x8014``  ``BIST``      R     ``[0]`` done, ``[1]`` fail, ``[2]`` running (from the start
                                until done, the wait for idle channels included),
                                ``[31:8]`` failed macros, bit ``3c+m`` for macro ``m`` of channel
                                ``c`` (0 the queue, 1 and 2 the staging halves)
=========== ============= ===== ==============================================================

Event kinds are 0 completion, 1 translation fault, 2 read error and 3 skipped
(release 1.2, see Skipping a faulting tile). ``EVT_INFO``
and the VA registers show the oldest event, with valid 0 when the queue is
empty. For a fault the VA is the start of the faulting span, and for the
others it is the descriptor's base. Both have bits ``[5:0]`` at 0.

A write to ``EVT_POP`` removes the oldest event only if the queue is not empty
and the written number equals that event's sequence number. Any other pop has
no effect, and both get an OK response, so a pop that is repeated after a lost
response never removes a second event. Sequence numbers count events as they
enter the queue, from 0 after a core reset, and wrap at 256.

The queue holds 16 events. While it is full, channels hold their events back,
and a channel with a held event does not start its next descriptor.

From release 1.3, two bits tell software why a channel stalls.
``STATUS[11]`` of a channel is 1 while the channel's event register holds an
event that the top has not yet granted, from the cycle the event is loaded
until the cycle of the grant. The granted event then reaches the queue
``c + 1`` cycles later for channel ``c``, so for up to 8 cycles it shows in
neither bit nor in the queue's count. ``EVT_INFO[14]`` is 1 while the queue
holds 16 events, and while it is 1 no event is granted.

To tell whether a channel waits on the full queue, read ``EVT_INFO`` first
and then the channel's ``STATUS``, with no pop in between. If ``EVT_INFO[14]``
and ``STATUS[11]`` both read 1, the channel waits for a pop, because only a
pop makes room. After the pop the queue grants one held event (channels are
served round-robin), and ``EVT_INFO[14]`` reads 1 again once that event has
entered.

Each bit is taken in the same cycle as the other fields of its register, so a
read shows one state. ``EVT_INFO[14]`` is 1 only with ``[31]`` at 1. A fault
event is loaded in the same cycle as ``STATUS[9]`` rises, so both bits rise
together, but ``STATUS[11]`` falls at the grant while ``STATUS[9]`` stays 1
until ``RESUME``, and a read that polls ``STATUS`` may first see ``[9]`` at 1
with ``[11]`` already 0. Both bits read 0 after a core reset. ``STATUS[11]``
is 0 for the whole memory test, because the test starts only while every
channel is idle, and an idle channel's event register is empty.
``EVT_INFO[14]`` follows the queue through the memory test, which leaves the
event queue as it is, so with 16 events queued it reads 1 before, during and
after the run. A ring reset alone changes neither bit. Both registers answer
as in release 1.2.

Channel registers
~~~~~~~~~~~~~~~~~

Channel ``c`` is at ``0x0000 + 0x1000*c``.

====================== ====================== ===== ==============================================================
Offset                 Name                   Type  Fields
====================== ====================== ===== ==============================================================
``0x000`` to ``0x01C`` ``DESC0`` to ``DESC7`` RW    Descriptor assembly words 0 to 7 (bits ``[32w+31:32w]``
                                                    of the descriptor)
``0x020``              ``PUSH``               W     Writes the assembled descriptor into the queue, which holds
                                                    64 descriptors, the active one included. An error
                                                    response, and no effect, if the queue is full or BIST runs
``0x024``              ``STATUS``             R     ``[6:0]`` descriptors queued, including the active one;
                                                    ``[8]`` active; ``[9]`` waiting on a fault;
                                                    ``[10]`` idle; ``[11]`` event held (release 1.3);
                                                    ``[21:16]`` index of the next push. A descriptor stays
                                                    counted in ``[6:0]`` and active in ``[8]`` until the
                                                    top's queue grants its event, and both change with
                                                    ``[11]``
``0x028``              ``RESUME``             W     ``[0]`` skip, ``[21:16]`` descriptor index of a skip. With
                                                    ``[0]`` at 0, retries the faulting span. With ``[0]`` at 1,
                                                    abandons the rest of the faulting tile (release 1.2), and
                                                    a retry must therefore write ``[0]`` as 0. No effect
                                                    unless waiting on a fault
``0x02C``              ``FAULT_VA_LO``        R     VA[31:0] of the start of the last faulting span, as in the
                                                    fault event
``0x030``              ``FAULT_VA_HI``        R     ``[15:0]`` VA[47:32] of the same
``0x034``              ``LINES``              R     Lines retired since reset, wrapping
====================== ====================== ===== ==============================================================

The descriptor index of a push is its queue position, counted from 0 after a
core reset or a BIST run and wrapping at 64. ``STATUS[21:16]`` reads 0 from
the start of the channels' march in a BIST run. ``DESC0`` to ``DESC7`` keep
their contents after a push, so one descriptor can be pushed again, and a core
reset clears them, while a BIST run leaves them. ``LINES`` counts every line
that retires, zero-strobe lines included. ``FAULT_VA`` is captured when the fault
answer arrives. A channel
answers on the register bus two cycles after the request. Pushes and the channel's own pops of the queue
meet on the queue SRAM. A push wins, and the start of the next descriptor waits
one cycle.

Descriptors
-----------

============== ========================================================================
Bits           Field
============== ========================================================================
``[47:0]``     ``base``: VA of the first byte. Bits ``[5:0]`` are ignored (taken as 0)
``[63:48]``    ``len0``: row length in bytes, minus one
``[79:64]``    ``count1``: rows in a plane, minus one
``[95:80]``    ``count2``: planes in a cube, minus one
``[111:96]``   ``count3``: cubes, minus one
``[159:112]``  ``stride1``: VA step between rows
``[207:160]``  ``stride2``: VA step between planes
``[255:208]``  ``stride3``: VA step between cubes
============== ========================================================================

Strides are added modulo 2^48, so a two's-complement stride walks backwards,
and line addresses wrap modulo 2^48 as well. Their bits ``[5:0]`` are ignored.
The row with indices ``(i1, i2, i3)`` starts at ``base + i1*stride1 +
i2*stride2 + i3*stride3``. Rows are walked with ``i1`` fastest, then ``i2``,
then ``i3``.

Tile layout
~~~~~~~~~~~

Each row of ``L = len0 + 1`` bytes is read as ``ceil(L/64)`` lines from its
start, and each line gives two beats to the scratchpad. Beat ``b`` of line
``l`` of a row carries the row's bytes ``64l + 32b`` to ``64l + 32b + 31``,
and its strobe bit ``i`` is 1 exactly when byte ``64l + 32b + i`` is below
``L``. A tile therefore has ``2*ceil(L/64)*(count1+1)*(count2+1)*(count3+1)``
beats, some with all strobes 0 at a row end.

A row is split into spans that end at the row end or at a 4 KB boundary, so no
span crosses a page of either size. Every line of a span is translated by the
span's page.

After a read error, the rest of the tile is still sent beat by beat, and no
line of it that was not yet issued is read. Such lines still take line tags
in order, so the tags of the next descriptor's lines on ``arid`` skip them.
Line tags count from 0 after a core reset and run on across descriptors and
BIST runs. The first line in tile order that
returned an error, and every line after it in the tile, is sent with all
strobes 0 on both beats, whichever beat carried the error and in whatever
order the lines returned. Lines before it are written normally. The tile
therefore receives its full beat count, and the next tile starts in its
place.

Events
~~~~~~

A channel posts a completion event when the last beat of a tile has left on
its scratchpad port, a read error event in its place if any line of the tile
returned an error, a skipped event in its place if software skipped the tile
and no line of it returned an error, and a fault event when a span's
translation faults. The next descriptor starts once the event has entered the
top's queue.

Translation faults
~~~~~~~~~~~~~~~~~~

On a fault, the channel stops translating and issuing at the faulting span.
Lines already issued land and retire, spans behind the fault stay queued in
order, and the cursor stops once the span queue is full. ``STATUS[9]`` rises
when the fault event has entered the channel's event register, and stays 1
until software writes ``RESUME``. On a retry (bit 0 at 0) the channel then
translates the faulting span again and goes on in order. A write with bit 0
at 1 is a skip or has no effect (see Skipping a faulting tile). A ``RESUME`` while ``STATUS[9]`` is 0 has no effect. A span faults
again if its page is still not mapped. A read error and a fault of one tile
meet as follows. A fault answer that the channel takes while it holds a read
error of the tile is ignored, and the rest of the tile is sent without
fetching. A fault answer taken before that is posted, even if a read error
lands while the event waits for a place in the queue, and the channel then
waits for ``RESUME``, after which the rest of the tile is sent without
fetching. At the ports, an error beat accepted on an AXI port at least 16
cycles before the fault answer is accepted on the IOMMU port always wins, a
fault whose ``STATUS[9]`` is already 1 when the error beat is accepted always
waits, and between the two either outcome is correct. A ``RESUME`` written before a read error of the
tile has landed translates the span again, so its lines may still be fetched
or fault again. Nothing fetched before a fault is fetched twice.

Skipping a faulting tile
~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2, software can abandon a tile whose fault it can't mend, for
example a descriptor with a bad pointer. It writes ``RESUME`` with bit 0 at 1
and bits ``[21:16]`` equal to the descriptor index of the fault event
(``EVT_INFO[5:0]``). Such a write is a skip when it is carried out while
``STATUS[9]`` is 1 and the index names the descriptor whose fault the channel
waits on. ``STATUS[9]`` then falls, and:

* Every line of the tile that has not been issued when the skip is carried
  out is not fetched. No IOMMU request and no AXI request leaves for it, and
  its two beats go to the scratchpad with all strobes 0. These lines always
  include every line of the tile from the first line of the faulting span
  that had not issued. Note that after an invalidation part-way through a
  span, the span is looked up again from its start, so the fault's VA can lie
  before lines of the span that were already fetched and written.
* Lines issued before the skip land and retire as usual, with their strobes.
* Lines that are not fetched take line tags in order, as after a read error,
  so the tags of the next descriptor's lines on ``arid`` skip them, and
  ``LINES`` counts them when they retire.
* The tile receives its full beat count. Once its last beat has left, the
  channel posts an event of kind 3 (skipped) whose VA is the descriptor's
  base, and the next descriptor then starts.

Spans ahead of the faulting one that were translated before the fault keep
issuing while the channel waits, one line every four cycles, as long as the
port takes them. Their lines that have not issued when the skip is carried out
are not fetched either. An invalidation clears the translated spans, and no
lookup runs while the channel waits on a fault, so after an invalidation
during the wait no line ahead of the faulting span issues until the skip, and
the first line that is not fetched is then the first line that channel ``c``
had not issued by cycle ``t + 2 + c``, in which an invalidation accepted in
cycle ``t`` reaches it (see IOMMU port). You can tell how far a tile got from
the strobes that reach the scratchpad.

Every other write of ``RESUME`` with bit 0 at 1 has no effect and gets an OK
response: one whose index names another descriptor, and one while
``STATUS[9]`` is 0. A skip repeated after its response was lost (in a ring
reset, say) therefore never abandons a later tile, even one that has faulted
since. A write with bit 0 at 0 is a retry as in release 1.1, whatever its
other bits.

A skip and a read error of one tile meet as follows. The strobe rule of a read
error holds from the tile's first failed line in tag order, the lines that are
not fetched have strobes 0 as well, and the tile ends with a read-error event
(kind 2) in place of the skipped event, so that a memory error always reaches
software. This holds whether the error landed before the skip or on a line in
flight after it.

With the top's event queue full, the fault event waits in the channel's own
event register with ``STATUS[9]`` at 1, and a skip is carried out at once.
Only the skipped event is held back, like any other while the queue is full,
and the channel does not start its next descriptor until the queue has taken
it. While an earlier event of the channel still holds that register (a fault
that came back after an early retry), ``STATUS[9]`` is 0 and a skip has no
effect, so you write it again once ``STATUS[9]`` is 1. A core reset clears a
skip in progress with the rest of the channel's state. A ring reset alone does
not stop a skip that the channel has carried out, and it may lose its
response, after which the repeated write has no effect. This holds as long as
fewer than 64 descriptors have been pushed since the skipped one and no memory
test has run since, because descriptor indices wrap at 64 and start again from
0 after a core reset or a BIST run. A skip that was lost in a core reset must
therefore be dropped, not repeated. The memory test starts
only while every channel is idle, and a channel waiting on a fault or sending
a skipped tile is not idle.

Throughput
----------

A channel issues one line every four cycles within a descriptor
(``FIGURE issue_cycles_per_line`` at most 4.0) when all of these hold: its
spans hit the micro-TLB, the memory's own latency is at most 440 cycles and
differs by at most 80 cycles between the lines in flight, its port is offered
at most one beat per cycle, and its scratchpad port deasserts ``ready`` for at
most 8 cycles in any 32. The memory's latency runs from its acceptance of a
line's request to the cycle in which it first offers the line's beats, and
the time that a beat then waits for the port's read channel is not counted.
Note that the round trips seen at the port are longer, near 1,000 cycles with
all eight channels streaming. A wider spread costs rate, because the
single-port staging then carries most lines through the SRAM (4.03 cycles per
line with round trips spread evenly over 120 to 480 cycles in the reference
model's cycle model). A descriptor starts once its predecessor's event has
entered the top's queue, so each descriptor boundary costs about one round
trip. With all eight channels streaming and the memory's latency within the
same bounds, each port carries one beat in every cycle of the steady window
(``FIGURE port0_beat_pct`` and ``port1_beat_pct`` at 100).

Channel partition ports
-----------------------

The channel ``tdma_channel`` is hardened once and placed eight times. Its
ports, all on ``clk``, are listed for integration and for the channel's own
constraints. Each valid and ready pair follows the usual handshake. Ports
without a ready are accepted in every cycle.

======================= === ==================================================================
Port                    Dir Description
======================= === ==================================================================
``clk``                 in  Clock, from the top's clock mux
``rst_n``               in  Registered copy of the synchronized core reset, active low
``chan_id[2:0]``        in  Channel number, tied by the top
``test_mode``           in  Test mode, for the clock gates' test enable
``scan_en``             in  Scan enable
``scan_in[1:0]``        in  Scan chain inputs
``scan_out[1:0]``       out Scan chain outputs
``ar_valid``            out Line request valid (south edge)
``ar_ready``            in  Line request accepted
``ar_addr[47:6]``       out Physical line address
``ar_tag[6:0]``         out Line tag
``rd_valid``            in  Read beat for this channel (south edge)
``rd_tag[6:0]``         in  Line tag of the beat
``rd_last``             in  1 on beat 1 of the line
``rd_err``              in  1 if the beat's ``rresp`` was not OKAY
``rd_data[255:0]``      in  Beat data
``sp_valid``            out Scratchpad beat valid (north edge)
``sp_ready``            in  Scratchpad beat accepted
``sp_data[255:0]``      out Scratchpad beat data
``sp_strb[31:0]``       out Scratchpad byte enables
``tr_req_valid``        out Translation request valid (north edge)
``tr_req_ready``        in  Translation request accepted
``tr_req_vpn[35:0]``    out Virtual page number
``tr_rsp_valid``        in  Broadcast response valid
``tr_rsp_chan[2:0]``    in  Channel answered; a channel takes only its own
``tr_rsp_ppn[35:0]``    in  Physical page number
``tr_rsp_huge``         in  2 MB page
``tr_rsp_fault``        in  Fault
``inv_valid``           in  Broadcast invalidation, one cycle
``inv_vpn[35:0]``       in  Page to invalidate
``inv_all``             in  Invalidate every entry
``inv_done``            out Entries removed and every line issued before ``inv_valid`` retired
``reg_req_valid``       in  Register access for this channel, one cycle (north edge)
``reg_req_write``       in  1 write, 0 read
``reg_req_addr[11:2]``  in  Register offset
``reg_req_wdata[31:0]`` in  Write data
``reg_rsp_valid``       out Response, one cycle, 2 cycles after the request. A write is carried
                            out in the cycle after ``reg_req_valid``
``reg_rsp_err``         out Error response
``reg_rsp_rdata[31:0]`` out Read data
``ev_valid``            out Event valid (north edge)
``ev_ready``            in  Event accepted by the top's queue
``ev_kind[1:0]``        out Event kind
``ev_desc[5:0]``        out Descriptor index
``ev_va[47:0]``         out Event VA
``bist_run``            in  1 for the whole BIST run; the channel tests its macros
``bist_done``           out The channel's run has ended
``bist_fail[2:0]``      out Failed macros, as in the top's ``BIST`` register
``idle``                out No queued descriptor and no line in flight. A register, so 0 from
                            the first ``clk`` edge at which ``rst_n`` is low until the first
                            cycle after ``rst_n`` rises, then one cycle behind the state
======================= === ==================================================================

A fault answer on ``tr_rsp_*`` is posted as a fault event unless an
invalidation overtook its request. With ``inv_valid`` in cycle ``i``, a fault
answer in cycle ``i`` or later to a request that ``tr_req_valid`` offered in
cycle ``i + 1`` or earlier posts no event, and the span is looked up again.
Such requests include every one accepted on ``tr_req_*`` by cycle ``i + 4``.
A request that is first offered later is offered in cycle ``i + 5`` at the
earliest, and a fault in its answer is posted. A fault answer before cycle
``i`` is posted. An answer without a fault always fills its entry, except
that one in cycle ``i`` is removed again if the invalidation names its page.

``inv_done`` is a level: 1 when no invalidation is pending in the channel. It
falls in the cycle after ``inv_valid`` and rises again once the channel's
entries are removed and every line that it had issued has retired. It stays low
for at least four cycles, even with empty staging, because the last line
issued before ``inv_valid`` can take three cycles to show in the staging. The
channel issues no line while it is low. ``bist_done`` is a level that falls when
``bist_run`` rises and rises when the channel's march has ended.

