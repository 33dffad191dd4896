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
and a C compiler. It is not part of CI and takes about two and a half minutes
with four threads.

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
``optional_requests``        Lines after a read error that may or may not be read
``beats``                    Data and strobes of every scratchpad beat, in order
``events``                   Fault events, then the completion or read error event
``next_tag``                 Tag of the next descriptor's first line, when it is fixed
============================ ===================================================================

A fault calls a software function that may map the page and then resumes. The
model repeats the span's translation as the channel does, so a page that is
still unmapped faults again.

Compare scratchpad data only under the expected strobes (``masked_equal``).
The bytes of a beat whose strobe is 0 are not defined.

``tests/cases/model_tiles.json`` holds six directed tiles that the model
writes (``python3 model/tdma_model.py cases tests/cases/model_tiles.json``),
among them a row across a 4 KB boundary with tags that wrap, a backward
stride, a read error in mid-tile, a row that runs from a 4 KB page into a
2 MB page, and a walk over all four dimensions. The self-test fails if the
file no longer matches the model.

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

The throughput rule of *Interface* was set from these figures: a longest
round trip of 440 cycles, with the round trips of the lines in flight within
80 cycles of each other. At those bounds, with ``sp_ready`` low for 8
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
of the pipeline by one cycle. Its inputs each cycle are a returning beat of any
line in flight (or none), its response, ``sp_ready``, whether issue tries, and
the length of the next tile. It holds the free list, the slot owners, the
tag-to-place map, the outstanding counts, the admission count, the bypass
entry, the retire pointer, the E2 and E3 landing stages, the retire read
register and the two-beat output queue. Line data is the line's identity
(tile and line index), so a stale or misplaced read shows as wrong data.

The model keeps the first plan's free list and tag-to-slot map, where the
RTL gives each line the slot numbered by its tag. The tag-indexed slot is one
of the choices that the free list allows, and it is safe exactly when no tag
is issued while its line is still held, which the model checks. The model
has no window for the bypass entry and a two-beat output queue, and it
counts up to all of its tags as outstanding, where the RTL stops one short
of its 128.

It has 3 tags, 3 SRAM slots, 1 bypass entry and tiles of 1 to 4 lines, which
makes the tag ring wrap inside a tile and lets admission, not the tile,
limit the lines in flight. It explores 756,624 states in about two minutes.
With 4 tags, 4 slots and 2 bypass entries it did not finish in five minutes.

It checks:

* no drop: a first beat always finds a bypass entry or a free slot;
* single ownership: a slot or entry belongs to one held line, and no tag is
  issued while it is still owned;
* the admission count equals the lines in flight or held;
* every beat reaches the scratchpad once, in tile order, with the data of its
  own line, and with strobes 0 exactly from the first failing line of the tile;
* from every state the scratchpad can still receive another beat (a liveness
  property), and no state is stuck.

It leaves out the pacing of issue (a line may be issued in any cycle, which
covers every slower pattern), the E1 input register, the beat order inside a
line (AXI gives it), the choice among free slots (the lowest is taken), the
descriptor queue and events.

Message model
-------------

``model/murphi/messages.m`` connects one channel, the top's event queue and
ring head, an IOMMU, a memory and software. Software pushes two descriptors of
three one-line spans (pages 0, 1 and 0) over the ring, one access at a time,
reads and pops events by sequence number, maps a faulting page and writes
``RESUME``. Page 1 starts unmapped, so the first descriptor faults. The IOMMU
answers from its tables at the time of the answer, and once remaps page 0 and
sends an invalidation. The memory returns lines in any order, and one of them
may return an error. The ring may be reset twice and the core once. A core
reset first resets the far sides and gates the ports, then empties the
channel and the top, and answers ring accesses with an error until it ends.

It has 3 tags, 2 translate-ahead entries, 2 event entries, sequence numbers
modulo 4, and a broadcast path of 2 messages from the IOMMU port to the
channel. It explores 1,604,804 states in about 20 seconds.

Any message that its receiver does not expect is an error: a read response
for a tag with no line in flight, a translation response that was not asked
for or that names another page, a second invalidation before the first is
done, an ``inv_done`` with none outstanding, and a register response with no
access waiting. It also checks that no line issued after an invalidation was
accepted uses the old page, that lines retire once and in order, that a lost
push is never repeated after it landed, and that from every state software
can still finish its descriptors.

It leaves out a second channel (response filtering by channel and arbitration
fairness), more than one register access in flight, the ring's flit timing
and its drop of a fifth request, the queue SRAM's push and pop collision,
BIST, and the beats of a line, which the staging model covers.

Findings
--------

The faults named with a constant in parentheses are switches at the top of
the message model. The others are one-line changes to the rule named. Each
counterexample is a directed run in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Fault put into the model
     - What the model shows
     - Directed run
   * - Retire judges empty by head tag = issue tag
     - Deadlock once all tags are outstanding, and zero-strobe beats sent too early
     - ``staging_tag_ring_full``
   * - Retire reads a line before beat 1 has landed
     - Beat 0 leaves with strobes although beat 1 failed
     - ``staging_error_second_beat``
   * - Admission counts bypass entries as extra room
     - A tag is issued while its line is still held
     - covered by the admission rule
   * - Queued spans keep their translation (``RETRANSLATE_ON_INVALIDATE``)
     - A line uses the old page after the invalidation was accepted
     - ``translate_ahead_invalidate``
   * - Invalidation overtakes a response (``BROADCAST_IN_ORDER``)
     - The micro-TLB keeps the old page
     - ``response_before_invalidate``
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

``throughput_reorder`` asks the testbench to measure the rates of the table
above with in-order and reordered returns.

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
* The models let lines that are never read after an error take no tag and no
  slot. In the RTL every remaining line of the tile is still issued, one every
  four cycles, and takes a tag, but no request goes to the port. It is done
  at once and retires as two beats with strobes 0, so the next descriptor's
  tags continue from the tile's last line. The reference model still follows
  the earlier rule, and gives no next tag after an error.
* The models let a read error end a fault wait of the same descriptor. In the
  RTL a read error that lands while a translation request of the tile is
  waiting for its answer makes the channel ignore that answer, so a fault in
  it posts no event, and no further lookup starts for the tile. Once a fault
  event has been posted, the channel still waits for ``RESUME`` after a read
  error, and then sends the rest of the tile without fetching it.
* A line retires only when both its beats have landed.
* The models free a slot when its second beat is read out of staging. In the
  RTL the SRAM words are no longer needed from then on, but the line stays
  counted until its second beat has left the scratchpad port, so its tag is
  not given again before then.
* Empty is judged by the count of outstanding lines and never by comparing
  tags. The RTL admits at most 127 outstanding lines, so the tag ring is
  never full.
* Bypass lines count toward that limit like slot lines. The bypass saves SRAM
  cycles, not room.
* An invalidation removes the micro-TLB entry, and the top delivers
  responses and invalidations to the channels in the order that the IOMMU
  port accepted them. The models drop the translations of the queued spans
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
* A core reset empties every queue and restarts sequence numbers at 0. A pop
  that was lost in a core reset must be dropped by software, not repeated.
* The memory and IOMMU models of the testbench drop their outstanding
  requests when ``rst_n`` falls, as the far sides that share the reset do.

*Interface* (Throughput) now settles the two points that the models left to
it. The rule bounds the longest round trip and the spread of round trips
(see Staging throughput), and it holds within a descriptor, because the next
descriptor starts only once the last one's event has been acknowledged, which
costs about one round trip at each descriptor boundary.
