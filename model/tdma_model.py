# Channel reference model

import random
from dataclasses import dataclass, field

VA_MASK = (1 << 48) - 1
LINE_BYTES = 64
BEAT_BYTES = 32
PAGE_SHIFT = 12
HUGE_SHIFT = 21
TAG_COUNT = 128
SLOT_COUNT = 128

EVENT_DONE = 0
EVENT_FAULT = 1
EVENT_READ_ERROR = 2
EVENT_SKIPPED = 3

# Resume attempts before the model gives up on a fault
RESUME_LIMIT = 8


@dataclass(frozen=True)
class Descriptor:
    base: int
    len0: int
    count1: int = 0
    count2: int = 0
    count3: int = 0
    stride1: int = 0
    stride2: int = 0
    stride3: int = 0

    def to_int(self):
        value = self.base & VA_MASK
        value |= (self.len0 & 0xFFFF) << 48
        value |= (self.count1 & 0xFFFF) << 64
        value |= (self.count2 & 0xFFFF) << 80
        value |= (self.count3 & 0xFFFF) << 96
        value |= (self.stride1 & VA_MASK) << 112
        value |= (self.stride2 & VA_MASK) << 160
        value |= (self.stride3 & VA_MASK) << 208
        return value

    def words(self):
        value = self.to_int()
        return [(value >> (32 * word)) & 0xFFFFFFFF for word in range(8)]

    @classmethod
    def from_int(cls, value):
        return cls(
            base=value & VA_MASK,
            len0=(value >> 48) & 0xFFFF,
            count1=(value >> 64) & 0xFFFF,
            count2=(value >> 80) & 0xFFFF,
            count3=(value >> 96) & 0xFFFF,
            stride1=(value >> 112) & VA_MASK,
            stride2=(value >> 160) & VA_MASK,
            stride3=(value >> 208) & VA_MASK,
        )

    @classmethod
    def from_words(cls, words):
        value = 0
        for index, word in enumerate(words):
            value |= (word & 0xFFFFFFFF) << (32 * index)
        return cls.from_int(value)

    @property
    def row_bytes(self):
        return self.len0 + 1

    @property
    def lines_per_row(self):
        return -(-self.row_bytes // LINE_BYTES)

    @property
    def row_count(self):
        return (self.count1 + 1) * (self.count2 + 1) * (self.count3 + 1)

    @property
    def line_count(self):
        return self.lines_per_row * self.row_count

    @property
    def beat_count(self):
        return 2 * self.line_count

    @property
    def event_va(self):
        return self.base & VA_MASK & ~(LINE_BYTES - 1)


class PageTable:
    """IOMMU tables with 4 KB and 2 MB pages."""

    def __init__(self):
        self.small = {}
        self.huge = {}

    def map_small(self, vpn, ppn):
        if (vpn >> 9) in self.huge:
            raise ValueError(f"page {vpn:#x} lies in a mapped 2 MB page")
        self.small[vpn] = ppn

    def map_huge(self, vpn, ppn):
        region = vpn >> 9
        if any((page >> 9) == region for page in self.small):
            raise ValueError(f"2 MB page {vpn:#x} holds mapped 4 KB pages")
        self.huge[region] = ppn & ~0x1FF

    def unmap(self, vpn):
        self.small.pop(vpn, None)
        self.huge.pop(vpn >> 9, None)

    def lookup(self, vpn):
        """Returns (ppn, huge) as the IOMMU answers, or None for a fault."""
        if vpn in self.small:
            return self.small[vpn], False
        if (vpn >> 9) in self.huge:
            return self.huge[vpn >> 9], True
        return None

    def translate(self, va):
        answer = self.lookup(va >> PAGE_SHIFT)
        if answer is None:
            return None
        ppn, huge = answer
        if huge:
            return ((ppn >> 9) << HUGE_SHIFT) | (va & ((1 << HUGE_SHIFT) - 1))
        return (ppn << PAGE_SHIFT) | (va & ((1 << PAGE_SHIFT) - 1))


def default_memory(pa):
    """Line data as a function of its physical address."""
    seed = (pa >> 6) * 0x9E3779B97F4A7C15
    data = bytearray()
    for word in range(8):
        mixed = (seed + word * 0xBF58476D1CE4E5B9) & ((1 << 64) - 1)
        mixed ^= mixed >> 31
        mixed = (mixed * 0x94D049BB133111EB) & ((1 << 64) - 1)
        mixed ^= mixed >> 29
        data += mixed.to_bytes(8, "little")
    return bytes(data)


@dataclass(frozen=True)
class Span:
    va: int
    page: int
    lines: int
    first_line: int


@dataclass(frozen=True)
class LineRequest:
    pa: int
    tag: int
    index: int


@dataclass(frozen=True)
class Beat:
    data: int
    strb: int


@dataclass(frozen=True)
class Event:
    kind: int
    desc: int
    va: int


@dataclass
class Tile:
    spans: list
    requests: list
    optional_requests: list
    beats: list
    events: list
    complete: bool
    next_tag: int = None
    notes: list = field(default_factory=list)


def row_starts(desc):
    """Row start VAs in walk order, i1 fastest."""
    base = desc.base & VA_MASK & ~(LINE_BYTES - 1)
    stride1 = desc.stride1 & VA_MASK & ~(LINE_BYTES - 1)
    stride2 = desc.stride2 & VA_MASK & ~(LINE_BYTES - 1)
    stride3 = desc.stride3 & VA_MASK & ~(LINE_BYTES - 1)
    for i3 in range(desc.count3 + 1):
        for i2 in range(desc.count2 + 1):
            for i1 in range(desc.count1 + 1):
                yield (base + i1 * stride1 + i2 * stride2 + i3 * stride3) & VA_MASK


def line_vas(desc):
    for start in row_starts(desc):
        for line in range(desc.lines_per_row):
            yield (start + line * LINE_BYTES) & VA_MASK


def split_spans(desc):
    """Spans end at the row end or at a 4 KB boundary."""
    spans = []
    index = 0
    for start in row_starts(desc):
        remaining = desc.lines_per_row
        va = start
        while remaining:
            to_boundary = ((1 << PAGE_SHIFT) - (va & ((1 << PAGE_SHIFT) - 1))) // LINE_BYTES
            count = min(remaining, to_boundary)
            spans.append(Span(va=va, page=va >> PAGE_SHIFT, lines=count, first_line=index))
            index += count
            remaining -= count
            va = (va + count * LINE_BYTES) & VA_MASK
    return spans


def beat_strobe(desc, line_in_row, beat):
    strobe = 0
    for byte in range(BEAT_BYTES):
        if LINE_BYTES * line_in_row + BEAT_BYTES * beat + byte < desc.row_bytes:
            strobe |= 1 << byte
    return strobe


def resume_word(skip=False, index=0):
    """RESUME write data: bit 0 skip, bits [21:16] the descriptor of a skip."""
    return (index & 0x3F) << 16 | int(skip)


def resume_effect(word, waiting, waiting_index):
    """What a RESUME write does: "retry", "skip" or None for no effect."""
    if not waiting:
        return None
    if not word & 1:
        return "retry"
    if (word >> 16) & 0x3F == waiting_index:
        return "skip"
    return None


def run_tile(desc, table, memory=default_memory, read_errors=(), index=0,
             first_tag=0, resume=None, fault_before_error=False, issued_at_skip=None):
    """Walks one descriptor as the channel does.

    read_errors holds tile line indices whose read returns an error. resume is
    called as resume(table, span) while the channel waits on a fault. It may
    map pages first, and returns True for a retry, a RESUME word from
    resume_word, or a false value for no write. A write without effect leaves
    the channel waiting, and resume is called again. fault_before_error
    chooses the order of a fault answer for a span after the first error line
    against the landing of that error. issued_at_skip is the count of the
    tile's lines issued when a skip is carried out, by default the faulting
    span's first line.
    """
    spans = split_spans(desc)
    first_error = min(read_errors) if read_errors else None
    requests = []
    optional = []
    events = []
    notes = []
    pas = {}
    complete = True
    fetching = True
    skipped = False
    stop_line = desc.line_count
    fetch_end = desc.line_count

    # Translate and issue span by span
    for span in spans:
        after_error = first_error is not None and span.first_line > first_error
        attempts = 0
        while fetching:
            answer = table.lookup(span.page)
            if answer is not None:
                break

            # Drop the answer when the error landed first, so no event is posted
            if after_error and not fault_before_error:
                notes.append(f"fault at {span.va:#x} lost to the read error")
                fetching = False
                break

            events.append(Event(EVENT_FAULT, index, span.va & VA_MASK & ~(LINE_BYTES - 1)))

            # Wait for a RESUME that takes effect
            action = None
            while action is None and resume is not None and attempts < RESUME_LIMIT:
                attempts += 1
                word = resume(table, span)
                if not word:
                    break
                if word is True:
                    word = resume_word()
                action = resume_effect(word, True, index)
                if action is None:
                    notes.append(f"RESUME {word:#x} had no effect")
            if action is None:
                complete = False
                stop_line = span.first_line
                break

            # Abandon every line not yet issued, the faulting span's and later
            if action == "skip":
                fetch_end = span.first_line if issued_at_skip is None else issued_at_skip
                if not 0 <= fetch_end <= span.first_line:
                    raise ValueError(f"{fetch_end} lines issued at a skip of the span "
                                     f"at line {span.first_line}")
                notes.append(f"tile skipped from line {fetch_end}")
                skipped = True
                fetching = False
                break

            # Send the rest unfetched, since the error has landed by the RESUME
            if after_error:
                notes.append(f"rest of the tile from {span.va:#x} not fetched after RESUME")
                fetching = False
        if not complete:
            break

        # Drop the lines ahead of the fault that had not issued at the skip
        if skipped:
            requests = [request for request in requests if request.index < fetch_end]
            optional = [request for request in optional if request.index < fetch_end]
            pas = {line: pa for line, pa in pas.items() if line < fetch_end}
            break

        # Give every line its tag, fetched or not
        for offset in range(span.lines):
            line = span.first_line + offset
            tag = (first_tag + line) % TAG_COUNT
            if not fetching:
                continue
            pa = table.translate((span.va + offset * LINE_BYTES) & VA_MASK)
            pas[line] = pa
            if first_error is None or line <= first_error:
                requests.append(LineRequest(pa=pa, tag=tag, index=line))
            else:
                optional.append(LineRequest(pa=pa, tag=tag, index=line))

    # Count only the errors of lines that were read
    if first_error is not None and first_error >= fetch_end:
        first_error = None
    blank_from = fetch_end if first_error is None else first_error

    # Retire in tile order
    beats = []
    for line in range(stop_line):
        line_in_row = line % desc.lines_per_row
        dead = line >= blank_from
        if dead:
            beats.append(Beat(0, 0))
            beats.append(Beat(0, 0))
            continue
        data = memory(pas[line])
        for beat in range(2):
            chunk = data[BEAT_BYTES * beat:BEAT_BYTES * (beat + 1)]
            beats.append(Beat(int.from_bytes(chunk, "little"), beat_strobe(desc, line_in_row, beat)))

    next_tag = None
    if complete:
        if first_error is not None:
            kind = EVENT_READ_ERROR
        elif skipped:
            kind = EVENT_SKIPPED
        else:
            kind = EVENT_DONE
        events.append(Event(kind, index, desc.event_va))
        next_tag = (first_tag + desc.line_count) % TAG_COUNT
    return Tile(spans, requests, optional, beats, events, complete, next_tag, notes)


def masked_equal(expected, actual):
    """Compares beats under the expected strobes alone."""
    if expected.strb != actual.strb:
        return False
    mask = 0
    for byte in range(BEAT_BYTES):
        if expected.strb >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return (expected.data & mask) == (actual.data & mask)


# Staging cycle model

def ready_pattern(name):
    """Scratchpad ready as a function of the cycle."""
    if name == "always":
        return lambda cycle: True
    if name == "burst8in32":
        return lambda cycle: cycle % 32 >= 8
    if name == "spread8in32":
        return lambda cycle: cycle % 4 != 0
    if name == "burst8in80":
        return lambda cycle: cycle % 80 >= 8
    raise ValueError(name)


@dataclass
class StagingResult:
    cycles_per_line: float
    peak_held: int
    admission_stalls: int
    bypass_fraction: float
    stalls_before_full: int
    max_round_trip: int
    retired_lines: int


class StagingSim:
    """One channel's staging, cycle by cycle, on an endless descriptor.

    bypass is "any" (a landing line takes a free entry), "head" (only the
    retire head, when the entry is free), "next" (the head or the line
    behind it) or "none"; bypass_lines is the entry count in lines.
    """

    ISSUE_INTERVAL = 4
    REQUEST_DELAY = 5
    LAND_DELAY = 3
    RETIRE_DEPTH = 2

    def __init__(self, round_trip=480, min_latency=None, ready="always",
                 bypass="any", bypass_lines=4, slots=SLOT_COUNT, seed=1,
                 order="random"):
        self.round_trip = round_trip
        self.min_latency = round_trip // 4 if min_latency is None else min_latency
        self.ready = ready_pattern(ready) if isinstance(ready, str) else ready
        self.bypass = bypass
        self.bypass_lines = bypass_lines
        self.slots = slots
        self.order = order
        self.random = random.Random(seed)

    def run(self, cycles=40000, warmup=8000):
        port_busy = set()
        arrivals = {}
        latency_seen = 0
        issued = 0
        freed = 0
        last_issue = -self.ISSUE_INTERVAL
        free_slots = list(range(self.slots))
        location = {}
        landed = {}
        remaining = {}
        bypass_used = 0
        bypass_total = 0
        head = 0
        head_beat = 0
        retire_queue = []
        in_read = []
        peak_held = 0
        admission_stalls = 0
        window_issues = 0
        stall_count = 0
        stalls_before_full = -1
        was_ready = True
        expected = 0
        allocate_at = {}
        write_at = {}

        for cycle in range(cycles):
            # Return beats one per cycle, each line's beats in order
            beat = arrivals.pop(cycle, None)
            if beat is not None:
                allocate_at[cycle + self.LAND_DELAY - 1] = beat
                write_at[cycle + self.LAND_DELAY] = beat

            # Allocate on the first beat (E2)
            beat = allocate_at.pop(cycle, None)
            if beat is not None and beat[1] == 0:
                tag = beat[0]
                take_bypass = False
                if self.bypass == "any":
                    take_bypass = bypass_used < self.bypass_lines
                elif self.bypass == "head":
                    take_bypass = tag == head and head_beat == 0 and bypass_used < self.bypass_lines
                elif self.bypass == "next":
                    # The head may still be reading its last beat when the next line's
                    # first beat is allocated, so this also admits the line behind it.
                    take_bypass = tag - head <= 1 and bypass_used < self.bypass_lines
                if take_bypass:
                    location[tag] = "bypass"
                    bypass_used += 1
                    bypass_total += 1
                else:
                    if not free_slots:
                        raise AssertionError(f"cycle {cycle}: no free slot for line {tag}")
                    location[tag] = free_slots.pop(0)
                remaining[tag] = 2
                landed[tag] = 0

            # Write the landing beat (E3), which wins the port
            port_taken = False
            beat = write_at.pop(cycle, None)
            if beat is not None:
                tag = beat[0]
                if location[tag] != "bypass":
                    port_taken = True
                landed_now = tag
            else:
                landed_now = None

            # Send one beat to the scratchpad
            ready = self.ready(cycle)
            if retire_queue and ready:
                line, beat_index = retire_queue.pop(0)
                if line != expected // 2 or beat_index != expected % 2:
                    raise AssertionError(f"cycle {cycle}: beat {line}.{beat_index} out of order")
                expected += 1
            if not ready and was_ready:
                stall_count += 1
            was_ready = ready

            # Read the head line once both beats have landed
            retire_queue.extend(in_read)
            in_read = []
            if head in landed and landed[head] == 2 and len(retire_queue) < self.RETIRE_DEPTH:
                from_bypass = location[head] == "bypass"
                if from_bypass or not port_taken:
                    in_read.append((head, head_beat))
                    remaining[head] -= 1
                    head_beat += 1
                    if remaining[head] == 0:
                        if from_bypass:
                            bypass_used -= 1
                        else:
                            free_slots.append(location[head])
                        del location[head], landed[head], remaining[head]
                        freed += 1
                        head += 1
                        head_beat = 0

            if landed_now is not None:
                landed[landed_now] += 1

            # Issue one line every four cycles under the admission limit
            held = issued - freed
            peak_held = max(peak_held, held)
            if cycle - last_issue >= self.ISSUE_INTERVAL:
                if held < self.slots:
                    accepted = cycle + self.REQUEST_DELAY
                    if self.order == "fixed":
                        latency = self.round_trip - 2
                    else:
                        latency = self.random.randint(self.min_latency, self.round_trip - 2)
                    first = accepted + latency
                    while first in port_busy:
                        first += 1
                    second = first + 1
                    while second in port_busy:
                        second += 1
                    port_busy.add(first)
                    port_busy.add(second)
                    arrivals[first] = (issued, 0)
                    arrivals[second] = (issued, 1)
                    latency_seen = max(latency_seen, second + 1 - accepted)
                    issued += 1
                    last_issue = cycle
                    if cycle >= warmup:
                        window_issues += 1
                else:
                    if stalls_before_full < 0:
                        stalls_before_full = stall_count
                    if cycle >= warmup:
                        admission_stalls += 1
            port_busy.discard(cycle)

        window = cycles - warmup
        return StagingResult(
            cycles_per_line=window / window_issues if window_issues else float("inf"),
            peak_held=peak_held,
            admission_stalls=admission_stalls,
            bypass_fraction=bypass_total / issued if issued else 0.0,
            stalls_before_full=stalls_before_full,
            max_round_trip=latency_seen,
            retired_lines=freed,
        )


def throughput_table(seeds=(1, 2, 3)):
    """Cycles per line for the cases the throughput rule names."""
    cases = [
        ("in order, 480, always ready", dict(round_trip=480, order="fixed", ready="always")),
        ("random, 480, always ready", dict(round_trip=480, ready="always")),
        ("random, 480, 8 in 32 burst", dict(round_trip=480, ready="burst8in32")),
        ("random, 480, 8 in 32 spread", dict(round_trip=480, ready="spread8in32")),
        ("random, 480, 8 in 80 burst", dict(round_trip=480, ready="burst8in80")),
        ("in order, 480, 8 in 32 burst", dict(round_trip=480, order="fixed", ready="burst8in32")),
    ]
    rows = []
    for label, settings in cases:
        for bypass, lines in (("any", 4), ("head", 1), ("next", 1), ("none", 0)):
            figures = [StagingSim(bypass=bypass, bypass_lines=lines, seed=seed, **settings).run()
                       for seed in seeds]
            rows.append((label, bypass, lines,
                         max(result.cycles_per_line for result in figures),
                         max(result.peak_held for result in figures)))
    return rows


# Event path

CHANNEL_COUNT = 8
EVENT_QUEUE_DEPTH = 16
DESC_QUEUE_DEPTH = 64
SEQUENCE_COUNT = 256

STATUS = 0x024
EVT_INFO = 0x8004
EVT_VA_LO = 0x8008
EVT_VA_HI = 0x800C


@dataclass(frozen=True)
class QueuedEvent:
    sequence: int
    channel: int
    event: Event


@dataclass
class ChannelEvents:
    queued: int = 0
    active: bool = False
    waiting: bool = False
    held: Event = None
    next_index: int = 0

    @property
    def idle(self):
        return not self.queued and not self.active and self.held is None

    @property
    def active_index(self):
        return (self.next_index - self.queued) % DESC_QUEUE_DEPTH


class EventPath:
    """The channels' event registers and the top's event queue, access by access.

    The queue takes held events only through take, so a test decides when the
    intake runs and, among the channels that takers lists, in which order.
    """

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.channels = [ChannelEvents() for _ in range(CHANNEL_COUNT)]
        self.queue = []
        self.next_sequence = 0
        self.next_intake = 0
        self.bist_running = False

    def ring_reset(self):
        """Leaves every event and descriptor as it is, since none sits behind the ring."""

    def push(self, channel):
        """Returns the descriptor index, or None for an error response."""
        state = self.channels[channel]
        if self.bist_running or state.queued == DESC_QUEUE_DEPTH:
            return None
        index = state.next_index
        state.next_index = (index + 1) % DESC_QUEUE_DEPTH
        state.queued += 1
        self._start_next(state)
        return index

    def post(self, channel, kind, va=0):
        """Loads the channel's event register at a tile end or a fault.

        Returns False and changes nothing while the register still holds an
        earlier event. The channel then keeps its event and posts it later.
        """
        state = self.channels[channel]
        if not state.active or state.waiting:
            raise ValueError(f"channel {channel} has no running tile")
        if state.held is not None:
            return False
        state.held = Event(kind, state.active_index, va & VA_MASK & ~(LINE_BYTES - 1))

        # Wait on a fault, else retire the descriptor
        if kind == EVENT_FAULT:
            state.waiting = True
        else:
            state.active = False
            state.queued -= 1
        return True

    def resume(self, channel):
        self.channels[channel].waiting = False

    def takers(self):
        """Channels whose held event the queue may take next, in any order."""
        if len(self.queue) >= EVENT_QUEUE_DEPTH:
            return []
        return [channel for channel, state in enumerate(self.channels) if state.held is not None]

    def take(self, channel=None):
        """Moves one held event into the queue and returns its sequence number.

        Without a channel the round-robin choice is taken: the first holder
        from the channel after the one last taken. None if nothing can enter.
        """
        candidates = self.takers()
        if channel is None:
            if not candidates:
                return None
            channel = min(candidates, key=lambda number: (number - self.next_intake) % CHANNEL_COUNT)
        elif channel not in candidates:
            raise ValueError(f"channel {channel} can't enter the event queue now")

        state = self.channels[channel]
        sequence = self.next_sequence
        self.queue.append(QueuedEvent(sequence, channel, state.held))
        self.next_sequence = (sequence + 1) % SEQUENCE_COUNT
        self.next_intake = (channel + 1) % CHANNEL_COUNT
        state.held = None
        self._start_next(state)
        return sequence

    def _start_next(self, state):
        # Hold the next descriptor back behind a held event
        if state.queued and not state.active and state.held is None:
            state.active = True

    def pop(self, data):
        """EVT_POP, which removes the oldest event only if data[7:0] names it."""
        if self.queue and self.queue[0].sequence == data & 0xFF:
            self.queue.pop(0)
            return True
        return False

    def bist_start(self):
        """Starts the memory test, or refuses while a channel is busy.

        The cluster keeps a refused start pending until every channel is
        idle. The model leaves the retry to the caller.
        """
        if self.bist_running or not all(state.idle for state in self.channels):
            return False
        self.bist_running = True
        return True

    def bist_end(self):
        self.bist_running = False
        for state in self.channels:
            state.next_index = 0

    def status(self, channel):
        state = self.channels[channel]
        word = state.queued
        word |= int(state.active) << 8
        word |= int(state.waiting) << 9
        word |= int(state.idle) << 10
        word |= int(state.held is not None) << 11
        word |= state.next_index << 16
        return word

    def evt_info(self):
        if not self.queue:
            return 0
        head = self.queue[0]
        word = 1 << 31
        word |= head.sequence << 16
        word |= int(len(self.queue) == EVENT_QUEUE_DEPTH) << 14
        word |= head.event.kind << 12
        word |= head.channel << 8
        word |= head.event.desc
        return word

    def read(self, address):
        if address == EVT_INFO:
            return self.evt_info()
        if address in (EVT_VA_LO, EVT_VA_HI):
            va = self.queue[0].event.va if self.queue else 0
            return va & 0xFFFFFFFF if address == EVT_VA_LO else va >> 32
        if address < 0x8000 and address & 0xFFF == STATUS:
            return self.status(address >> 12)
        raise ValueError(f"register {address:#06x} is not in the event path model")


# IOMMU port

# Earliest iommu_inv_done after the invalidation's acceptance, with every channel idle
INV_DONE_CYCLES = 23


@dataclass(frozen=True)
class Response:
    chan: int
    vpn: int
    ppn: int = 0
    huge: bool = False
    fault: bool = False


@dataclass(frozen=True)
class Invalidation:
    vpn: int = 0
    all: bool = False


@dataclass(frozen=True)
class PortWord:
    accepted: int
    sent: int
    message: object

    def arrival(self, channel):
        """Cycle in which the word reaches channel's ports."""
        return self.sent + 1 + channel


@dataclass
class PortCycle:
    cycle: int
    inv_ready: bool
    accepted: list
    sent: PortWord
    inv_done: bool


class IommuPort:
    """The IOMMU port's response and invalidation order, cycle by cycle.

    The port runs from the first cycle after its reset with rsp_ready at 1.
    Each step is one cycle: the response offered in it, if any, is taken, and
    an invalidation is taken if inv_ready is 1. Words go toward the channels
    one a cycle in the order taken, a response ahead of an invalidation taken
    in the same cycle. A response may leave in its own cycle, an invalidation
    from the cycle after. drain delays iommu_inv_done past its earliest cycle,
    as lines still to retire in a channel do.
    """

    def __init__(self):
        self.cycle = 0
        self.waiting = []
        self.words = []
        self.trace = []
        self.busy_from = None
        self.done_cycle = None
        self.late_accepted = set()

    def inv_ready(self):
        # Low while an invalidation is in progress, and in the cycle after a response
        # left one cycle late, because the port registers ready from the cycle before
        if self.busy_from is not None and self.cycle >= self.busy_from:
            return False
        return self.cycle - 2 not in self.late_accepted

    def step(self, response=None, invalidation=None, drain=0):
        cycle = self.cycle
        ready = self.inv_ready()
        accepted = []

        # Take the offered words, a response ahead of an invalidation
        if response is not None:
            accepted.append(response)
            self.waiting.append((cycle, response))
        if invalidation is not None and ready:
            accepted.append(invalidation)
            self.waiting.append((cycle, invalidation))
            self.busy_from = cycle + 1
            self.done_cycle = cycle + INV_DONE_CYCLES + drain

        # Send the oldest word that may leave in this cycle
        sent = None
        if self.waiting:
            taken, message = self.waiting[0]
            if isinstance(message, Response) or taken < cycle:
                self.waiting.pop(0)
                sent = PortWord(taken, cycle, message)
                self.words.append(sent)
                if isinstance(message, Response) and taken < cycle:
                    self.late_accepted.add(taken)
        if len(self.waiting) > 1:
            raise AssertionError(f"cycle {cycle}: the port holds {len(self.waiting)} words")

        # Give inv_done once, and end the invalidation with it
        done = self.done_cycle == cycle
        if done:
            self.done_cycle = None
            self.busy_from = None

        self.trace.append(PortCycle(cycle, ready, accepted, sent, done))
        self.cycle += 1
        return self.trace[-1]

    def run(self, offers, cycles):
        """Steps through cycles with offers {cycle: (response, invalidation)}.

        An invalidation stays offered until it is taken, as the handshake
        requires, and an offer of another waits behind it.
        """
        held = []
        for cycle in range(self.cycle, self.cycle + cycles):
            response, invalidation = offers.get(cycle, (None, None))
            if invalidation is not None:
                held.append(invalidation)
            result = self.step(response, held[0] if held else None)
            if held and held[0] in result.accepted:
                held.pop(0)
        return self.trace


def tlb_after(words, entries=None):
    """A channel's micro-TLB entries {vpn: (ppn, huge)} after the words in order.

    A 2 MB entry is removed when the invalidated page lies in it.
    """
    entries = dict(entries or {})
    for word in words:
        message = word.message
        if isinstance(message, Response):
            if not message.fault:
                entries[message.vpn] = (message.ppn, message.huge)
        elif message.all:
            entries.clear()
        else:
            for vpn, (ppn, huge) in list(entries.items()):
                if vpn == message.vpn or (huge and vpn >> 9 == message.vpn >> 9):
                    del entries[vpn]
    return entries


# Directed tiles for the testbench

def directed_tiles():
    """Tiles whose spans, requests, strobes and events the testbench checks."""
    cases = []

    def add(name, desc, table, **options):
        case = {
            "name": name,
            "descriptor": {key: hex(value) for key, value in vars(desc).items()},
            "pages": {hex(vpn): hex(ppn) for vpn, ppn in sorted(table.small.items())},
            "huge_pages": {hex(region << 9): hex(ppn) for region, ppn in sorted(table.huge.items())},
            "read_error_lines": sorted(options.get("read_errors", ())),
        }

        # Record every RESUME word that software writes
        writes = []
        software = options.get("resume")
        if software is not None:
            def recorded(pages, span):
                word = software(pages, span)
                if word:
                    writes.append(resume_word() if word is True else word)
                return word
            options["resume"] = recorded

        tile = run_tile(desc, table, **options)
        cases.append(case)
        case.update({
            "resume_maps_page": software is not None and not any(word & 1 for word in writes),
            "fault_before_error": options.get("fault_before_error", False),
            "resume_writes": [hex(word) for word in writes],
            "issued_at_skip": options.get("issued_at_skip"),
        })
        case.update({
            "spans": [[hex(span.va), hex(span.page), span.lines] for span in tile.spans],
            "first_tag": options.get("first_tag", 0),
            "requests": [[hex(request.pa), request.tag] for request in tile.requests],
            "optional_requests": [[hex(request.pa), request.tag]
                                  for request in tile.optional_requests],
            "strobes": [f"{beat.strb:08x}" for beat in tile.beats],
            "events": [[event.kind, event.desc, hex(event.va)] for event in tile.events],
            "next_tag": tile.next_tag,
        })

    table = PageTable()
    for page in range(0x10, 0x14):
        table.map_small(page, 0x80000 + page)
    add("row end strobes", Descriptor(base=0x10000, len0=99, count1=2, stride1=0x100), table)
    add("row across a 4 KB boundary", Descriptor(base=0x10F80, len0=255, count1=1, stride1=0x1000),
        table, first_tag=126)
    add("backward stride", Descriptor(base=0x13000, len0=63, count1=3, stride1=(-0x1000) & VA_MASK),
        table)
    add("read error mid tile", Descriptor(base=0x11000, len0=511), table, read_errors={3},
        first_tag=124)

    def map_and_resume(pages, span):
        pages.map_small(span.page, 0x80000 + span.page)
        return True

    # Map the first page only, so the second span faults after the error line
    split = PageTable()
    split.map_small(0x14, 0x80014)
    add("read error before the fault answer", Descriptor(base=0x14F00, len0=511), split,
        read_errors={1}, first_tag=10, index=3, resume=map_and_resume)
    split = PageTable()
    split.map_small(0x14, 0x80014)
    add("fault posted before the read error", Descriptor(base=0x14F00, len0=511), split,
        read_errors={1}, first_tag=10, index=3, resume=map_and_resume, fault_before_error=True)
    split = PageTable()
    split.map_small(0x14, 0x80014)
    add("fault at an unaligned base", Descriptor(base=0x14F9B, len0=299), split, index=7,
        resume=map_and_resume)

    huge = PageTable()
    huge.map_small(0x401FF, 0x5000)
    huge.map_huge(0x40200, 0x77E00)
    add("4 KB then 2 MB page", Descriptor(base=0x401FFF80, len0=191), huge)

    cube = PageTable()
    for page in range(0x20, 0x40):
        cube.map_small(page, 0x90000 + page)
    add("four dimensions", Descriptor(base=0x20000, len0=130, count1=1, count2=1, count3=1,
                                      stride1=0x200, stride2=0x1000, stride3=0x8000), cube)

    def skip(pages, span):
        return resume_word(skip=True, index=6)

    # Map the first page only, so the tile faults on its second span
    split = PageTable()
    split.map_small(0x14, 0x80014)
    add("skipped tile", Descriptor(base=0x14F80, len0=511), split, index=6, first_tag=124,
        resume=skip)
    split = PageTable()
    split.map_small(0x14, 0x80014)
    add("skip with a read error", Descriptor(base=0x14F80, len0=511), split, index=6,
        first_tag=124, read_errors={1}, resume=skip, fault_before_error=True)
    split = PageTable()
    split.map_small(0x14, 0x80014)
    add("skip after an invalidation in the wait", Descriptor(base=0x14F80, len0=511), split,
        index=6, first_tag=124, resume=skip, issued_at_skip=1)

    # Repeat a lost skip of descriptor 5, which has no effect, then skip this one
    writes = iter([resume_word(skip=True, index=5), resume_word(skip=True, index=6)])
    split = PageTable()
    split.map_small(0x14, 0x80014)
    add("skip naming another descriptor", Descriptor(base=0x14F80, len0=511), split, index=6,
        first_tag=124, resume=lambda pages, span: next(writes))
    return cases


if __name__ == "__main__":
    import json
    import sys
    if len(sys.argv) == 3 and sys.argv[1] == "cases":
        with open(sys.argv[2], "w") as handle:
            json.dump(directed_tiles(), handle, indent=1)
            handle.write("\n")
        print(f"wrote {sys.argv[2]}")
    else:
        for label, bypass, lines, rate, peak in throughput_table():
            print(f"{label:32s} bypass {bypass:4s} {lines}  {rate:6.3f} cycles/line  peak held {peak}")
