Design review
=============

The plan was broken on concrete cases before design work began, and fixed. Rows
DR1 to DR11 come from the review of the plan as first written. Rows R2-1 to
R2-6 come from a second review of the plan with those fixes. Rows S1 to S8
were found while the figures of the plan were derived. Each row gives the
failing case, the fix that the plan now takes (or the reason for none) and the
test or run that covers it. The runs are those listed under Verification in
the plan.

Severity is high where the design would lose data, hang or not fit, medium
where a stated target or rule fails in a case that the requirements allow,
and low where an estimate or margin may not hold.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 33 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - With 32 group slots handed out ahead of time, groups G2 to G32 take 31
       slots and the last is kept for G0. G0 retires and its slot goes to
       G33, so G1, now the retire head, finds every slot held by younger
       groups and can never land.
     - High
     - A slot holds one line, and issue admits a line only while the lines in
       flight plus those held in staging are fewer than 128, so a first beat
       always finds a slot.
     - Staging model (deadlock and the admission invariant), ``backpressure``
   * - DR2
     - At one line every four cycles the single-port staging does two writes
       and two reads in every four cycles, so one cycle of scratchpad
       backpressure loses a read that is never made up. A cycle model of the
       rules ran 4.6 to 5.3 cycles per line.
     - High
     - A bypass buffer in flops keeps in-order lines out of the SRAMs, so the
       port has spare cycles to drain a backlog. Its two-beat form was
       replaced after R2-4.
     - ``single`` (``issue_cycles_per_line`` at most 4.0), ``backpressure``
   * - DR3
     - With tags counted per group, 64-byte rows make one-line groups, so 64
       tags allow 64 lines in flight, a round trip of only 256 cycles at full
       rate.
     - Medium
     - Tags are per line, 128 of them with a 9-bit AXI ID. The plan derives
       the round trip covered at full rate (480 cycles).
     - ``short_rows``
   * - DR4
     - With channels 0 to 3 streaming and 4 to 7 idle, port 0 is offered two
       beats per cycle, each channel gets one line every eight cycles and
       port 1 idles.
     - Medium
     - None to the binding. Binding by parity, or letting any channel use
       either port, puts both 268-wire buses along the whole south channel
       (536 wires against 437 tracks), and a channel could receive two beats
       in one cycle, which its single-port staging can't take. The plan
       states the conditions under which each rate holds.
     - ``pairs``
   * - DR5
     - A ring reset alone sets a depth-4 FIFO's write pointer to 0 while the
       read pointer stays at 6, so the core runs two old requests again (a
       resume and a descriptor push). A core reset alone does the reverse,
       and ring accesses to core registers were accepted during a core reset.
     - High
     - Both sides of every ring-head FIFO reset when either reset is
       asserted, and core-register accesses during a core reset get an error
       response. The acknowledgement of R2-3 completes this.
     - ``core_reset``, ``ring_reset``
   * - DR6
     - With 256-byte rows at an 8 KB stride, row 10 faults while rows 11 to
       14 are queued for translation and the cursor holds row 15. Resuming
       from the frozen cursor never fetches rows 11 to 14, and the completion
       is still posted.
     - High
     - The younger spans stay queued in order, the cursor stops once the
       queue is full, and resume translates the faulting span again.
     - ``faults``, the Murphi models
   * - DR7
     - An error response on line 20 of a 100-line descriptor held no rule to
       free slots and tags. Halting retire blocks every later line, and
       retiring writes undefined data.
     - Medium
     - Issue stops, the lines in flight land and free their slots, and the
       error event follows the tile. R2-2 fixes the beat count as well.
     - ``read_error``
   * - DR8
     - The far sides take ``rst_n`` directly as their reset, but the
       cluster's synchronized reset acts 3 to 4 cycles later, so
       ``arvalid``, the IOMMU request valid and the scratchpad valids stay
       high into the far side's reset.
     - Medium
     - Every valid and ready that leaves a core-domain port is forced low by
       the raw ``rst_n`` in a port gate, listed as a reset crossing with its
       reason.
     - Protocol assertions on every port in ``core_reset``
   * - DR9
     - The queue SRAM over both staging SRAMs is 46.8 + 84 + 84 = 214.8 um
       tall against a 136 um core. Side by side, the western staging SRAM's
       pins face the back of the other.
     - High
     - The queue SRAM stands on one staging SRAM along the west edge (130.8
       um, pins east), and the other staging SRAM stands against the east
       edge with its pins west, the logic between them.
     - Floorplan check in CI (orientation and pin facing), first placement
       picture
   * - DR10
     - A star request mux at each port brings up to three 50-wire request
       buses past one point beside the 268-wire read bus, 418 wires against
       437 tracks before the routing adjustment.
     - Medium
     - The request merge is a chain with one registered stage at each
       channel's south edge, so one request bus passes any point, and each
       port sits under the middle of its four channels.
     - Top's first global route, with its congestion map in runs/
   * - DR11
     - A top fed by each rail's bumps 50 um apart dropped 1.3% at 1.6 W/mm2
       on this kit. The checkerboard gives each bump twice the area and the
       cluster is estimated at 1 to 1.5 W/mm2, so 1.6% for the top was at
       risk, while a block's own drop was about 0.2%.
     - Medium
     - The 2.4% is split 0.5% in a channel and 1.9% in the top. R2-5 settles
       how the levels meet.
     - IR check at both levels, with the drop maps in runs/
   * - R2-1
     - Nothing invalidated the micro-TLBs. Software remaps page V from P1 to
       P2, invalidates the IOMMU and reuses P1, and a later descriptor still
       reads V at P1 with no fault.
     - High
     - An invalidation on the IOMMU port removes every matching micro-TLB
       entry in every channel and any translation held for unissued lines,
       and is acknowledged only when every line issued before it has landed.
     - ``faults``
   * - R2-2
     - After a read error, lines never fetched and lines retired without a
       write left the tile short. The scratchpad places data only by
       counting beats, so every later tile was shifted.
     - High
     - The rest of the tile is sent as beats with all strobes 0, without
       memory reads, so the tile keeps its exact beat count.
     - ``read_error``
   * - R2-3
     - A core reset of three core cycles can fall between two ring edges.
       The core's FIFO pointers restart while the ring's do not, and old
       register writes are repeated.
     - High
     - Each side of a ring-head FIFO stays in reset until the other side
       acknowledges. Each reset must last two cycles of its own clock.
     - ``core_reset``
   * - R2-4
     - The two-beat bypass for the retire head alone could not drain an SRAM
       backlog. With a 400-cycle round trip and the scratchpad stalling 8
       cycles in every 80, each stall left one or two lines in the SRAMs.
       Later lines then needed two writes and two reads every four cycles,
       and the slots ran out after about 20 stalls.
     - High
     - A bypass buffer of four lines in flops, which any landing line takes
       while an entry is free, counted within the 128 slots.
     - ``backpressure``, cycle model in the reference model
   * - R2-5
     - The IR budget was fully split (0.5% + 1.9% = 2.4%), but the
       lateral drop along a channel's M6 straps between the top's M7 vias
       was counted at neither level, so both levels could pass with the real
       drop over the limit.
     - Medium
     - The channel's M6 supply pins are short shapes only where the top's M7
       straps land, so the channel's own analysis, fed at those pins,
       includes that drop.
     - Channel IR check
   * - R2-6
     - An event pop repeated after its reply was lost in a ring reset removed
       a second event that had not been read. If that event was a fault, its
       channel waited for ever.
     - High
     - Every event carries a sequence number that is read with it, and a pop
       removes the oldest event only when the written number matches.
     - ``ring_reset``
   * - S1
     - At its west end the north channel carried 391 horizontal wires:
       translation chain 41, separate response (42) and invalidation (38)
       broadcasts, done 1, register bus 48 and 34, event chain 61,
       memory-test results and idle 27, scan 34 and the ring output 65,
       against 328 usable of 437 tracks.
     - Medium
     - Responses and invalidations share one broadcast bus in acceptance
       order, events travel in two 32-bit beats and the memory-test result
       shifts in serially, all in the top's chain stages, which leaves the
       channel pins as they are: 306 wires.
     - Top's first global route, with its congestion map in runs/
   * - S2
     - The channel's 560 north pins between the queue SRAM and the east
       staging SRAM (62.4 um, 1,300 M5 tracks) need 1,120 tracks at two
       tracks a pin, leaving 180 for the M5 straps (about 100) and every
       vertical route into the logic below.
     - Medium
     - Only the 290 scratchpad pins stay between the macros. The other 270
       stand above the queue SRAM and the east staging SRAM, where M5 is
       free.
     - Floorplan check (pin sides and spans), channel's first detailed route
   * - S3
     - A top tree balanced to the channels' ``clk`` pins leaves every channel
       flop later than the top's flops by the channel's own insertion delay
       (several buffer levels for about 6,000 flops), which alone can use the
       100 ps skew budget on the E0 to E1 and chain-stage paths.
     - High
     - The channel's insertion delay from its timing view is given to the
       top's tree builder as the latency of each channel's ``clk`` pin, and
       the skew budget is split 40 ps in a channel, 40 ps in the top and 20
       ps for the levels across corners.
     - Own flat-timing and skew script
   * - S4
     - ``scan_clk`` reaches the ring clock mux in the west channel and the
       core clock mux at the middle of the strip over wires about 500 um
       apart. A top chain that steps from a ring-domain flop to a core flop
       sees that difference as skew, a hold failure in shift mode.
     - Medium
     - Chain 16 holds core-domain flops only. Chain 17 holds the ring-domain
       flops first, then a lockup latch, then core-domain flops.
     - Shift-mode hold in sign-off, scan shift simulation
   * - S5
     - With a die-wide M7 strap pitch of 10.8 um and a channel pitch of 125.2
       um (the unrounded width), the straps move 6.4 um against each
       successive copy, so the short M6 supply pins of R2-5 lie under the
       straps in channel 0 only and the other seven channels are unfed.
     - Medium
     - The top draws its M7 straps over each channel from that channel's own
       origin, and the channel pitch is a multiple of 1.728 um so that every
       copy also sits on the same tracks.
     - Floorplan check (a strap over every supply pin), grid and IR checks at
       both levels
   * - S6
     - The broadcast reaches channel 7 eight cycles after the top sends it,
       and channel 7's done level falls a cycle later and returns through
       eight registers. An AND of the returned levels taken at once is
       still 1, so ``iommu_inv_done`` comes while channel 7 has lines in
       flight on the old page, and R2-1's case returns.
     - High
     - The top ignores the returned AND for 18 cycles after it sends an
       invalidation, the chain's round trip.
     - ``faults``, with lines in flight in channel 7 at the invalidation
   * - S7
     - The channel holds about 5,900 flops (bypass 2,048, tag-to-slot map
       1,024, micro-TLB 1,184, output register 580, slot state 512, input
       register 266, descriptor assembly 256). As scan flops of 0.36 um2 they
       take 2,140 um2, leaving 0.075 um2 for each of the other 20,100 cells
       within the planned 3,640 um2. At 0.1 um2 the channel is 8 um wider
       and the strip 66 um longer.
     - Low
     - None to the structure. The width follows the first synthesis, the
       height is fixed by the macros, and the strip, bump map and strap rules
       are stated so that they follow the width.
     - Utilization check on the first synthesized channel
   * - S8
     - The top's cells at the west end (event queue 1,072 flops, ring head
       about 600, IOMMU side about 200, test access about 100, with about as
       much logic) take about 1,400 um2 of the west channel's 1,858 um2
       before buffers.
     - Low
     - The event queue is placed in the north channel above channel 0.
     - Top's first placement, with its density map in runs/
