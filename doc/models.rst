Models
======

The channel's rules are stated twice before the RTL: once as a Python
reference model that gives the exact results of a descriptor, and once as two
Murphi models that check the staging pipeline and the messages around it for
lost lines, wrong order, double ownership and deadlock. The reference model
also holds a cycle model of one channel's staging, which is used here to test
the throughput rule of *Interface* (Throughput).

You run the reference model's self-test with ``make model-test`` (plain
Python 3.11, standard library only) and the protocol models with
``make model``. The second needs the ``rumur`` package (Debian's ``rumur``)
and a C compiler. It is not part of CI and takes about three and a half
minutes with four threads. Each model runs under a five-minute time-out, and
the target fails on an error, a failed property or the time-out.

Reference model
---------------

``model/tdma_model.py`` takes a descriptor, a page table of 4 KB and 2 MB
pages, a memory data function and an optional set of line indices that return
a read error. ``run_tile`` gives the tile as the channel must produce it:

============================ ===================================================================
Result                       Content
============================ ===================================================================
``spans``                    VA of the first line, 4 KB page number and line count, in walk order
``requests``                 PA and line tag of every line that must be read, in issue order
``optional_requests``        PA and line tag of the lines after a read error that may or may not
                             be read
``beats``                    Data and strobes of every scratchpad beat, in order
``events``                   Fault events, then the completion, read error or skipped event
``next_tag``                 Tag of the next descriptor's first line, or none while the tile
                             waits for ``RESUME``
============================ ===================================================================

Every line of a tile takes a tag in tile order, whether it is read or not, so
line ``l`` of a tile whose first tag is ``f`` has tag ``(f + l) mod 128`` and
the next descriptor starts at ``f`` plus the tile's line count. A tile with a
read error therefore ends on the same tag as one without. Lines up to the
first error line are read. Later lines are optional while the error may not
yet have landed, and after it has landed they are sent without a read.

A fault calls a software function that may map the page and then resumes. The
model repeats the span's translation as the channel does, so a page that is
still unmapped faults again. A fault event carries the VA of the faulting
span's first line, and a completion or read-error event the descriptor's base,
both with bits [5:0] at 0.

A fault on a span at or before the first error line always comes first,
because that span must be translated before the error line is read. For a
span after the error line, the order of the fault answer and the landing of
the error is a matter of timing, and ``fault_before_error`` picks it:

* False (the default): the error lands first. The answer is dropped, no fault
  event is posted and no further lookup starts, so nothing from that span on
  is read.
* True: the fault event is posted first, and the channel waits for
  ``RESUME``. After it, the rest of the tile is sent without a read, even if
  the page was mapped meanwhile. The model takes the error to have landed by
  the time software writes ``RESUME``. Without a ``RESUME`` the tile stays
  open, with no read-error event.

Software answers a fault through ``resume``, which may map the page and
returns ``True`` for a retry, a ``RESUME`` word built by ``resume_word``, or
nothing. ``resume_effect`` applies the rule of the register, so a skip that
names another descriptor has no effect, and the model calls ``resume`` again
while the channel still waits. A skip ends the walk. Every line from the skip
on takes its tag, is not read and is sent with strobes 0, and the tile ends
with a skipped event. It ends with a read error event instead if a line read
before the skip returned an error, and the model gives the same tile whether
that error landed before the skip or after it. An error listed for a line that
is not read has no effect.

``issued_at_skip`` is the count of the tile's lines that had issued when the
skip was carried out. It defaults to the faulting span's first line. A lower
count stands for spans ahead of the faulting one that had not issued, as
after an invalidation during the wait (*Interface*, Skipping a faulting
tile), and those lines are not read either.

Compare scratchpad data only under the expected strobes (``masked_equal``).
The bytes of a beat whose strobe is 0 are not defined.

``tests/cases/model_tiles.json`` holds thirteen directed tiles that the model
writes (``python3 model/tdma_model.py cases tests/cases/model_tiles.json``),
among them a row across a 4 KB boundary with tags that wrap, a backward
stride, a read error in mid-tile with tags that wrap, a read error with a
fault after it in either order, a fault at a base that is not line aligned, a
row that runs from a 4 KB page into a 2 MB page, a walk over all four
dimensions, and four skips: a plain one with tags that wrap, one of a tile
with a read error, one after an invalidation in the wait, and one after a
write that names another descriptor. Each entry gives the first and
next tag, the initial page tables and the ``RESUME`` words that software
writes. The self-test fails if the file no longer matches the model.

``EventPath`` models the event path of release 1.3 access by access. It holds
the eight channels' event registers and the top's queue of 16 events, takes
pushes, pops, both resets and the start of the memory test, and answers reads
of ``STATUS`` and ``EVT_INFO`` with ``STATUS[11]`` and ``EVT_INFO[14]``. The
queue takes a held event only when you call ``take``, which accepts any
channel that ``takers`` lists and serves them round-robin when none is named,
and a start of the memory test while a channel is busy is refused where the
cluster would keep it pending.

``IommuPort`` models the IOMMU port of release 2.0 cycle by cycle. Each
``step`` takes the response offered in that cycle, and the invalidation if
``iommu_inv_ready`` is 1, and sends one word a cycle toward the channels in the
order taken. ``PortWord.arrival`` gives the cycle in which a word reaches a
channel, and ``INV_DONE_CYCLES`` the earliest ``iommu_inv_done`` after an
acceptance. The ``drain`` argument delays it, as lines still to retire do.
``tlb_after`` gives a channel's micro-TLB entries after a sequence of words.
The port testbench (``tests/top/iommu_port_tb.sv``) runs the cases
``invalidation_timing`` and ``invalidation_behind_response`` of
``tests/cases/`` on the cluster RTL and compares ``iommu_inv_ready`` and
``iommu_inv_done`` in every cycle, and every word at every channel, with
this model (``make verify-iommu-port``).

The self-test was seen to fail on each of ten broken rules, each put into a
copy of the model: unfetched lines taking no tag, strobes cleared on the
failed lines alone, a fault answer posted although the error landed first, a
fault event carrying the descriptor's base, a skip acting whatever its index,
a skip acting while the channel does not wait, a skipped event in place of a
read error event, lines left unissued by an invalidation still read, skipped
lines taking no tag, and a skip blanking lines issued before it.

Staging throughput
------------------

``StagingSim`` models one channel's staging, cycle by cycle, on an endless
descriptor, as the plan first described it:

* issue of one line every four cycles while fewer than 128 lines are held;
* 5 cycles from issue to acceptance at the port, a random latency from there
  to the first beat, one beat per cycle into the channel, and 3 cycles from the
  port to the SRAM write;
* a slot taken on the first beat, a single SRAM port on which landing writes
  win, and retire reads with one cycle of latency into a two-beat output
  queue;
* retire in tag order, one beat per cycle while ``sp_ready`` is 1.

The table gives the worst of three seeds, as cycles per line over 50,000
cycles after a warm-up of 10,000. "Burst" holds ``sp_ready`` low for 8
consecutive cycles of each period, "spread" for one cycle in four.

================================= ================= ================== =====================
Returns, latency, ``sp_ready``    Any line, 4 lines Head only, 2 beats Head or next, 2 beats
================================= ================= ================== =====================
in order, 480, always 1           4.000             4.000              4.000
in order, 480, 8 in 32 burst      4.000             4.419              4.000
in order, 480, 8 in 32 spread     4.000             4.000              4.000
in order, 480, 8 in 80 burst      4.000             4.158              4.000
in order, 400, 8 in 80 burst      4.000             4.157              4.000
random 120 to 480, always 1       4.033             4.067              4.063
random 120 to 480, 8 in 32 burst  4.348             4.541              4.541
random 120 to 480, 8 in 32 spread 4.195             4.374              4.374
random 120 to 480, 8 in 80 burst  4.075             4.197              4.190
random 440 to 480, 8 in 32 burst  4.000             4.511              4.521
random 100 to 440, always 1       4.001             4.005              4.005
random 100 to 400, 8 in 80 burst  4.000             4.184              4.184
================================= ================= ================== =====================

Its ``RETIRE_DEPTH`` sets the output queue, and the table was run at 2.
The RTL differs from the model in two ways. Its bypass buffer takes a first
beat only within 16 tags of the retire head, where the model's "any line"
column takes every landing line while an entry is free, and its output queue
holds five beats behind a read register, where the model holds two. The
table therefore gives the reason for the throughput rule, and the RTL's own
rate is measured by the testbench's rate runs.

The four-line bypass that takes any landing line holds one line every four
cycles at a 480-cycle round trip under 8 stalled cycles in any 32, as long as
lines return in request order or within about 40 cycles of each other. Almost
every line then skips the SRAM, so the port has the spare cycles that a stall
takes away.

With returns spread over 120 to 480 cycles the claim does not hold. Only about
8% of the lines find a free bypass entry, because the entries fill with lines
that landed early and wait for the head. The SRAM port then carries two writes
and two reads per line, exactly its bandwidth, and every stalled cycle without
a landing write is lost for good. The rate falls to 4.35 cycles per line at 8
in 32. Even with ``sp_ready`` always 1 it is 4.03, because the backlog behind
a late head keeps lines held for longer than the 512 cycles that 128 slots
cover. The rate recovers (4.005) once the longest round trip is 440 cycles.

The throughput rule of *Interface* was set from these figures: a memory
latency of at most 440 cycles, within 80 cycles between the lines in flight
(with one channel on its port, as here, latency and round trip are the
same). At those bounds, with ``sp_ready`` low for 8
consecutive cycles in every 32, the model gives 4.011 cycles per line with its
two-beat output queue and 4.000 with six beats, the RTL's five entries and
its read register (worst of seeds 1 to 3, ``StagingSim(round_trip=440,
min_latency=358, ready="burst8in32")`` run for 60,000 cycles after a warm-up
of 10,000, with ``RETIRE_DEPTH`` set to 2 or 6). The deeper queue lets the
SRAM reads go on through a stall, which is why the RTL has it.

The two-beat bypass for the retire head alone fills the staging under 8 in 80
at a 400-cycle round trip after 32 stall bursts with in-order returns, and
after 13 to 25 with random ones, which agrees with the review's estimate of
about 20. It works only if it also takes the line behind the head ("head or
next"), because the head is often still reading its last beat when the next
line's first beat is allocated. With random returns no variant of it helps.

Staging pipeline model
----------------------

``model/murphi/staging.m`` has one rule, the clock, that moves every register
of the staging by one cycle as the RTL does. Its inputs each cycle are a
returning beat of any fetched line in flight (or none) with its response,
``sp_ready``, whether issue tries and whether the issued line is the tile's
last, and a skip. It holds the line table (done, blank and tile end for each
tag), the SRAM slots numbered by tag, the bypass buffer with its owners, the
input register (E1), the lookup result (E2), the head lookup registers and
their one-cycle staleness after a take, the open line's registers, the
blanking flag, the SRAM read and read register, the output queue with its
room count, the count of outstanding lines, the tile's error flag and its
skipped flag. Line data is the line's identity (tile and line), so a stale or
misplaced read shows as wrong data, and a slot or entry is undefined once its
beat has been read, so a read of a beat that never landed is an error.

A skip sets the tile's error flag, the same flag that a landing error beat
sets, so every line issued after it is done at issue and blank and is never
fetched, while the lines issued before it land and retire. It also sets the
skipped flag, which makes the end event kind 3. The skip sets that flag only
while the tile holds no error, and every landing error beat clears it. Retire
blanks from the first blank line in tag order as before. A skip comes at most
once a tile, in any cycle before the tile's last line has issued, because the
faulting span is still unissued. It may come with an issue, because lines
ahead of the faulting span still issue during the wait, and the line issued
in the skip's own cycle is fetched.

The length of a tile is chosen when its last line issues, not when the tile
starts. Both give the same behaviours, but open tiles of any length then
share their states. With the length chosen at the start, the model with the
skip took 351 s, beyond the time-out.

The sizes are scaled down from the RTL with the tag count:

================================ ==== =====
Parameter                        RTL  Model
================================ ==== =====
Line tags and SRAM slots         128  4
Lines outstanding at most        127  3
Bypass window from the head      16   2
Bypass buffer lines              4    1
Output queue beats               5    1
Lines in a tile                  any  1 to 5
================================ ==== =====

With 4 tags, a window of 2 is the smallest that lets some lines into the
buffer and sends a landing line two past the head to the SRAM. A tile of 5
lines is longer than the tag ring, so admission, not the tile, limits the
lines in flight, and the tags wrap inside a tile. The read register and one
queue entry, with the room count at two beats, keep the RTL's rule that a
read starts only while the beat has a place to go.

It checks:

* no drop: a landing beat never overwrites an unread beat in a slot or an
  entry, a second beat goes to its first beat's entry, and retire never reads
  a slot or entry that holds no beat of its line;
* single use: a tag is never issued while its line is outstanding, the used
  buffer entries belong to distinct outstanding lines, the SRAM port never
  carries a read and a landing write in one cycle, and a retire read never
  reaches a held read register;
* in-order retire: every beat reaches the scratchpad once, in tile order, with
  its own line's data and the tile end on the last line, and with strobes 0
  exactly from the first line of the tile, in tag order, that returned an
  error or was issued after the skip;
* skip: no line issued after the skip is fetched, and the end event has kind
  2 if any line of the tile returned an error, whether before the skip, in
  its cycle or after it, else kind 3 if the tile was skipped, else kind 0;
* no deadlock: no state is stuck, and from every state the scratchpad can
  still receive another beat (a liveness property).

``make model`` gave these figures with four threads:

=========== ========== ============== =======
Model       States     Rules fired    Time
=========== ========== ============== =======
staging     1,513,488  6,222,896      118 s
messages    5,108,414  20,816,497     91 s
=========== ========== ============== =======

Before the skip was added the staging model had 1,167,696 states and took
86 s, and the message model had 1,604,804. The message model now keeps the
last register request only for ``RESET_BOTH_SIDES`` at false, where it is
read, which is why it has fewer states with the skip than it had without.
The IOMMU port's register and the plain invalidation then took it from
1,487,422 states to 5,108,414.

The staging model leaves out:

* the pacing of issue. A line may be issued in any cycle with the room count
  up to date, which covers every slower pattern. The RTL's room flag lags one
  issue behind, and its pacing of one line every four cycles is what makes
  it exact;
* the two cycles from the issue decision to the line table write, because the
  model's memory may answer in the cycle after issue where the RTL's can't;
* the request path, the port and the memory latency. The memory returns any
  beat of any fetched line in any cycle, the two beats of a line in order;
* partial strobes at row ends (a beat has all strobes or none), and data
  beyond the line's identity;
* whether lines issued after an error are fetched. The model issues them
  without a fetch as the RTL does, but checks that only after a skip;
* the gap between tiles. The next tile starts in the cycle after the last
  beat's report, where the RTL waits for its event to be acknowledged;
* translation, the fault wait and the invalidation wait. Issue may pause in
  any cycle, which stands for a wait, and a skip may come in any cycle before
  the tile's last line issues;
* the skip's register write and its index check, which the message model
  covers, and events other than the end event's kind;
* the descriptor queue, BIST and reset.

Message model
-------------

``model/murphi/messages.m`` connects one channel, the top's event queue and
ring head, an IOMMU, a memory and software. Software pushes two descriptors of
three one-line spans (pages 0, 1 and 0) over the ring, one access at a time,
reads and pops events by sequence number, and answers a fault event either
by mapping the page and writing ``RESUME`` or by a skip that names the
descriptor index of the event. Page 1 starts unmapped, so the first
descriptor faults, and the second faults as well if the first was skipped.
The IOMMU answers from its tables at the time of the answer, and once remaps
page 0 and sends an invalidation. Before the remap it may also send a plain
invalidation of page 0 with its tables unchanged (``PLAIN_INVALIDATIONS`` at
1). The memory returns lines in any order, and one of them may return an
error. The ring may be reset twice and the core once. A core reset first
resets the far sides and gates the ports, then empties the channel and the
top, and answers ring accesses with an error until it ends.

The IOMMU port holds an accepted invalidation in a register until it goes
onto the broadcast path, and an answer that the IOMMU gives while the
register is full waits behind it at the port, as in the RTL. The plain
invalidation lets such an answer, taken from the old table, still wait at the
port when the remap's invalidation comes. ``INV_WAITS_FOR_PORT`` keeps the
port from taking an invalidation while an answer waits there, as
``iommu_inv_ready`` does.

It has 3 tags, 2 translate-ahead entries, 2 event entries, sequence numbers
modulo 4, and a broadcast path of 2 messages from the IOMMU port to the
channel. Its size and run time are in the table above.

A skip, like a read error, stops the walk and drops the queued spans. The
lines in flight land and retire, and the rest of the tile then retires
without a fetch. A read error during a fault wait stops the walk too, but the
wait lasts until ``RESUME`` or a skip. Software repeats a skip that was lost
in a ring reset with the same index, as it repeats any other access.

Any message that its receiver does not expect is an error: a read response
for a tag with no line in flight, a translation response that was not asked
for or that names another page, a second invalidation before the first is
done, an ``inv_done`` with none outstanding, and a register response with no
access waiting. It also checks that no line that the channel issues after it
has taken the invalidation uses the old page, and that no line in flight
holds the old page once the channel has signalled the invalidation done. A
line may use the old page until the channel takes the invalidation, which in
the RTL is cycle ``t + 2 + c`` for channel ``c`` (*Interface*, IOMMU port).
The model further checks that lines retire once and in order, that a lost
push is never repeated after it landed, that a skip abandons only a tile that
software named in a skip and a skipped event names only such a tile, and that
from every state software can still finish its descriptors.

It leaves out a second channel (response filtering by channel and arbitration
fairness), more than one register access in flight, the ring's flit timing
and its drop of a fifth request, the queue SRAM's push and pop collision,
BIST, the beats of a line (which the staging model covers) and the port's
cycle timing (which ``IommuPort`` gives). It looks up only the span at the
head of the queue, so no span ahead of a fault is left to issue at a skip,
and the reference model covers that case. Software drops
an access that was lost in a core reset, a skip included, and never repeats
it.

Findings
--------

The faults named with a constant in parentheses are switches at the top of
a model. The others are one-line changes to the rule named, each put into a
copy of the model. Each counterexample is a directed run in ``tests/cases/``
or is held by an RTL assertion that every testbench run checks.

.. list-table::
   :header-rows: 1

   * - Fault put into the model
     - What the model shows
     - Directed run
   * - Admission lets 5 lines out with 4 tags (``LIMIT``)
     - A tag is issued while its line is still outstanding
     - ``staging_tag_ring_full``
   * - Retire takes a line once its first beat has landed (``WAIT_BOTH_BEATS``)
     - Retire reads the second beat's slot or entry before that beat has
       landed there
     - ``staging_error_second_beat``
   * - Retire blanks only the lines that failed
     - A line that returned before the failed line leaves with its strobes
     - ``staging_error_second_beat``
   * - A buffer entry is released when retire reads the first beat
     - The next line's first beat is written over the second beat before
       it is read
     - ``staging_buffer_release``
   * - Retire reads the SRAM while a landing write holds the port
     - A read and a write in one cycle on the single port
     - None. The SRAM's address mux gives landing the port
   * - The room count allows one beat more than the read register and queue
     - A retire read arrives while the read register is held
     - RTL assertion ``a_read_kept``
   * - The head lookup is never marked fresh again after a take
     - A stuck state once the first line has been taken
     - every testbench run
   * - Queued spans keep their translation (``RETRANSLATE_ON_INVALIDATE``)
     - A line uses the old page after the channel took the invalidation
     - ``translate_ahead_invalidate``
   * - Invalidation overtakes a response (``BROADCAST_IN_ORDER``)
     - The micro-TLB keeps the old page
     - ``response_before_invalidate``
   * - The port takes an invalidation while an answer waits behind its
       register (``INV_WAITS_FOR_PORT``)
     - A plain invalidation is taken while an answer from the old table waits
       behind it, and completes while the answer still waits. The remap's
       invalidation is then taken and sent ahead of the old answer, and a
       line issues with the old page
     - ``invalidation_behind_response`` in ``make verify-iommu-port``, and
       the arbiter's RTL assertion on the invalidation port
   * - Lost push judged by the queue count (``CHECK_PUSH_INDEX``)
     - The descriptor is pushed twice when the active one finishes meanwhile
     - ``lost_push_status``
   * - Pop without its sequence number
     - A repeated pop removes a second event, and software waits for ever
     - ``repeated_event_pop``
   * - Ring FIFOs reset on the ring side only (``RESET_BOTH_SIDES``)
     - The core replays its last request, and a response arrives that nothing waits for
     - ``fifo_reset_one_side``
   * - Memory keeps its reads over a core reset
     - A read response reaches a free tag
     - testbench memory model
   * - The skip sets the skipped flag even when the tile holds an error
     - A tile whose error landed before the skip ends with kind 3
     - ``staging_skip_after_error``
   * - The skip's set of the skipped flag comes after the landing error's
       clear
     - A tile whose error lands in the skip's own cycle ends with kind 3
     - ``staging_skip_error_same_cycle``
   * - The skip does not set the tile's error flag
     - A line issued after the skip is fetched
     - ``skipped tile`` in ``model_tiles``
   * - The skip starts blanking at the retire head
     - A line issued before the skip leaves with strobes 0
     - ``skipped tile`` in ``model_tiles``
   * - Issue stops for good after a skip
     - A stuck state, the tile never ends
     - ``skipped tile`` in ``model_tiles``
   * - A skip acts whatever index it names (``CHECK_SKIP_INDEX``)
     - A skip repeated after a lost response abandons the next tile, which
       has faulted meanwhile
     - ``repeated_skip``
   * - A skip drops the lines in flight
     - A tag is freed while its read is still outstanding
     - ``staging_skip_error_same_cycle``
   * - The rest of a tile with a read error is sent during a fault wait
     - The tile ends while the channel still waits, and a skip then names a
       descriptor that has ended
     - ``fault posted before the read error`` in ``model_tiles``

The first two skip rows are the rule as it was first written. The skip set
the skipped flag whatever the tile held, and then, once it checked the error
flag, a landing error in the skip's own cycle was not yet in that flag.
The other skip rows were put into a copy of the model, or set by their
switch.

Two changes gave no error. With no window (``NEAR`` at 4) or a window that
does not wrap with the tags, the staging model passes, so the window serves
the rate alone (see Staging throughput). With all 4 tags admitted (``LIMIT``
at 4), the model did not finish within five minutes. With tiles of at most 4
lines, where admission never binds past 4, it passed with 2,217,008 states.
The RTL's limit of 127 is therefore checked at its scaled value of 3 only.

``throughput_reorder`` asks the testbench to measure the rates of the table
in Staging throughput with in-order and reordered returns.

Decisions
---------

*Interface* left these points open when the models were written. The models
took the choice that a user of the block would expect. Where the RTL took
another, the RTL's choice is given, because it is the design of record.

* The error rule works in tile order. Every line before the first failing line
  of the tile is written with its data, even if it lands after the error. From
  the failing line on, every beat has strobes 0.
* Lines issued before the error beat lands are read, so which later lines are
  still read depends on timing. The reference model lists them as optional
  requests, and the testbench must accept any prefix of them.
* In the RTL every remaining line of the tile is still issued after a read
  error, one every four cycles, and takes a tag, but no request goes to the
  port. It is done at once and retires as two beats with strobes 0, so the
  next descriptor's tags continue from the tile's last line. The reference
  model and the staging model follow this rule. The message model lets such
  lines take no tag.
* In the RTL a read error that lands while a translation request of the tile
  is waiting for its answer makes the channel ignore that answer, so a fault
  in it posts no event, and no further lookup starts for the tile. Once a
  fault event has been posted, the channel still waits for ``RESUME`` after a
  read error, and then sends the rest of the tile without fetching it. The
  reference model and the message model follow this rule.
* A skip joins the tile's error state, so the lines issued after it are done
  at issue and blank, and the lines issued before it land and retire. A line
  issued in the skip's own cycle is fetched. The end event is kind 3 only if
  the skipped flag is still set when the last beat has left. The skip sets it
  only while the tile holds no error, and every landing error beat clears it,
  including one in the skip's own cycle, so that a read error always ends the
  tile with kind 2.
* The first line that a skip leaves unread is the first line not yet issued.
  The reference model takes the count of issued lines as an input, because
  it depends on timing when spans ahead of the fault have not issued.
* A line retires only when both its beats have landed.
* A line's SRAM slot is its tag. The SRAM words are no longer needed once its
  second beat has been read, but the line stays counted until that beat has
  left the scratchpad port, so its tag is not given again before then.
* Retire never compares the head tag with the issue tag. It takes the head
  line when the line table marks it done, and the RTL admits at most 127
  outstanding lines.
* Bypass lines count toward that limit like slot lines. The bypass saves SRAM
  cycles, not room.
* An invalidation removes the micro-TLB entry, and the top delivers
  responses and invalidations to the channels in the order that the IOMMU
  port accepted them, a response before an invalidation taken in the same
  cycle. The models drop the translations of the queued spans
  in the named page. The RTL drops the translations of every queued span and
  looks them up again.
* Line tags count from 0 after a core reset and run on across descriptors,
  modulo 128.
* The VA of a fault event is the first line of the faulting span, with bits
  [5:0] zero. The VA of a completion or read error event is the descriptor's
  base with bits [5:0] zero.
* After a lost push, software compares ``STATUS[21:16]``, the index of the
  next push, with the index it expects. *Interface* (Clocks and resets) now
  names this field, where it first named the queue count, which gives a
  double push.
* A core reset empties every queue and restarts sequence numbers and
  descriptor indices at 0. A pop or a skip that was lost in a core reset must
  be dropped by software, not repeated, because its number or index may name
  a new event or descriptor.
* The memory and IOMMU models of the testbench drop their outstanding
  requests when ``rst_n`` falls, as the far sides that share the reset do.

*Interface* (Throughput) now settles the two points that the models left to
it. The rule bounds the memory's own latency and its spread (see Staging
throughput), and it holds within a descriptor, because the next
descriptor starts only once the last one's event has been acknowledged, which
costs about one round trip at each descriptor boundary.
