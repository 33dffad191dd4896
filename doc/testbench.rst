Testbench
=========

The cluster's testbench (``tdma_tb``) drives ``tdma_cluster`` through its
ports alone and checks every beat, event and register response against the
Interface page. It was written from that page, not from the RTL. You choose a
run with ``+test=NAME`` and ``+seed=N``, and each run ends with ``BENCH PASS``
or ``BENCH FAIL`` as its last line. A watchdog ends a run that hangs after
200 us of simulated time (``+watchdog_ns=N`` changes it), and a run stops
after 20 errors (``+max_errors=N``).

``tb/bench.f`` lists the RTL and then the bench. ``make bench`` runs every
run that the cluster's design file lists in the four-state simulator, and the
sign-off command builds the same files with Verilator and runs them there.

The core clock takes its period from ``+period_ns`` (1.111 ns by default).
The ring clock runs at 5.0 ns and the scan clock at 10 ns, with phase offsets
that keep the three clocks from lining up. ``scan_en`` stays at 0 and
``node_id`` is 2. ``test_mode`` stays at 0 except in the last part of the
core_reset run, which holds ``clk`` low meanwhile. Both resets are held low
at the start, and no output is judged until the reset has acted.

Bench models
------------

=================== ========================== ===============================================
Model               File                       Work
=================== ========================== ===============================================
Memory              ``tdma_tb_memory.sv``      one per AXI port, returns data that is a hash of
                                               the physical byte address, after a latency drawn
                                               from a range, with reordering and optional
                                               SLVERR lines
IOMMU               ``tdma_tb_iommu.sv``       4 KB and 2 MB pages and unmapped pages, answers
                                               from its table as it stands at answer time,
                                               sends invalidations and checks their done pulse
Scratchpad          ``tdma_tb_scratchpad.sv``  one per channel with its own ready pattern,
                                               compares each beat with the tile layout
Ring master         ``tdma_tb_ring.sv``        sends request flits, matches responses by tag
                                               and order, times out lost accesses and sends
                                               flits for other nodes that must pass unchanged
Shared state        ``tdma_tb_common.sv``      page table, data function, tile walk, expected
                                               tiles and events per channel
Runs                ``tdma_tb.sv``             the cluster, clocks, protocol checks and runs
SRAMs               ``models/fakeram*.sv``     the macros, with an optional stuck cell
=================== ========================== ===============================================

The SRAM models behave as plain single-port RAMs unless ``+sram_fault=PATH``
names part of a macro's instance path (``u_chan5.u_queue`` for channel 5's
queue). That macro then reads one cell stuck at ``+sram_fault_value`` (1 by
default), at word ``+sram_fault_word`` and bit ``+sram_fault_bit`` (both 0 by
default), from ``+sram_fault_ns`` on. The bist run runs a march with the
fault only when ``+sram_fault_macro`` also gives the macro's bit in the
``BIST`` register's failed field, and it fails if its good runs have not
ended by ``+sram_fault_ns``.

Expected beats are computed when each beat arrives, from the pushed
descriptor, the page table at that moment and the memory's data function.
A test only changes a mapping while no tile reads the page, so a late
computation gives the same answer as an early one, and a page that is mapped
after a fault is seen at its new address. For every beat the checker
compares the strobe exactly and the data under the strobe. A tile with a
read error must give zero strobes from its first failing line to its end,
and its lines before that one are checked as usual.

Checks in every run
-------------------

============== =================================================================
Where          Check
============== =================================================================
top            no valid or ready leaves a core port while ``rst_n`` is low, at
               every falling clock edge and just after ``rst_n`` falls
each model     ``arvalid``, ``iommu_req_valid`` and ``spN_valid`` held with a
               stable payload until accepted
memory         ``arlen`` 1, ``arsize`` 5, ``arburst`` 1, a line-aligned address,
               and every AXI ID unique among the outstanding
memory         every line request is the next line of the channel's oldest tile
               (line 0 when the tile is new), at its translated address, and its
               tag counts every line of every tile pushed, fetched or not
IOMMU          at most one translation request outstanding per channel
memory, IOMMU  ``rready``, ``iommu_rsp_ready`` and an idle ``iommu_inv_ready`` at 1
               from the seventh cycle after ``rst_n`` rises
scratchpad     every beat, its strobe and the tile's beat count
top            every event (sequence number, kind, channel, descriptor index and
               VA), and a completion only after the tile's last beat
ring master    register responses in request order, with the right kind and node,
               and no response lost outside a reset
ring master    flits for other nodes passed on one ring cycle later, unchanged
IOMMU, top     ``iommu_inv_done`` only with an invalidation pending,
               ``iommu_inv_ready`` low until it, and every line requested before the
               invalidation returned and retired on its scratchpad port
top            at most 128 lines of a channel requested and not yet retired to
               its scratchpad
top            no line of a faulting span, or of the rest of its tile, written
               to the scratchpad before ``RESUME`` is sent, read error or not
============== =================================================================

The ring master sends a flit for another node in 5% of its idle ring cycles
(20% in the reset runs), and checks that it comes out unchanged one ring cycle
later.

At the end of each run every pushed tile must have arrived, its event must
have been read and popped, the event queue must be empty and no line may be
outstanding at either memory.

Runs
----

============== ============================================================================
Run            What it does and checks
============== ============================================================================
workload       All eight channels stream one tile each (24 rows of 4 KB in two planes,
               1,536 lines, channel 3 with 4,000-byte rows) with memory latency 100 to 200
               cycles and reordering. Six channels use 2 MB pages and two use 4 KB pages.
               ``+lines=N`` sets the lines a channel. Prints ``port0_beat_pct`` and
               ``port1_beat_pct``.
single         Channel 2 alone on a 2 MB page, warmed by one tile, then a 640-line tile at a
               latency of 360 to 420 cycles. Prints ``issue_cycles_per_line``.
pairs          Channels 0 and 1 on port 0 and 4 and 5 on port 1, each with a 512-line tile
               at a latency of 330 to 380 cycles. Fails if any channel is above 4.0 cycles
               per line.
short_rows     640 rows of 64 bytes on channels 5 and 1 (the latter with a negative stride)
               at a latency of 370 to 420 cycles. Fails above 4.0 cycles per line.
faults         256-byte rows at an 8 KB stride with row 10's page unmapped and row 16's
               page refused once; rows that start mid-page with their first page unmapped;
               rows that cross 2 MB pages mapped out of order. Every line is read once.
               Then a 4 KB page, a 2 MB page and all entries are remapped and invalidated,
               with traffic in flight (one channel translating a new 4 KB page every
               line), and the new data must arrive. One response from the old table is
               held back and sent in the same cycle as the invalidation of its page, and
               the lines, and those of a later tile on that page, must come from the new
               page. Then every channel reads 256 one-line rows, each on a new 4 KB page
               and at a new line of its page, with one page unmapped per channel and
               three invalidations of unused pages meanwhile. No channel may wait behind
               more than 64 translation requests of others, and ``FAULT_VA`` must still
               give the fault after the tile. Last, an invalidation must wait for
               channel 7's lines behind a scratchpad that is stalled 50 cycles in 100.
               Then every channel reads 32 one-line rows, each on a new 4 KB page,
               which must take exactly 32 translations, and reads them again, which
               must take none.
read_error     SLVERR on beat 1 of line 20 of 160, beat 0 of line 5 of 120, both beats
               of the last line and beat 0 of the first line, each followed by a good
               tile, so that more than 128 lines follow every error. No line of a failed
               tile may be requested more than 24 cycles after its error beat was
               accepted. Then a row over a mapped and an unmapped page with an error on
               line 3, twice: once with the error landing before the fault answer (no
               fault event may follow), and once with the fault posted first (one fault
               event, a RESUME with the page still unmapped, and no second fault). Last,
               six such rows with the fault answer taken from 24 cycles after the error
               beat to 6 cycles before it. Either outcome is accepted, except that no
               fault may be posted when the error beat came 16 or more cycles first.
backpressure   Channel 4 alone at a latency of 360 to 400 cycles with its scratchpad ready
               low 8 cycles in every 32 must hold 4.0 cycles per line. Then every channel
               at once under its own ready pattern (random at 30 to 70%, or low 8 in 32,
               12 in 24, 20 in 50 and 40 in 60), ``arready`` at 40% on both ports and a
               latency of 50 to 700 cycles.
core_reset     A two-cycle and a long core reset in mid-traffic, four accesses in flight as
               the long one starts (at most one lost, the others answered in order),
               accesses to core registers during it (error responses), an access in the
               first ring cycle after each (error or the right data) and one ten ring
               cycles later (the right data), then quiet ports, empty queues and cleared
               descriptor words, and new traffic from descriptor index 0 and event
               number 0. Last, 13 two-cycle resets fall 0 to 24 cycles after two reads
               were sent, so that some come while the register bus executes one. At most
               one of each pair may be lost, and ``ID`` must read right ten ring cycles
               after each reset. Last, a core reset in test mode with ``clk`` held low:
               ``axiN_rready``, ``iommu_rsp_ready`` and ``iommu_inv_ready`` must rise
               within six ``scan_clk`` cycles of ``rst_n`` rising and stay up, with no
               valid raised.
ring_reset     A 40-cycle ring reset with accesses in flight while DMA goes on, an access in
               its first ring cycle after (lost), one in its second (lost, refused or
               answered) and one ten ring cycles after (answered), queued events still
               there, and four event pops sent 0 to 4 ring cycles before a ring reset and
               repeated after it. The oldest event is read between the two pops of each
               pair, and exactly one event must have gone. Then ten two-cycle ring resets
               at gaps of 1 to 10 ring cycles, and nine core resets that overlap a ring
               reset, falling from three ring cycles before it to six after. Ten ring
               cycles after each, ``ID`` must read right.
registers      ID, DESC0 to DESC7 on every channel, STATUS, LINES, FAULT_VA, errors on
               reads and writes of unmapped addresses (among them every address one
               offset bit away from a register), on reads of write-only registers and on
               writes to read-only registers, a RESUME with no fault, descriptor words
               kept after a push, a fifth outstanding request dropped, 64 descriptors
               queued behind a fault with the 65th refused, and the event queue filled to
               16 with the channel held back. While it is full, channel 3 faults and is
               resumed with its page still unmapped, so two fault events must follow once
               the queue drains. Last, one-line tiles pushed again from the kept
               descriptor words take the event numbers past 256.
bist           BIST started while a channel is busy, the tile completing first, pushes
               refused while it runs, ``bist_done`` with ``bist_fail`` 0 between 1,200 and
               2,500 cycles after the channels went idle, empty queues and indices from 0,
               and two tiles. Then four runs started as a push reaches idle channel 7,
               from 4 cycles before the push is sent to 8 cycles after: each push must be
               refused, or its tile must arrive before the run. With the plusargs of the
               design file, a run with a stuck cell in channel 5's queue macro must give
               ``bist_fail`` and exactly bit 15 of the failed field. A core reset then
               clears ``bist_done`` and ``bist_fail``.
============== ============================================================================

Partition bench
---------------

The top narrows two of the channel's ports, so a few of the channel's
behaviours never show at the cluster's pins. The register bus forces the
read data of every error response to 0, and the translation broadcast
carries one word a cycle, so a channel never sees a response and an
invalidation in the same cycle. The partition bench (``tdma_channel_tb``)
drives one ``tdma_channel`` (channel 6) through its own ports and checks
those two cases, each from the Interface page.

================ ===========================================================================
Part             What it does and checks
================ ===========================================================================
registers        reads all 256 word offsets after reset. The twelve readable registers
                 answer without an error, and every other offset answers with an error and
                 read data 0, two cycles after the request
fill and remove  a one-line tile on a new page P. The answer to its translation comes in
                 the same cycle as an invalidation of P, and the table then maps P to a
                 new page. The line must wait for a second translation and be read from
                 the new page. This is done 32 times, so that the answer meets the
                 invalidation in every micro-TLB entry
fill and keep    between the 16th and 17th rounds, a tile of two one-line rows on page Q,
                 whose answer comes in the same cycle as an invalidation of another 4 KB
                 page of the same 2 MB page. Both lines must be read from Q after that
                 single translation
end              ``STATUS`` idle with an empty queue, ``inv_done`` high and ``LINES`` 34
================ ===========================================================================

The bench answers translations three cycles after the request and lines four
cycles after it, and checks every scratchpad beat and the completion event.
``tb/channel_bench.f`` lists its files, and ``make bench-channel`` runs it in
the simulator (``make bench`` runs it too). The channel's sign-off
configuration names it as an extra bench, so that the channel's mutants are
graded on it as well as on the cluster's runs. It runs 3,057 cycles.

Ring reset edge bench
---------------------

A ring reset takes effect in the node at the third ``ring_clk`` edge after
``ring_rst_n`` falls (*Interface*, Ring reset alone), and a request sampled
at that edge must be ignored. The cluster's testbench does not aim a request at that
edge. The ring reset edge bench (``tdma_ring_edge_tb``) places a request on it in every trial. It
drives and samples the ring at the falling edge of ``ring_clk`` and counts
ring cycles from the cycle in which the pin falls (F).

Each trial writes a value A to ``DESC0`` of one channel and checks the
response. It then sends a write of another value V to the same register so
that it is sampled at edge F + 3, holds the reset low until cycle F + 7,
and reads ``DESC0`` at the first edge ten ring cycles after the rise. The
read must answer A, and the write of V must get no response. The flits
around the write prove the edge. A flit for another node sampled at F + 2
must come out one cycle later, and ``ring_out_valid`` must be 0 after
F + 3. In most trials a read of ``ID`` sent 50 ring cycles before the fall
waits in the node behind flits for other nodes, so a node still at work
would have sent its response in the free slot after F + 3. That response
must never come, since the reset loses it. Trials without a waiting
response are tied to an earlier trial with the same fall time, because the
reset edge depends only on where the pin falls in the ring cycle. Flits
sent while the pin is low must be dropped, and flits from the fourth edge
after the rise must pass.

================ ===========================================================================
Trials           What they vary
================ ===========================================================================
1 to 9           channels 0, 3 and 7, falls 1.0, 2.5 and 4.0 ns into the ring cycle,
                 and the ``clk`` rise at 0.1 to 0.9 of its period after the request
                 edge, set by stretching one low phase of ``clk``
control          the write sampled one edge earlier, at F + 2, where the node still
                 works as before: the waiting response must leave in the write's slot,
                 and ``DESC0`` may read A or V
================ ===========================================================================

``tb/ring_edge.f`` lists its files, and ``make bench-ring-edge`` runs it at
both ``clk`` periods (1.111 and 1.0 ns, ``+period_ns``). ``make bench`` runs it
too. ``make bench-ring-edge-bad`` runs it on an RTL copy whose node accepts a
request without the reset term, and passes only if the bench fails. Continuous
integration runs both. The simulator gives no setup time, so every fall in the bench is taken
at the third edge. The fourth-edge case, a fall that misses setup to the
first edge, is not simulated.

Figures
-------

``port0_beat_pct`` and ``port1_beat_pct`` count the cycles of the steady window
in which a beat was accepted on the port. The window starts 256 cycles after the
latest of these: the first beat on port 0, the first beat on port 1 and the first
line request of every channel. It ends at the last line request of the channel
that finishes issuing first, because that channel's share of the port falls
after it. The run also prints ``steady_start_ns`` and ``steady_end_ns``, the
window's times, so that power can be taken over it.

``issue_cycles_per_line`` is the number of cycles between the line requests
accepted for lines 128 and 639 of the measured tile, divided by 511. Lines
before 128 are left out because staging starts empty and the 128-slot limit
only binds once the first lines are in flight. The pairs, short_rows and
backpressure runs measure each channel in the same way.

The memory's latency is counted from the request's acceptance to the beat's
selection, as in *Interface* (Throughput), and two lines due in the same
cycle delay one of them. Each rate run therefore prints the longest return
that it saw, from acceptance to the last beat, and fails if it exceeds 440
cycles, so that even the port's wait stays within the latency bound under
which one line every four cycles is promised. The latency ranges keep the
spread within 80 cycles.

Interpretations
---------------

Where the Interface page leaves a choice, the bench accepts these answers:

- An access sent in the first ring cycle after a core reset may be answered
  with an error or correctly, but never lost.
- ``STATUS`` shows ``active`` (bit 8) while a channel waits on a fault.
- A channel stops issuing a failed tile's lines within 24 cycles of the
  error beat's acceptance at the port (five to land, the rest for the issue
  stage and the request chain).
- Line tags are learned again from the first line request after a core
  reset or a BIST run. The Interface page gives no tag for the first line
  after either.
- The Interface page sets no fairness rule for the channels' translation
  requests (the Plan calls the arbiter fair to every channel). The bench
  checks only that no channel waits behind more than 64 requests of others,
  eight times an even share.
- ``LINES`` is read only after tiles without a read error, because the
  Interface page doesn't say whether a line sent with zero strobes counts
  as retired.
- The descriptor words are written again before a push that follows a BIST
  run. The Interface page says that a core reset clears them and is silent
  on a BIST run.
- In test mode ``scan_clk`` drives the core clock tree, so the six cycles
  within which the ports open after a core reset are ``scan_clk`` cycles.
- A page that a channel has translated among its last 32 translations, with
  no invalidation or reset since, is found in its micro-TLB, because the
  micro-TLB holds 32 entries filled in round-robin order.
- At the channel's own ports, an error response carries read data 0, since
  an unmapped offset has no field and a field that is not listed reads 0.

Results
-------

Measured with seed 1 at 1.111 ns, one run at a time on one core, in the
two-state build. The four-state simulator gives the same verdicts, and so do
seeds 2 to 6.

============== ============ ========= ===================================================
Run            Core cycles  Seconds   Result
============== ============ ========= ===================================================
workload       13,358       1.72      pass, ``port0_beat_pct`` 100.00 and
                                      ``port1_beat_pct`` 100.00 over 9,688 cycles
single         4,263        0.52      pass, ``issue_cycles_per_line`` 4.000
pairs          4,348        0.54      pass, 4.000 on each of the four channels
short_rows     4,348        0.55      pass, 4.000 on both channels
faults         31,166       3.92      pass, at most 12 requests of others between two
                                      translations of one channel, and 32 pages held in
                                      every micro-TLB
read_error     8,601        1.00      pass, the error won down to a fault answer 2 cycles
                                      ahead of the error beat
backpressure   11,022       1.34      pass, 4.000 on every channel with ready low 8 cycles
                                      in 32, and 127 lines in flight or staged at most
core_reset     10,265       1.31      pass, 4 of the 26 reads cut by the short resets lost,
                                      ports open 5 ``scan_clk`` cycles after the reset in
                                      test mode
ring_reset     6,531        0.83      pass
registers      37,125       4.60      pass, 278 events
bist           17,008       2.03      pass, ``bist_done`` 1,641 cycles after idle, and
                                      failed macro 15 with the stuck cell
============== ============ ========= ===================================================

The eleven runs take about 18 seconds together (the sign-off command's bench
check gave 13.4 seconds of simulation in run 040). The checks of run 042 add
4,207 core cycles to the 143,828 of all runs, so the times of faults and
core_reset above are scaled from their run 040 times by their cycles. They
were measured again on a machine with a load of about 20 on 15 cores, where
all eleven runs took 23.8 seconds of simulation.

Coverage and mutants
--------------------

The sign-off command's coverage over all eleven runs reaches 99.8% of the
RTL's lines (1,150 of 1,152) and 99.6% of its branches (514 of 516), with no
exclusion (run 040). Coverage has not been run since the checks of run 042
were added. These are left:

- The default arm of the translate stage's state machine (two lines and a
  branch) is never reached, because no input leads to an unused state code.
- The ring head's core side never sees a new round request in the one cycle
  in which it leaves a round. The ring side starts a round only once it has
  seen the core's acknowledge fall, which reaches it through a two-stage
  synchronizer after the core has left, so the arm does not appear to be
  reachable from the ports.

The sign-off command's mutant check (run 042) catches 30 of 30 in the draw
over all modules and 20 of 20 in control logic at the cluster (one more
proved equivalent). At the channel, with the partition bench, it catches 30
of 30 and 19 of 20 (two more proved equivalent). The channel's last survivor
changes no output, as far as a reading of the RTL shows, but sign-off's
proof of that does not finish (Netlist verification, section Mutants).

Release 1.2
-----------

Release 1.2 added the skip of a faulting tile (*Interface*, Skipping a
faulting tile) as an ECO, with its testbench changes as a patch to release
1.1's bench. Both the RTL change and the bench changes are now part of
``rtl/`` and ``tb/``. ``make bench`` runs the partition bench and every run
of ``designs/cluster.json``, which lists the eleven runs above and the skip
run, and the sign-off command builds the same files with Verilator.

The bench handles the skip as follows:

- The bench marks a tile skipped before it writes the skip, because the
  tile's unfetched lines may retire before the write's response is back. A
  line of a skipped tile must carry its strobes and data if it was requested
  at the port before it retired, and all strobes 0 if not.
- Once the skip is written, no line of the tile from its faulting span on
  may be requested. Where the scenario knows that no more lines can issue,
  the bar starts at the first line not yet requested.
- A read error on a line that was never fetched is never seen, so the tile
  ends with a skipped event (kind 3) unless a fetched line failed, and then
  with a read-error event (kind 2). Both must carry the descriptor's base as
  VA and come after the tile's last beat.
- The memory models log every line request (channel, tag, address and
  cycle), and the IOMMU model every request and answer (channel, page and
  cycle). A scenario uses the logs to check that no translation request
  leaves a channel from its fault until the skipped tile's last beat, and
  that no line is requested after an invalidation during the wait.
- The tag of each tile's first line is kept, so that the run can show the
  next descriptor's tags running on past the unfetched lines. The memory
  check of every run already counts them.

Skip run
~~~~~~~~

The ``skip`` run goes through these scenarios in order and prints a note as
it starts and ends each one. The memories fail any line that is read twice,
except while the event queue is being filled and on port 0 in the lost
response scenario, which reads two lines again by design.

============================ =========================================================================
Scenario                     What it does and checks
============================ =========================================================================
lines in flight              Channel 2 faults at line 40 of a 96-line row, at a memory latency of 300
                             to 400 cycles. Once lines 0 to 39 have been requested, the faulting page
                             is mapped and the skip is written, and lines must still be in flight at
                             its response. Lines 0 to 39 must arrive with their data and 40 to 95
                             with strobes 0, with ``STATUS[9]`` at 0 after the write, a skipped event
                             and no translation request. A 20-line tile, a tile that faults on its
                             first line (all 12 lines blank, base bits ``[5:0]`` set) and a 16-line
                             tile follow. The first tags of the two complete tiles must come 96 and
                             32 lines on, and ``LINES`` must count every line
invalidation during the wait Channel 5 reads 14 rows of 16 lines, each row on its own 4 KB page, with
                             row 9's page unmapped and its scratchpad stalled, so that issue stops at
                             the staging limit (127 lines) with the spans ahead of row 9 translated.
                             An invalidation of an unused page during the wait clears them. No line
                             may be requested after it, and after the skip exactly the 127 lines
                             requested before it arrive with data and the other 97 blank, with no
                             translation request
staging full                 The same without the invalidation. The lines that had not been issued
                             when the skip was carried out are not fetched either
read error before            Channel 6 reads an 8-line row whose lines 2 to 7 lie on an unmapped page,
                             as in the staging model's case ``staging_skip_after_error``. Lines 0 and 1
                             return after the fault event, line 1 with an error on beat 0, and the
                             skip follows. Line 0 must arrive with its data and lines 1 to 7 blank,
                             the tile must end with a read-error event, and the next tile's first tag
                             must come 8 lines on
read error after             Channel 7 skips with all 64 lines ahead of its fault in flight, and the
                             error on beat 1 of line 50 lands after the skip's response. Lines 50 to
                             79 must be blank, the tile must end with a read-error event, and the
                             next tile's first tag must come 80 lines on
other descriptors            While channel 4 waits on a fault, skips naming the queued next
                             descriptor, the index before and the index with bit 5 flipped each get
                             an OK response and leave ``STATUS[9]`` at 1, with no event, no beat from
                             the faulting span on and no translation for 200 cycles. A ``RESUME`` of
                             ``0xFFFFFFFE`` with the page still unmapped must then bring a second
                             fault at the same VA, and one with the index in bits ``[21:16]`` and bit 0
                             at 0 with the page mapped must complete both tiles with all their data
no fault                     Skips naming the next and the last index on idle channel 1 leave its
                             ``STATUS`` as it was, and a skip naming the active descriptor while it
                             streams 128 lines leaves its data and completion as they were
fault event held back        With 16 events queued, channel 1 faults, is resumed with its page still
                             unmapped and faults again. The second fault event can't enter the
                             channel's event register, so ``STATUS[9]`` must stay 0 and a skip must
                             have no effect. Once one event has been popped, ``STATUS[9]`` rises, the
                             skip works and the events come out in order (both faults, then the
                             skipped event)
event queue full             With 16 events queued, channel 3 skips its faulting tile. After the
                             tile's last beat its next descriptor must not start (no line or
                             translation request in 200 cycles) until two pops have let in the
                             fault event and then the skipped event
response lost                As in the message model's case ``repeated_skip``, channel 0 is pushed one
                             8-line row twice, with lines 2 to 7 on an unmapped page. The skip of the
                             first is sent, and a three-cycle ring reset falls 0 to 12 ring cycles
                             later, until one reset loses the response of a skip that was carried
                             out. Once the second has faulted, the repeated skip must get an OK
                             response and leave it waiting (``STATUS[9]`` at 1, no event, no beat
                             from line 2 on and no translation in 200 cycles). Mapped and retried,
                             the second must then read all 8 lines and complete
ring reset                   A 20-cycle ring reset while channel 2 sends the blank lines of a 160-line
                             skipped tile, which must go on during the reset. Of four ``ID`` reads
                             sent in the first four ring cycles after it, the first must be lost, and
                             the fourth may be refused but not lost. The tile must end with its
                             skipped event
core reset                   A four-cycle core reset while channel 3 sends the blank lines of a
                             skipped tile and channel 4 streams. A ``STATUS`` read of channel 3 sent
                             in the first ring cycle after it must get an error or the reset value.
                             The ports must stay quiet, ``LINES`` and the event queue must be empty,
                             and channel 3 must then skip its descriptor 0 with event number 0
============================ =========================================================================

Two rules of *Interface*, Skipping a faulting tile, carry most of the run's
checks. The lines of a skipped tile that are fetched are exactly those
requested at the port before the skip was carried out, which stop short of
the faulting span when the staging limit holds issue back. A fault event
that waits behind an earlier event of the same channel has not entered the
channel's event register, so ``STATUS[9]`` is 0 and a skip then has no
effect.

Release 1.2 also added a part to the partition bench, from the staging model's
case ``staging_skip_error_same_cycle``, because only the channel's own ports
can place an error beat in a chosen cycle against the skip. The channel reads
an 8-line row at ``0x14F80`` whose lines 2 to 7 lie on unmapped page
``0x15``. Lines 0 and 1 are held until the fault event has left, then line 0
and beat 0 of line 1 return, and beat 1 of line 1 returns with an error from
8 cycles before the cycle in which the channel takes the skip to 8 cycles
after it, once for each offset. In all 17 rounds line 0 must leave with its
data and lines 1 to 7 with strobes 0, no line from 2 on and no translation of
page ``0x15`` may be requested after the fault, and the tile must end with a
read-error event. At the end ``STATUS`` must show an idle channel and
``LINES`` must read 170.

Measured with seed 1 at 1.111 ns, one run at a time on one core, the skip
run takes 21,954 core cycles and 4.1 seconds in the two-state build. The
twelve runs took 32.7 seconds together on a machine with a load of about 3,
where the other eleven took 28.6 seconds. On release 1.2's RTL and bench,
every run of release 1.1 passed with the cycles and figures of its own
Results, and the partition bench passed in 4,737 cycles.

The skip run was seen to fail on three copies of release 1.2's RTL, each
broken at the channels' ports in the cluster: with bit 0 of every
``RESUME`` write cleared, so that a skip is a retry (failed when line 40 of
channel 2's skipped tile was requested), with a skipped event reported as
kind 2 (failed at the first skipped event), and with the index of a skip
replaced by the active descriptor's, so that any skip acts (failed when a
skip naming another descriptor blanked channel 4's tile). The lost response
scenario alone fails on the third copy as well, when the repeated skip blanks
the second tile. Both the skip run and the partition bench fail on release
1.1's RTL, which takes the skip for a retry.

Release 1.3
-----------

Release 1.3 added ``STATUS[11]`` and ``EVT_INFO[14]`` (*Interface*, Top
registers) by a metal-only ECO, with its testbench change as a second patch
after release 1.2's. Both are now part of ``rtl/`` and ``tb/``, and ``make
bench`` runs the new checks within the twelve runs above. The sign-off
command takes at most twelve runs from a design file, so the new checks run
at the end of the ``registers`` run: once the register checks have finished
with their own end-of-run checks, a core reset of 24 cycles brings the
cluster back to its state after start-up, which is checked (every channel
idle and quiet for 200 cycles, the event queue empty), and the
``status_bits`` scenarios follow. ``+test=status_bits`` runs them alone.

Every ``STATUS`` and ``EVT_INFO`` read of the ``status_bits`` scenarios, about
1,850 of them, must have no unknown bit and no bit outside the listed
fields, ``EVT_INFO[14]`` only with ``[31]`` at 1, and never ``STATUS[10]``
(idle) with ``STATUS[11]``. The scenarios run in this order:

=================== =========================================================================
Scenario            What is checked
=================== =========================================================================
queue filling       15 one-line tiles complete, and ``EVT_INFO`` reads ``[14]`` at 0 with
                    sequence number 0 and every channel idle. ``EVT_INFO`` is then read back
                    to back across the 16th event, and ``[14]`` must go from 0 to 1 and stay
held completion     Channel 7 ends a tile with the queue full. ``STATUS[11]`` must rise and
                    stay 1, and no line or translation of its next descriptor may be
                    requested in 200 cycles. A pop among back-to-back reads must take
                    ``STATUS[11]`` from 1 to 0 and move the sequence number on by one, with
                    ``[14]`` at 1 again by the end, and the next descriptor must start and its
                    completion be held again
fault held          Channel 5 faults with the queue full, and every read must show
                    ``STATUS[9]`` equal to ``STATUS[11]``. With channels 5 and 7 both
                    holding events, each pop must let exactly one in with ``[14]`` kept at
                    1, and channel 5's ``[9]`` must stay 1 while its ``[11]`` falls. Channel 5
                    is then retried 24 times on its unmapped page, each time followed by a
                    pop after a random wait, under the same rules
ring reset          With the queue full while channel 3 streams, the ``EVT_INFO`` read in the
                    first ring cycle after the reset must be lost. Ten ring cycles later
                    ``EVT_INFO`` must show the same head with ``[14]`` at 1 and channel 0
                    still held, and the scratchpad beats must have gone on
core reset          With the queue full in mid-traffic, reads in the reset get errors, reads
                    in the first ring cycle after it get an error or both bits at 0, and then
                    every channel reads ``[11]`` at 0 and idle, with ``EVT_INFO[31]`` and
                    ``[14]`` at 0
memory test         16 events queued with every channel idle, and BIST started. ``BIST``,
                    ``EVT_INFO`` and every ``STATUS`` are read in rounds until it ends (10
                    rounds fell inside the run): ``[14]`` at 1 and ``[11]`` at 0 before,
                    during and after. After one pop, ``[14]`` must read 0
=================== =========================================================================

Alone, the scenarios fail on release 1.2's RTL with 134 errors, every one on
the new bits, and pass on release 1.3's in 31,639 core cycles with seed 1
(seeds 2 to 9 pass too). The ``registers`` run with them passes on release
1.3's RTL in 69,528 core cycles and fails on release 1.2's with the same 134
errors, none of them in the register checks or the reset. It takes 34.4 s in
a Verilator build at ``-O0``. Every other run of release 1.2 passed on
release 1.3's RTL and bench with its own cycle counts. The scenarios were
seen to fail on copies of release 1.3's RTL with ``[14]`` set at 15 events,
with ``STATUS[11]`` set while waiting on a fault, and with ``STATUS[11]``
one cycle late (6 of 8 seeds, seed 1 included). It does not catch ``[14]``
counting an event that is granted but still on its way, or ``[14]`` one
cycle late: register accesses come at least about 5 cycles apart, and the
grant reaches a channel about as fast as a register access, so no read can
pin either with a rule that the specification states. These two stay listed
in *Verification*.
