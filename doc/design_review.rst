Design review
=============

The plan was broken on concrete cases before design work began, and fixed. Rows
DR1 to DR11 come from the review of the plan as first written. Rows R2-1 to
R2-6 come from a second review of the plan with those fixes. Rows S1 to S8
were found while the figures of the plan were derived, and S9 when the plan
was brought to the RTL as built. Rows R3-1 to R3-9 come from a third review,
of the plan with the top's changes of run 023 and the staging as built, given
only the requirements, the plan and the interface. Each row gives the failing case, the fix that
the design now takes (or the reason for none) and what covers it. The top's
changes of run 023, which fix S1 and the reset's fan-out, were reviewed in the
third review.

The cover is a testbench run (results in *Testbench*, Results, all passing on
the RTL with seed 1), a Murphi model or the cycle model (*Models*), one of the
project's own netlist checks (*Netlist verification*) or a layout run of the
run records. A row says so where its cover has not been run yet.

Severity is high where the design would lose data, hang or not fit, medium
where a stated target or rule fails in a case that the requirements allow,
and low where an estimate or margin may not hold.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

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
     - A slot holds one line and is numbered by the line's tag. Issue admits
       a line only while fewer than 127 lines are outstanding, so a tag is
       never given again while its slot is held, and a first beat always
       finds its slot free.
     - Staging model, with slots indexed by tag and at most 3 of 4 tags
       outstanding (no tag issued while its line is outstanding, no slot
       overwritten, no deadlock). ``backpressure`` (127 lines outstanding at
       most).
   * - DR2
     - At one line every four cycles the single-port staging does two writes
       and two reads in every four cycles, so one cycle of scratchpad
       backpressure loses a read that is never made up. A cycle model of the
       rules ran 4.6 to 5.3 cycles per line.
     - High
     - A bypass buffer in flops keeps in-order lines out of the SRAMs, so the
       port has spare cycles to drain a backlog. Its two-beat form was
       replaced after R2-4.
     - ``single`` (``issue_cycles_per_line`` 4.000), ``backpressure`` (4.000
       with ``ready`` low 8 cycles in 80)
   * - DR3
     - With tags counted per group, 64-byte rows make one-line groups, so 64
       tags allow 64 lines in flight, a round trip of only 256 cycles at full
       rate.
     - Medium
     - Tags are per line, 128 of them with a 9-bit AXI ID. The plan derives
       the round trip covered at full rate, 440 cycles with round trips
       within 80 cycles of each other.
     - ``short_rows`` (4.000 on both channels, latency 430 to 460 cycles)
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
     - ``pairs`` (4.000 on each of the four channels)
   * - DR5
     - A ring reset alone sets a depth-4 FIFO's write pointer to 0 while the
       read pointer stays at 6, so the core runs two old requests again (a
       resume and a descriptor push). A core reset alone does the reverse,
       and ring accesses to core registers were accepted during a core reset.
     - High
     - Both sides of every ring-head FIFO reset when either reset is
       asserted, and core-register accesses during a core reset get an error
       response. The reset round of R2-3 completes this.
     - ``core_reset``, ``ring_reset``, message model (``fifo_reset_one_side``)
   * - DR6
     - With 256-byte rows at an 8 KB stride, row 10 faults while rows 11 to
       14 are queued for translation and the cursor holds row 15. Resuming
       from the frozen cursor never fetches rows 11 to 14, and the completion
       is still posted.
     - High
     - The younger spans stay queued in order, the cursor stops once the
       queue is full, and resume translates the faulting span again.
     - ``faults`` (every line read once), message model (fault and resume)
   * - DR7
     - An error response on line 20 of a 100-line descriptor held no rule to
       free slots and tags. Halting retire blocks every later line, and
       retiring writes undefined data.
     - Medium
     - The lines in flight land and retire, the rest of the tile is issued
       as lines without a fetch, each with its tag, and the error event
       follows the tile's last beat. R2-2 fixes the beat count as well.
     - ``read_error``
   * - DR8
     - The far sides take ``rst_n`` directly as their reset, but the
       cluster's synchronized reset acts 3 to 4 cycles later, so
       ``arvalid``, the IOMMU request valid and the scratchpad valids stay
       high into the far side's reset.
     - Medium
     - Every valid and ready that leaves a core-domain port is forced low by
       the raw ``rst_n`` in a port gate, listed as a reset crossing with its
       reason. Each port also stays shut until its own reset copy has been
       low, because a two-cycle pulse has ended at the pin before the copy
       falls.
     - Protocol assertions on every port in ``core_reset``, which passes in
       the bench's results, and the cluster's reset smoke test of run 023,
       in which the ports open 4 cycles after ``rst_n`` rises and none
       before the reset copies.
   * - DR9
     - The queue SRAM over both staging SRAMs is 46.8 + 84 + 84 = 214.8 um
       tall against a 136 um core. Side by side, the western staging SRAM's
       pins face the back of the other.
     - High
     - The queue SRAM stands on one staging SRAM along the west edge (130.8
       um, pins east), and the other staging SRAM stands against the east
       edge with its pins west, the logic between them.
     - Floorplan check of orientation and pin facing, run in CI on every
       channel placement, and the place stage's macro check, which failed as
       it must on a turned macro (run 003)
   * - DR10
     - A star request mux at each port brings up to three 50-wire request
       buses past one point beside the 268-wire read bus, 418 wires against
       437 tracks before the routing adjustment.
     - Medium
     - The request merge joins the two sides of a port only at the port
       stage, so one request bus passes any point, and each port sits under
       the middle of its four channels.
     - Cluster global routes of runs 010 and 020, with no overflow in the
       south channel (estimate, on channel abstracts)
   * - DR11
     - A top fed by each rail's bumps 50 um apart dropped 1.3% at 1.6 W/mm2
       on this kit. The checkerboard gives each bump twice the area and the
       cluster is estimated at 1 to 1.5 W/mm2, so 1.6% for the top was at
       risk, while a block's own drop was about 0.2%.
     - Medium
     - The 2.4% is split 0.5% in a channel and 1.9% in the top. R2-5 settles
       how the levels meet.
     - IR check at both levels. Not run yet.
   * - R2-1
     - Nothing invalidated the micro-TLBs. Software remaps page V from P1 to
       P2, invalidates the IOMMU and reuses P1, and a later descriptor still
       reads V at P1 with no fault.
     - High
     - An invalidation on the IOMMU port removes every matching micro-TLB
       entry in every channel and the translations of all queued spans, and
       is acknowledged only when every line issued before it has retired.
     - ``faults`` (4 KB, 2 MB and full remaps with traffic in flight), message
       model (``translate_ahead_invalidate``, ``response_before_invalidate``)
   * - R2-2
     - After a read error, lines never fetched and lines retired without a
       write left the tile short. The scratchpad places data only by
       counting beats, so every later tile was shifted.
     - High
     - The rest of the tile is sent as beats with all strobes 0, without
       memory reads, so the tile keeps its exact beat count.
     - ``read_error`` (errors on either beat, on the first and the last
       line), staging model (strobes 0 from the first failed line in tag
       order)
   * - R2-3
     - A core reset of three core cycles can fall between two ring edges.
       The core's FIFO pointers restart while the ring's do not, and old
       register writes are repeated.
     - High
     - The ring side runs a reset round that the core side must
       acknowledge, and each reset is latched until a round covers it. Each
       reset must last two cycles of its own clock.
     - ``core_reset`` (a two-cycle core reset in mid-traffic)
   * - R2-4
     - The two-beat bypass for the retire head alone could not drain an SRAM
       backlog. With a 400-cycle round trip and the scratchpad stalling 8
       cycles in every 80, each stall left one or two lines in the SRAMs.
       Later lines then needed two writes and two reads every four cycles,
       and the slots ran out after about 20 stalls.
     - High
     - A bypass buffer of four lines in flops, which a first beat takes while
       an entry is free and its tag is within 16 of the retire head, counted
       within the 127 lines.
     - ``backpressure``, cycle model in the reference model (which lets any
       line take an entry), staging model with a window of 2 tags and one
       entry (loss and order only, not the rate)
   * - R2-5
     - The IR budget was fully split (0.5% + 1.9% = 2.4%), but the
       lateral drop along a channel's M6 straps between the top's M7 vias
       was counted at neither level, so both levels could pass with the real
       drop over the limit.
     - Medium
     - The channel's M6 supply pins are short shapes only where the top's M7
       straps cross, every 10.88 um, so the channel's own analysis, fed at
       those pins, includes that drop.
     - Channel IR check. Not run yet.
   * - R2-6
     - An event pop repeated after its reply was lost in a ring reset removed
       a second event that had not been read. If that event was a fault, its
       channel waited for ever.
     - High
     - Every event carries a sequence number that is read with it, and a pop
       removes the oldest event only when the written number matches.
     - ``ring_reset`` (four repeated pops), message model
       (``repeated_event_pop``)
   * - S1
     - The north channel carries every chain of the top that reaches the
       channels. Counted from the RTL, 394 horizontal wires pass just east
       of channel 0 and 346 just west of channel 7, against 328 usable of
       437 tracks. The first plan counted 306 by sending events in two
       32-bit beats and the BIST result serially, which the RTL does not do.
     - Medium
     - The broadcast word shares one 36-bit page field between a response
       and an invalidation (43 wires for 80), the event word drops VA[5:0]
       (55 for 61), the register bus crosses in two beats each way (42 for
       81), and the BIST fail flags are shifted west on one wire (1 for 21).
       The widest point falls to 292 wires, 36 under the usable tracks. An
       invalidation taken with a response now follows it a cycle later, a
       channel access takes two more cycles and a BIST run 33 more. The
       count is in the plan (Floorplan, Strip).
     - Run 023 (count from the RTL, all eleven testbench runs passing, and
       the arbiter's smoke test of the broadcast order). Cluster global
       route of run 031, with no overflowing edge, where run 020 had 124 in
       the north channel above channels 2 and 3, and the tightest gcell at
       128% above channel 2 (estimate, on the channel's abstract). Not
       routed in detail yet.
   * - S2
     - The channel's 560 north pins between the queue SRAM and the east
       staging SRAM (62.4 um, 1,300 M5 tracks) need 1,120 tracks at two
       tracks a pin, leaving 180 for the M5 straps (about 100) and every
       vertical route into the logic below.
     - Medium
     - Only the 290 scratchpad pins stand east of the queue SRAM. The other
       270 stand above it, where M5 is free.
     - Floorplan check of pin sides. Channel global routes of runs 004, 008
       and 014, with 2 to 3 edges over at the north edge beside the queue
       SRAM, and the channel's detailed route of run 015, with no router
       marker.
   * - S3
     - A top tree balanced to the channels' ``clk`` pins leaves every channel
       flop later than the top's flops by the channel's own insertion delay
       (several buffer levels for about 9,600 flops), which alone can use
       the 100 ps skew budget on the E0 to E1 and chain-stage paths.
     - High
     - The channel's insertion delay from its timing view is given to the
       top's tree builder as the latency of each channel's ``clk`` pin, and
       the skew budget is split 40 ps in a channel, 40 ps in the top and 20
       ps for the levels across corners.
     - The routed channel's own clock spread, 25.1 ps at the slow corner
       (run 015), within its 40 ps share. Flat skew of the routed cluster
       in func mode: 77.9 ps over both levels at SS, 20.8 ps in a channel,
       51.2 ps in the top and 17.9 ps between the levels (run 035).
   * - S4
     - ``scan_clk`` reaches the ring clock mux in the west channel and the
       core clock mux at the middle of the strip over wires about 500 um
       apart. A top chain that steps from a ring-domain flop to a core flop
       sees that difference as skew, a hold failure in shift mode.
     - Medium
     - Chain 16 holds core-domain flops only. Chain 17 holds the ring-domain
       flops first, then a lockup latch, then core-domain flops.
     - Run 021 (chains split by domain, traced through the latch by the
       floorplan check). The first placement mixed the domains (run 011).
       Not run yet: a shift simulation of the new order, and shift-mode hold,
       which needs the clock trees.
   * - S5
     - With a die-wide M7 strap pitch and a channel pitch that is not a
       multiple of it, the straps move against each successive copy, so the
       short M6 supply pins of R2-5 lie under the straps in channel 0 only
       and the other seven channels are unfed.
     - Medium
     - The top draws its M7 straps over each channel from that channel's own
       origin, so they meet every copy's pins whatever the channel pitch
       (135.066 um as built).
     - Run 010 (straps moved onto the pins' centre lines). No check holds
       it yet, and the grid and IR checks have not run.
   * - S6
     - The broadcast reaches channel 7 eight cycles after the top sends it,
       and channel 7's done level falls a cycle later and returns through
       eight registers. An AND of the returned levels taken at once is
       still 1, so ``iommu_inv_done`` comes while channel 7 has lines in
       flight on the old page, and R2-1's case returns.
     - High
     - The top ignores the returned AND for 18 cycles after it sends an
       invalidation, the chain's round trip, and for 19 from its acceptance
       when it waited a cycle behind a response (run 023).
     - ``faults``, with lines in flight in channels 2 and 6 at the
       invalidation. Not run yet with lines in flight in channel 7.
   * - S7
     - The channel held about 5,900 flops (bypass 2,048, tag-to-slot map
       1,024, micro-TLB 1,184, output register 580, slot state 512, input
       register 266, descriptor assembly 256). As scan flops of 0.36 um2 they
       take 2,140 um2, leaving 0.075 um2 for each of the other 20,100 cells
       within the planned 3,640 um2. At 0.1 um2 the channel is 8 um wider
       and the strip 66 um longer.
     - Low
     - None to the structure. The width follows the synthesis, the height is
       fixed by the macros, and the strip, bump map and strap rules follow
       the width. The tag-to-slot map was later dropped (plan, Staging).
     - Runs 001 and 008. The channel came out 121.99 um wide (core) and the
       strip 1,092.5 um long (run 020).
   * - S8
     - The top's cells at the west end (event queue 1,072 flops, ring head
       about 600, IOMMU side about 200, test access about 100, with about as
       much logic) take about 1,400 um2 of the west channel's 1,911 um2
       before buffers.
     - Low
     - The event queue is placed in the north channel above channel 0.
     - Cluster placements of runs 010 and 020. Where the queue was placed is
       not recorded yet.
   * - S9
     - At the throughput rule's bounds (round trips of 360 to 440 cycles,
       ``sp_ready`` low 8 consecutive cycles in every 32), the cycle model
       runs 4.011 cycles per line with a two-beat output queue, because an
       SRAM read can't go on while the queue is full during a stall.
     - Medium
     - The output queue holds five beats behind its read register, and
       retire reads while the six places have room. The cycle model then
       runs 4.000.
     - Cycle model (*Models*, Staging throughput), and the ``backpressure``
       run, which measures every channel with ready low 8 cycles in 32.
   * - R3-1
     - The plan freed a bypass entry only when retire read the line's second
       beat, while a failed line and the lines after it are sent without a
       read. Line 12 takes entry 0 two tags ahead of the head and fails, so
       with lines 13 to 15 all four entries would stay taken, and tag 12 would
       find a stale entry 128 lines later.
     - High
     - None to the RTL: retire releases an entry whenever it passes the line
       that holds it, read or blanked. The plan's text was wrong and now says
       so.
     - ``read_error`` run: errors on lines that hold entries, each followed
       by more than 128 lines on its channel.
   * - R3-2
     - Four reads outstanding when ``rst_n`` falls: one on the register bus,
       three in the request FIFO. If the node kept waiting for all four
       answers in order, a fifth read would get its error only after an
       answer that never comes, and every later request would be dropped.
     - High
     - None to the RTL: the ring side answers the three unread requests with
       errors and gives up the place of the one the core had taken, which is
       lost. The interface now states it, with a bound of ten ring cycles
       after ``rst_n`` rises for normal answers.
     - ``core_reset`` run (ring accesses in flight at the reset).
   * - R3-3
     - A push reaches channel 7 three cycles before the BIST control raises
       ``bist_run`` on an idle flag that is eight cycles old, so a descriptor
       is acknowledged and then lost, or lands during the march.
     - Medium
     - None to the RTL: once every channel looks idle, the BIST control holds
       channel register accesses for 30 cycles, longer than the idle chain's
       and ``bist_run``'s round trip, before it raises ``bist_run``. The plan
       now states it.
     - ``bist`` run, with a BIST started just as a push reaches an idle
       channel, at four timings.
   * - R3-4
     - The channel pitch of 135.066 um is not a multiple of the tracks'
       common pitch (1.728 um for 0.054, 0.048 and 0.064 um), so channels 1
       to 7 sit off the top's M5 tracks by 6 to 42 nm and 4,123 pins can't be
       reached straight.
     - Medium
     - The pitch becomes 134.784 um (78 times 1.728 um), with gaps of
       11.718 um between channels, inside the 12 um limit.
     - Runs 033 and 034, placed and routed at the new pitch. The strip
       check fails any other step between channels.
   * - R3-5
     - A fault answer taken in the same cycle as an error beat is written, or
       one that waits for a queue place while an error lands, has no stated
       outcome.
     - Low
     - The interface now gives the rule and the window at the ports in which
       either outcome is correct.
     - ``read_error`` run: error beats and fault answers meet inside the
       window, and a fault is never posted when the error beat came 16 or
       more cycles first.
   * - R3-6
     - No bound was given for when ring accesses to core registers are
       answered normally again after a core reset, so the access in the
       first cycle after the reset could not be judged.
     - Low
     - The interface states ten ring cycles after ``rst_n`` rises.
     - ``core_reset`` and ``ring_reset`` runs: registers answer normally ten
       ring cycles after either reset, and at most the read that the register
       bus had taken is lost.
   * - R3-7
     - The ring reset pin is asynchronous to ``ring_clk``, so the node opens
       at the third or fourth edge, not the third, and the round ends up to
       two cycles later than the stated eight.
     - Low
     - The interface states the third or fourth edge and ten ring cycles.
     - ``ring_reset`` run.
   * - R3-8
     - The ports' wait flags are set by the raw ``rst_n`` through their D
       logic, a crossing outside the synchronizer wrapper.
     - Low
     - None: the unit behind each port is already in reset when a flag can
       go metastable. The crossing is listed with this reason in the
       cluster's sign-off configuration.
     - The crossings check on the placed cluster (run 022).
   * - R3-9
     - One copy of the core reset drove both the channel's ``rst_n`` pin on
       its south edge and the north-channel stages beside it, at least 135 um
       apart, which placement run 031 showed as a 188 ps miss at channel 2.
     - Low
     - Each channel has a south and a north copy, and each half of the strip
       a copy between the synchronizer and the region copies.
     - Run 034: ``u_chan2/rst_n`` meets with 173 ps to spare on the
       extracted wires.

Release 1.1
-----------

The plan of release 1.1 (area recovery, with the top's clock distribution,
hold at its causes and the grid under the AXI ports) was reviewed twice,
each time given only the requirements, the plan and the change. Rows A1
to A5 come from the review of its aims against release 1.0's figures, and
rows R4-1 to R4-13 from the review of the change as first written, which
worked its budgets on concrete cases.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - Taps that reach each channel's ``clk`` pin and the top's leaf
       clusters at one arrival (about 350 ps at SS) leave the channels'
       flops 172 to 192 ps behind their pins and the top's flops one leaf
       stage behind the taps, so the two levels' means part by 140 to
       150 ps.
     - High
     - The tree is balanced to the channels' flops: each channel pin counts
       with its view's insertion delay, and the two means must lie within
       10 ps.
     - Flat skew script, both modes at SS and FF (runs 051 and 052).
   * - A2
     - A shorter insertion returns a tenth of the cut on each port path,
       about one BUFx2, so with buffers alone the top keeps about 15,000
       hold buffers and all levels about 274,000 placed cells.
     - High
     - Aims of 15,000 hold buffers at the top and 275,000 placed cells; the
       delay cells freed only after a trial under the AXI ports routed
       clean.
     - Cell tables by purpose (runs 051 and 052), the trial in run 051.
   * - A3
     - Release 1.0's routed repair kept 10 ps, and the flat script read
       +0.8 ps, a gap of 9.2 ps, so a margin taken from the extraction gap
       alone (6.7 ps) leaves flat hold at about -2.5 ps.
     - Medium
     - The top's routed repair keeps 10 ps and the channel's 5 ps, from
       the largest measured gaps.
     - Flat timing script, hold in both modes at FF (runs 051 and 052).
   * - A4
     - The cells over 1.9% in run 047 lie in 24 rows that all have stacks,
       so stacks in the empty bottom row feed nothing, and 1.8% at the top
       with the channel's 0.5% share is 2.875% at 1.25 times.
     - Medium
     - The drop was traced to the single VSS strap on M8 over the south
       channel, and M8 now runs at half pitch with VSS first over the
       lowest rows. The aim over both levels is 2.8% at 1.25 times.
     - Sign-off's drop check (runs 050 and 052), make reports' maps at
       1.25 times (run 052).
   * - A5
     - An aim of +20 ps of top setup is out of reach: a shorter insertion
       returns about 12 ps at SS on unshared clock paths, and the IOMMU
       inputs carry no hold padding to give back.
     - Medium
     - The aim is +15 ps at SS.
     - Sign-off's setup slack (run 052).
   * - R4-1
     - A column of the trunk was a channel's width and half of each gap,
       which left the west and east channels, and the IOMMU registers,
       outside every column.
     - Medium
     - The first and last columns reach the die's edges. The trunk was not
       taken (R4-5).
     - Run 049.
   * - R4-2
     - The channel's insertion is a range (142 to 188 ps at SS), so a tree
       balanced to either end puts the top's flops 23 ps off the channels'
       mean, past the 10 ps bound.
     - Medium
     - None to the flow: the tree builder takes the view's arcs. The flat
       skew script now reports the offset of the two means in every mode
       and corner.
     - Flat skew script (runs 051 and 052).
   * - R4-3
     - The ring branch of ``scan_clk`` was sized against the old core
       arrival, so a core tree 134 ps earlier leaves the ring flops 134 ps
       late in shift mode.
     - Medium
     - The ring branch is sized on the built tree at the shift stage and
       again on the routed wires, and is now a copy of the core branch.
     - Flat skew script in shift mode (runs 051 and 052).
   * - R4-4
     - The channel's hold margin of 5 ps lies within the 4 to 6 ps that
       flat timing reads worse than the channel alone.
     - Medium
     - None: the channel's routed hold reads +10 ps at sign-off, and the
       flat script, which judges every path of both levels, reads +9.5 ps
       at worst.
     - Flat timing script, hold at FF (run 052).
   * - R4-5
     - The south channel holds 327 to 328 of its 328 usable tracks once the
       trunk, the trees below the taps and the reset wires are counted, and
       run 034 overflowed at AXI port 0.
     - Medium
     - The trunk was tried and not taken: on the global routes the trees
       below the ports' taps found no M6 track and came out 60 to 80 ps
       late.
     - Run 049.
   * - R4-6
     - A grid refined from an earlier run's drop map can't be rebuilt from
       a clean checkout.
     - Medium
     - The M8 straps are drawn by geometry alone.
     - Run 050, make signoff from a clean checkout (run 052).
   * - R4-7
     - Re-placement alone moved the drop by 0.13 points, more than the 0.1
       points of margin, and the 2.8% holds only while the channel drops
       0.44% or less.
     - Low
     - The plan states both. The new grid reads 1.05% on VDD and 1.17% on
       VSS at the top.
     - Run 052.
   * - R4-8
     - A fixed trunk buffer stood in row 22 of the hot rows under each port.
     - Low
     - The trunk was not taken.
     - Run 049.
   * - R4-9
     - The clk-pin budget (115 + 230 + 5 ps) had no margin for the trunk's
       estimate.
     - Low
     - The channels' pins arrive at 282 to 317 ps at SS with the stock
       tree.
     - Flat skew script (run 052).
   * - R4-10
     - Every FF figure was the SS figure scaled by one factor, though wire
       does not speed up with the cells.
     - Low
     - FF figures are now read from flat timing, not scaled.
     - Flat skew script (run 052).
   * - R4-11
     - The aims of 15,000 hold buffers and 275,000 cells rested on a bound
       that left 51 buffers in hand.
     - Low
     - The delay cells carry the margin: about 7,100 hold cells at the top.
     - Cell tables (run 052).
   * - R4-12
     - A bias of the channels later than the top by one buffer (13 ps)
       breaks the 10 ps bound and costs setup on the channel-to-top paths.
     - Low
     - The bias was dropped.
     - The plan.
   * - R4-13
     - The column edges fall on both AXI port centres and on the reset
       root, and a gated bank has one gate.
     - Low
     - The trunk was not taken. Its columns took each gate with its
       bank.
     - Run 049.

Release 1.2
-----------

The release 1.2 section of the plan (the skip of a faulting tile, made as a
functional ECO on release 1.1's databases) was reviewed before the change
was written, and rows E1 to E5 come from that review. The specification and
the RTL patch were then given, with the requirements and release 1.1's RTL,
to one reviewer who had no part in them, who worked concrete cases through
the patched design and simulated two of them. Rows R5-1 to R5-6 come from
that review, and rows M1 and M2 from the staging model as the skip was added
to it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A 16 KB row on a 4 KB boundary gives spans S0 to S3. S0 and S1 hit,
       and S2 faults while S0 still issues. An invalidation in the wait
       clears the translated spans, and no lookup runs while the channel
       waits, so nothing records which span faulted. A skip applied from
       the head blanks S0's unissued lines and S1 with no error, and
       looking up again from the head asks the IOMMU for S2 again.
     - High
     - The skip abandons every line not yet issued when it is taken, which
       after an invalidation in the wait includes spans ahead of the
       faulting one, and the specification states both cases. The change
       sits in the tile's error state and event kind, reusing the
       read-error path, rather than tracking the span's place.
     - The skip run's invalidation scenario and the one without it, which
       check which lines land with strobes and that no request leaves for
       a skipped line.
   * - E2
     - A skip executes and a ring reset loses its response. The tile drains,
       the next descriptor faults on the same bad buffer, and the repeated
       skip abandons a tile whose fault software never saw.
     - Medium
     - The skip carries the faulting descriptor's index in ``[21:16]`` and
       has no effect unless it names the descriptor waiting on the fault.
     - The skip run's lost-response scenario, the message model's repeated
       skip.
   * - E3
     - The cluster's ECO has no change of its own, so its final layout
       would be release 1.1's database itself, and the frozen check can't
       run when start and final are one file.
     - High
     - A scripted step reads release 1.1's top database with the channel's
       new views and writes the ECO's own final database. The frozen start
       names release 1.1's.
     - The cluster ECO sign-off report, frozen items listed as passed
       (runs 053 and 054).
   * - E4
     - The frozen check counts every net with a changed shape, and the
       router also moves neighbouring nets and clock wires, so a bound
       taken from the patch's own nets is exceeded. Moved clock wires
       shift the insertion that the frozen top reads, with flat hold at
       +9.5 ps.
     - Medium
     - Cells moved stays 0. Cells added and nets rerouted are bounded from
       a trial ECO on the rebuilt database, and the channel's insertion,
       flat hold and the skew over both levels are compared before and
       after.
     - The ECO's run record and the flat timing script on the ECO'd
       netlists.
   * - E5
     - Copying the fan-in cones of every register whose next state changes
       brings in line issue's address and tag registers with their page
       selects and adder if issue changes (400 to 700 cells), and about
       2,500 more if the skip enters the lookup's discard.
     - Low
     - The skip stays out of the discard and line issue's decision, and the
       size is taken from a trial resynthesis before the goals are set.
     - The cone comparison and the cell counts of the ECO's run record.
   * - R5-1
     - Release 1.1 listed no field in ``RESUME``, so a driver that writes 1
       to retry now leaves the channel waiting (descriptor 1 faulted, 1
       written, no request after 300 cycles), or abandons descriptor 0's
       tile.
     - Medium
     - The skip stays in ``RESUME`` as the change asks. The register table
       and *Integration* state that a retry must write bit 0 as 0. The
       locked testbench writes 0.
     - The skip run's plain retry with junk in ``[21:16]``, and every
       release 1.1 run on the patched RTL.
   * - R5-2
     - One 16-line span issues lines 0 to 4, an invalidation clears the
       translation, the span is looked up again and faults with its start
       as VA, and a skip then leaves 5 lines of the named span fetched.
       The specification said the abandoned lines always include the
       faulting span.
     - Medium
     - The specification now says they include every line from the first
       line of the faulting span that had not issued, and that the fault's
       VA can lie before lines already written.
     - The skip run's invalidation scenario.
   * - R5-3
     - With the top's queue full the fault event still enters the channel's
       register, so the skip is carried out at once. The specification said
       it waits, and a skip behind an earlier fault event of the channel
       is dropped, not held.
     - Low
     - The specification now says which of the two holds when.
     - The skip run's full-queue scenario and its held-fault case.
   * - R5-4
     - A BIST run restarts descriptor indices, so a skip lost before one
       and repeated after six pushes abandons the new descriptor 5.
     - Low
     - The specification now says that a skip lost before a core reset or
       a BIST run is dropped, and that the index holds only within 64
       pushes.
     - The specification; no run repeats a skip across a BIST run.
   * - R5-5
     - The translation-fault and lost-access paragraphs still described a
       retry as the only use of ``RESUME``, and a repeated retry can
       translate a later fault again and post one more fault event.
     - Low
     - Both paragraphs updated.
     - The specification.
   * - R5-6
     - ``ev_kind`` as first written took kind 3 from a select over both
       flags, so a point-by-point comparison with no reachability finds
       both kind bits changed and copies both cones.
     - Low
     - The kind bits are ``done_error`` and ``done_skip`` themselves, with
       an assertion that the second never stands alone, so only one bit's
       cone changes.
     - The cone comparison of the ECO's run record.
   * - M1
     - A skip after a read error had landed set the skip flag, so the tile
       ended with kind 3.
     - Medium
     - The skip sets the flag only while the tile holds no error.
     - Staging model, the partition bench's error sweep.
   * - M2
     - An error beat landing in the skip's own cycle was not yet in the
       error flag, so the tile again ended with kind 3.
     - Medium
     - A landing error clears the skip flag after the skip sets it.
     - Staging model, the partition bench's sweep from 8 cycles before the
       skip to 8 after.

Release 1.3
-----------

The release 1.3 section of the plan (spare groups in both bases, then a
metal-only ECO of two status bits through them) was reviewed before the
change was written, and rows S1 to S5 of this section come from that review.
They are not the plan's rows S1 to S9 above. The plan section and the
specification of both bits were then given, with the requirements and
read-only access to release 1.2's RTL, run records, sign-off configurations
and layouts, to one reviewer who had no part in them, before the RTL patch
was written. Rows R6-1 to R6-10 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The ``STATUS[11]`` change alters the cone of the channel's response
       register bit 11. Synthesis maps the read multiplexer with the whole
       library (``OR2``, ``AO21``, ``AND3``), and release 1.2's cone step
       copies synthesis's own gates, which no group holds, while nothing
       may be added.
     - High
     - The cut cone is mapped again by synthesis onto the spare kinds alone,
       and the spares that each region needs are counted from that mapping.
     - The mapping report of the ECO runs (gates by kind and the group each
       one takes) and cells added 0 in the frozen reports of both ECO
       sign-offs (runs 055 and 056).
   * - S2
     - The top's cells lie in two stripes along the 1,090 um strip and in
       the gaps, so groups reaching 25 um would need about 46 for the
       stripes alone, over the 2% area bound once the gaps are counted.
     - High
     - The top's distance is 40 um, with groups in both stripes at most
       67.5 um apart and in each gap that holds cells, and the flops in
       every other group.
     - The spare distance script on both spare bases, seen to fail on the
       channel's base with one group taken out, and the area share in the
       run record.
   * - S3
     - An except that matches no change fails the frozen check: the top's
       netlist does not change with new channel views, and both status bits
       reach response register bits that other fields drive, so an except
       for a view or for a spare flop joining a clock matches nothing.
     - Medium
     - Every except list is taken from a trial's frozen report. The spare
       bases except the spare cells (the top's netlist) and the spare flops,
       which the clock-tree check counts as new sinks. The eco2 tables carry
       no except.
     - The frozen checks of all four release 1.3 sign-offs (run 056).
   * - S4
     - With the tie nets routed before the fill goes back, a decap placed
       beside a group lands on a tie wire on M1, and drc fails.
     - Medium
     - The fill goes back before the tie nets are routed.
     - drc and the router's marker count of both spare-base sign-offs
       (runs 055 and 056).
   * - S5
     - With 16 events queued and every channel idle, the memory test starts
       and leaves the event queue as it is, so ``EVT_INFO[14]`` reads 1
       during the run, against a plan that said both bits read 0.
     - Medium
     - ``EVT_INFO[14]`` follows the queue through the memory test, and only
       ``STATUS[11]`` is 0 during it.
     - The ``status_bits`` scenarios of the ``registers`` run, which fill
       the queue, start the memory test and read both registers during it.
   * - R6-1
     - The specification said that the read in which ``STATUS[9]`` first
       reads 1 also reads ``STATUS[11]`` at 1. A poll of channel 0 reads
       once every 7 cycles, while the event is granted 3 cycles after it is
       loaded, so a correct design fails a testbench that checks it.
     - Medium
     - The specification gives the cycle rule: both rise together,
       ``STATUS[11]`` falls at the grant, and a poll may see ``[9]`` at 1
       with ``[11]`` at 0.
     - The ``status_bits`` scenarios of the ``registers`` run.
   * - R6-2
     - Release 1.2's top reads +15.2 ps of setup in the flow and +21.3 ps in
       sign-off, and the worst path lies beside a group whose tie nets the
       stage routes, so a +15 ps aim read from the flow has 0.2 ps left.
     - Medium
     - The aims are read from sign-off.
     - The slack check of the spare-base and ECO sign-offs of release 1.3
       (run 056).
   * - R6-3
     - "Until the cycle the queue takes it" can be read as the grant or as
       the event's arrival, which comes up to 8 cycles later.
     - Low
     - The specification says the grant and states the gap.
     - The ``status_bits`` scenarios of the ``registers`` run.
   * - R6-4
     - Reading ``STATUS`` before ``EVT_INFO`` can see a held event and then
       a full queue that the same event has just filled, so software
       concludes a stall that has ended.
     - Low
     - The specification gives the order: ``EVT_INFO`` first, then
       ``STATUS``, with no pop between.
     - The specification.
   * - R6-5
     - The specification said that both registers answer two cycles after
       the request, which holds for the channel's but not for the top's.
     - Low
     - The sentence now says that both answer as in release 1.2.
     - The ``registers`` run.
   * - R6-6
     - A touched path repaired only to +5 ps of hold reads 4 to 6 ps worse
       with both levels together.
     - Low
     - The flat check over both levels judges the touched paths too.
     - Flat timing of release 1.3 in the own checks.
   * - R6-7
     - Four derived figures did not recompute: the stripe pitch, the
       farthest stripe cell, the channel's share and the reason for 40 um.
     - Low
     - The plan's figures are corrected.
     - The plan, and the spare script's figures in the run record.
   * - R6-8
     - The plan gave no rule for a later fix that uses a spare flop, which
       changes the frozen clock tree and must join a chain.
     - Low
     - The plan gives the rule: the flop's clock pin joins the nearest leaf
       by metal, its scan pins are stitched beside it, and the clock tree's
       except of that fix names it.
     - The plan; release 1.3 uses no spare flop.
   * - R6-9
     - The requirements ask that every cell serves the function, and about
       830 spare cells drive nothing.
     - Low
     - The plan and the spare bases' sign-off configurations give the
       reason: the spares are how a later fix reaches the function without
       new base masks.
     - The plan.
   * - R6-10
     - No run named the new bits' cases (16 events with a channel holding
       one, a pop and the refill, the memory test, both resets).
     - Low
     - The ``status_bits`` scenarios, run at the end of the ``registers``
       run, cover them.
     - The ``status_bits`` scenarios of the ``registers`` run.

Release 2.0
-----------

The release 2.0 section of the plan (the cluster at 1.0 GHz on a new base,
with one layout of each level signed off at both grades) was reviewed against
its budgets before the work began, and rows G1 to G3 come from that review.
None of their covers has run yet, because no release 2.0 layout has been
signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - ``channel`` and ``channel_1ghz`` judge the same channel GDS. A cluster
       configuration whose channel ``[[macro]]`` names no report takes the
       newest report on that GDS, so ``cluster`` can read the open 1.0 GHz
       channel run and fail its levels item while only the faster grade is
       open, and ``cluster_1ghz`` can read the 900 MHz run and count each
       copy at 23.0 mW instead of about 24.5 mW (11.6 mW low over eight).
     - High
     - Each cluster configuration names its own grade's channel report and
       runs after that channel's sign-off.
     - The levels item and the power figure of both cluster configurations
       in the release run, each citing its own channel report.
   * - G2
     - The top spends 157 ps of ``sp6_ready`` (port gate, wires and
       shift-mode hold padding) and the channel 480 ps. A channel budget
       scaled from 900 MHz passes the channel with +40 ps while the top
       misses by 37 ps on the same path (637 of 600 ps), and placement
       can't help because the top has no register on it. The IOMMU
       invalidation, whose registers already stand at their pins, misses in
       the same way, and the channel's ``bist_run`` input goes to about
       -10 ps.
     - High
     - Every partition budget of both grades is derived from the top's
       measured side of the path. The channel's ``sp_ready`` budget is about
       440 ps, and cutting about 40 ps from its pop path is a channel closure
       item. A register on the IOMMU invalidation at its port is planned from
       the start, with the specification's ordering checked against it (rows
       R7-1 to R7-4).
     - The interface budget report of both levels at 1.0 GHz and a flat
       timing run across both levels at 1.0 ns, with the worst
       ``sp*_ready``, ``iommu_inv*`` and ``bist_run`` paths listed.
   * - G3
     - The specification's 4 mW and 2 mW per SRAM hold at 900 MHz, and the
       SRAMs are 10 of the channel's 23.0 mW. With the locked 1.0 GHz
       channel limits keeping them, sign-off counts the channel at about
       24.5 mW instead of 25.6 mW, so the faster grade's power and drop come
       out about 4% low.
     - Medium
     - The locked 1.0 GHz channel limits give 4.444 mW and 2.222 mW, scaled
       by 1.111, with the reason in a comment.
     - The 1.0 GHz channel sign-off's power figure and the drop at 1.25
       times the 1.0 ns workload.

Release 2.0 invalidation register
---------------------------------

The register on the IOMMU invalidation at its port (row G2) changed the
specification and the reference model before the RTL. The change was then
reviewed by one reviewer who had no part in it, who worked the port's cycles
through the RTL and simulated them. Rows R7-1 to R7-4 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R7-1
     - With every channel idle and an invalidation accepted in cycle ``t``,
       channel 7 takes it in ``t + 9``, and its ``inv_done`` is low from
       ``t + 10`` for its four settle cycles even with empty staging. It is
       high again in ``t + 14`` and reaches the west end through eight chain
       registers in ``t + 22``, so ``iommu_inv_done`` comes in ``t + 23``
       and ``iommu_inv_ready`` rises in ``t + 24``. The specification gave
       ``t + 21`` from the arbiter's wait of 18 cycles, which never sets the
       minimum, and the testbench's faults run prints 23 cycles.
     - Medium
     - The specification gives ``t + 23``, with ready back in ``t + 24``,
       and derives it once from the channel's settle time. The channel ports
       state that ``inv_done`` stays low for at least four cycles. The
       reference model's ``INV_DONE_CYCLES`` is 23, and its tests follow.
     - ``invalidation_timing`` of ``make verify-iommu-port`` on the cluster
       RTL, built from the reference model and seen to fail against the
       model with 21 cycles (``make verify-iommu-port-bad``), and the
       model's self-test.
   * - R7-2
     - The new ordering table of the interface was a simple table whose
       wrapped first column started a new row on every continuation line,
       so it rendered as six broken rows.
     - Low
     - It is a list table. The interface renders with no docutils warning.
     - A docutils build of the interface with warnings as errors, and its
       tables read back row by row.
   * - R7-3
     - Five IOMMU ports (``iommu_req_vpn``, ``iommu_req_chan``,
       ``iommu_rsp_chan``, ``iommu_rsp_ppn`` and ``iommu_inv_vpn``) were
       indented into the description column and rendered inside the row
       above them.
     - Low
     - They stand in the first column. The same fault hid
       ``ring_in_data`` and ``ring_out_data`` in the ring's table and three
       register ports in the channel's, and a wrapped offset split the
       ``DESC0`` to ``DESC7`` row. All are fixed.
     - The interface's tables read back row by row from docutils.
   * - R7-4
     - *Models* still gave the message model's size before the port
       register, described neither the register nor ``INV_WAITS_FOR_PORT``
       and ``PLAIN_INVALIDATIONS``, and had no test for the counterexample
       with ``INV_WAITS_FOR_PORT`` false. There a plain invalidation is taken
       while an answer from the old table waits behind it and completes
       while the answer still waits, a remap's invalidation is then taken
       and sent ahead of the old answer, and a line issues with the old
       page. It also said that no line issued after an invalidation was
       accepted uses the old page, which the model allows until the channel
       takes the invalidation (``t + 2 + c``).
     - Low
     - *Models* gives the new figures, the register, both switches and the
       counterexample, which is now the case
       ``invalidation_behind_response``, and states the old-page rule from
       the channel's taking of the invalidation.
     - ``invalidation_behind_response`` of ``make verify-iommu-port``, with
       responses in every cycle from ``t + 1`` until after
       ``iommu_inv_done`` and a second invalidation offered, which must be
       taken two cycles after the first cycle without a response and reach
       every channel after every waiting response. It was seen to fail
       against the model with 21 cycles and against an expectation that put
       the invalidation ahead of the last response. The message model, with
       no error and with the counterexample when the switch is false.

The review also found three unclear passages of the interface, now
reworded: the ready row of the timing table, which said that ready returns
in the cycle after ``iommu_inv_done`` even while responses wait, the reset
rule, which did not hold for the invalidation port's registers, and the
first line that a skip leaves unread after an invalidation, which is the
first line not issued by cycle ``t + 2 + c``.
