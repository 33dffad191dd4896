# Reference model self-test

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tdma_model as model

failures = []


def check(name, condition, detail=""):
    status = "ok" if condition else "FAIL"
    print(f"  {status:4s} {name}" + (f" ({detail})" if detail and not condition else ""))
    if not condition:
        failures.append(name)


def mapped_table(first_page, pages, ppn_base=0x80000):
    table = model.PageTable()
    for offset in range(pages):
        table.map_small(first_page + offset, ppn_base + offset)
    return table


def test_descriptor():
    print("descriptor fields")
    desc = model.Descriptor(base=0x123456789ABC, len0=0x1FF, count1=3, count2=1, count3=2,
                            stride1=0x1000, stride2=(-0x40) & model.VA_MASK, stride3=0x200000)
    words = desc.words()
    check("eight words", len(words) == 8)
    check("word 1 holds len0 above base", words[1] == (0x1FF << 16) | 0x1234)
    check("round trip through words", model.Descriptor.from_words(words) == desc)
    check("line count", desc.line_count == 8 * 4 * 2 * 3)
    check("beat count", desc.beat_count == 2 * desc.line_count)


def test_walk_and_spans():
    print("walk and span split")
    desc = model.Descriptor(base=0x10F80, len0=255, count1=1, stride1=0x2000)
    spans = model.split_spans(desc)
    check("row split at 4 KB", [(span.va, span.lines) for span in spans]
          == [(0x10F80, 2), (0x11000, 2), (0x12F80, 2), (0x13000, 2)])
    check("span pages", [span.page for span in spans] == [0x10, 0x11, 0x12, 0x13])
    check("first line index", [span.first_line for span in spans] == [0, 2, 4, 6])

    backwards = model.Descriptor(base=0x5000, len0=63, count1=2, stride1=(-0x1000) & model.VA_MASK)
    check("negative stride walks back", list(model.row_starts(backwards)) == [0x5000, 0x4000, 0x3000])

    low_bits = model.Descriptor(base=0x1007F, len0=63, count1=1, stride1=0x7F)
    check("base and stride low bits ignored", list(model.row_starts(low_bits)) == [0x10040, 0x10080])

    wrap = model.Descriptor(base=model.VA_MASK & ~0x3F, len0=127)
    check("walk wraps at 2^48", list(model.line_vas(wrap)) == [model.VA_MASK & ~0x3F, 0])
    check("wrap splits the span", len(model.split_spans(wrap)) == 2)

    order = model.Descriptor(base=0, len0=63, count1=1, count2=1, count3=1,
                             stride1=0x100, stride2=0x1000, stride3=0x10000)
    check("i1 fastest, then i2, then i3", list(model.row_starts(order))
          == [0x0, 0x100, 0x1000, 0x1100, 0x10000, 0x10100, 0x11000, 0x11100])


def test_translation():
    print("translation")
    table = model.PageTable()
    table.map_small(0x12345, 0xABCDE)
    table.map_huge(0x40200, 0x77E00 | 0x1FF)
    check("4 KB page", table.translate(0x12345678) == 0xABCDE678)
    check("2 MB page takes VA[20:0]", table.translate(0x40212340) == (0x77E00 << 12) | 0x12340)
    check("unmapped page faults", table.translate(0x99999000) is None)
    try:
        table.map_small(0x40201, 1)
        check("4 KB page inside a 2 MB page refused", False)
    except ValueError:
        check("4 KB page inside a 2 MB page refused", True)

    desc = model.Descriptor(base=0x401FF000, len0=8191)
    table.map_small(0x401FF, 0x5000)
    spans = model.split_spans(desc)
    check("a 2 MB page still splits at 4 KB", len(spans) == 2 and spans[1].va == 0x40200000)
    tile = model.run_tile(desc, table)
    check("lines of both page sizes", tile.requests[0].pa == 0x5000000
          and tile.requests[64].pa == 0x77E00000)


def test_lines_and_beats():
    print("line issue and beats")
    table = mapped_table(0x10, 4)
    desc = model.Descriptor(base=0x10000, len0=99, count1=2, stride1=0x100)
    tile = model.run_tile(desc, table, first_tag=126, index=5)
    tags = [request.tag for request in tile.requests]
    check("tags in issue order wrap at 128", tags == [126, 127, 0, 1, 2, 3])
    check("next tag", tile.next_tag == 4)
    check("PAs follow the rows", [request.pa for request in tile.requests]
          == [0x80000000, 0x80000040, 0x80000100, 0x80000140, 0x80000200, 0x80000240])
    check("beat count", len(tile.beats) == desc.beat_count == 12)
    strobes = [beat.strb for beat in tile.beats[:4]]
    check("row end strobes", strobes == [0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xF], f"{strobes}")
    data = model.default_memory(0x80000040)
    check("beat 1 carries bytes 32 to 63", tile.beats[3].data == int.from_bytes(data[32:], "little"))
    check("completion event", tile.events == [model.Event(model.EVENT_DONE, 5, 0x10000)])

    short = model.Descriptor(base=0x10000, len0=0)
    tile = model.run_tile(short, table)
    check("one byte row gives one line", [beat.strb for beat in tile.beats] == [1, 0])


def test_read_error():
    print("read error")
    table = mapped_table(0x20, 2)
    desc = model.Descriptor(base=0x20000, len0=511)
    tile = model.run_tile(desc, table, read_errors={3, 6})
    check("lines up to the error are fetched", [request.index for request in tile.requests]
          == [0, 1, 2, 3])
    check("later lines are optional", [request.index for request in tile.optional_requests]
          == [4, 5, 6, 7])
    check("full beat count", len(tile.beats) == 16)
    check("strobes zero from the error line", all(beat.strb == 0 for beat in tile.beats[6:])
          and all(beat.strb == 0xFFFFFFFF for beat in tile.beats[:6]))
    check("read error event ends the tile",
          tile.events == [model.Event(model.EVENT_READ_ERROR, 0, 0x20000)])
    check("optional lines keep their tags", [request.tag for request in tile.optional_requests]
          == [4, 5, 6, 7])
    check("next tag skips the unfetched lines", tile.next_tag == 8)

    wrapped = model.run_tile(desc, table, read_errors={0}, first_tag=125)
    check("error on the first line blanks the tile", all(beat.strb == 0 for beat in wrapped.beats)
          and len(wrapped.beats) == 16)
    check("tags wrap past unfetched lines", wrapped.next_tag == 5
          and [request.tag for request in wrapped.optional_requests] == [126, 127, 0, 1, 2, 3, 4])
    following = model.run_tile(desc, table, first_tag=wrapped.next_tag)
    check("next descriptor starts after the skipped tags", following.requests[0].tag == 5)


def test_error_and_fault():
    print("read error against a fault")
    desc = model.Descriptor(base=0x40F00, len0=511)

    def map_page(pages, span):
        pages.map_small(span.page, 0x80000 + span.page)
        return True

    early = model.run_tile(desc, mapped_table(0x40, 1), read_errors={1}, resume=map_page, index=2)
    check("error first drops the fault", early.events
          == [model.Event(model.EVENT_READ_ERROR, 2, 0x40F00)])
    check("error first fetches no line past the faulting span",
          [request.index for request in early.optional_requests] == [2, 3])
    check("error first keeps the beat count", len(early.beats) == 16
          and all(beat.strb == 0 for beat in early.beats[2:]))
    check("error first ends on the tile's tag count", early.next_tag == 8)

    late = model.run_tile(desc, mapped_table(0x40, 1), read_errors={1}, resume=map_page, index=2,
                          fault_before_error=True)
    check("posted fault stays posted", late.events
          == [model.Event(model.EVENT_FAULT, 2, 0x41000),
              model.Event(model.EVENT_READ_ERROR, 2, 0x40F00)])
    check("nothing fetched after the RESUME",
          [request.index for request in late.optional_requests] == [2, 3])
    check("posted fault keeps the beat count", len(late.beats) == 16
          and all(beat.strb == 0 for beat in late.beats[2:]))

    waiting = model.run_tile(desc, mapped_table(0x40, 1), read_errors={1}, index=2,
                             fault_before_error=True)
    check("posted fault waits for RESUME", not waiting.complete and waiting.next_tag is None
          and len(waiting.beats) == 8 and waiting.events
          == [model.Event(model.EVENT_FAULT, 2, 0x41000)])

    before = model.run_tile(desc, mapped_table(0x41, 1), read_errors={5}, resume=map_page)
    check("fault before the error line is certain", before.events[0]
          == model.Event(model.EVENT_FAULT, 0, 0x40F00) and len(before.requests) == 6)


def test_skip():
    print("skip of a faulting tile")
    desc = model.Descriptor(base=0x50F80, len0=511)

    def skip(pages, span):
        return model.resume_word(skip=True, index=4)

    reference = model.run_tile(desc, mapped_table(0x50, 2), index=4, first_tag=125)
    tile = model.run_tile(desc, mapped_table(0x50, 1), resume=skip, index=4, first_tag=125)
    check("lines issued before the skip are read", tile.requests == reference.requests[:2]
          and not tile.optional_requests)
    check("lines before the skip keep their data", tile.beats[:4] == reference.beats[:4])
    check("faulting span and later lines blank", len(tile.beats) == 16
          and all(beat.strb == 0 for beat in tile.beats[4:]))
    check("skipped event with the base", tile.events
          == [model.Event(model.EVENT_FAULT, 4, 0x51000),
              model.Event(model.EVENT_SKIPPED, 4, 0x50F80)])
    check("unfetched lines keep their tags", tile.complete and tile.next_tag == 5)
    following = model.run_tile(desc, mapped_table(0x50, 2), first_tag=tile.next_tag)
    check("next descriptor's tags skip the unfetched lines", following.requests[0].tag == 5)

    first = model.run_tile(model.Descriptor(base=0x51000, len0=255), mapped_table(0x50, 1),
                           resume=skip, index=4)
    check("skip on the first span blanks the tile", not first.requests and len(first.beats) == 8
          and all(beat.strb == 0 for beat in first.beats)
          and first.events[-1].kind == model.EVENT_SKIPPED)

    ahead = model.run_tile(desc, mapped_table(0x50, 1), resume=skip, index=4, issued_at_skip=1)
    check("lines left unissued by an invalidation are not read",
          [request.index for request in ahead.requests] == [0])
    check("lines left unissued by an invalidation are blank",
          ahead.beats[:2] == reference.beats[:2] and all(beat.strb == 0 for beat in ahead.beats[2:]))
    try:
        model.run_tile(desc, mapped_table(0x50, 1), resume=skip, index=4, issued_at_skip=3)
        check("a skip can't leave lines of the faulting span issued", False)
    except ValueError:
        check("a skip can't leave lines of the faulting span issued", True)

    writes = [model.resume_word(skip=True, index=3), model.resume_word(skip=True, index=4)]
    other = model.run_tile(desc, mapped_table(0x50, 1), resume=lambda pages, span: writes.pop(0),
                           index=4)
    check("skip naming another descriptor has no effect", len(other.notes) == 2
          and other.events == tile.events and other.beats == tile.beats)
    ignored = model.run_tile(desc, mapped_table(0x50, 1), index=4,
                             resume=lambda pages, span: model.resume_word(skip=True, index=3))
    check("channel waits on after a skip of another descriptor", not ignored.complete
          and ignored.events == [model.Event(model.EVENT_FAULT, 4, 0x51000)])

    check("skip while not waiting has no effect",
          model.resume_effect(model.resume_word(skip=True, index=4), False, 4) is None)
    check("retry while not waiting has no effect", model.resume_effect(0, False, 4) is None)
    check("bit 0 at 0 retries whatever the other bits",
          model.resume_effect(0xFFFFFFFE, True, 4) == "retry")
    check("skip takes bits 21:16 alone",
          model.resume_effect(model.resume_word(skip=True, index=4) | 0xFFC0FFFE, True, 4) == "skip")

    # Skip a later fault of the same tile after a retry that left the page unmapped
    answers = [True, model.resume_word(skip=True, index=4)]
    again = model.run_tile(desc, mapped_table(0x50, 1), resume=lambda pages, span: answers.pop(0),
                           index=4)
    check("skip after a retry that faulted again", again.events
          == [model.Event(model.EVENT_FAULT, 4, 0x51000)] * 2
          + [model.Event(model.EVENT_SKIPPED, 4, 0x50F80)] and again.beats == tile.beats)

    def map_first(pages, span):
        pages.map_small(span.page, 0x80000 + span.page)
        return True

    two_faults = model.run_tile(model.Descriptor(base=0x50F80, len0=8191), model.PageTable(),
                                resume=lambda pages, span: map_first(pages, span)
                                if span.page == 0x50 else skip(pages, span), index=4)
    check("skip at a second faulting span keeps the first span's lines",
          [request.index for request in two_faults.requests] == [0, 1]
          and two_faults.events[-1].kind == model.EVENT_SKIPPED
          and len(two_faults.beats) == 2 * 128)


def test_skip_and_read_error():
    print("skip against a read error")
    desc = model.Descriptor(base=0x50F80, len0=511)

    def skip(pages, span):
        return model.resume_word(skip=True, index=4)

    error = model.Event(model.EVENT_READ_ERROR, 4, 0x50F80)
    reference = model.run_tile(desc, mapped_table(0x50, 2), index=4)
    before = model.run_tile(desc, mapped_table(0x50, 1), read_errors={1}, resume=skip, index=4,
                            fault_before_error=True)
    check("error on a line before the skip ends the tile with kind 2",
          before.events[-1] == error and before.events[0].kind == model.EVENT_FAULT)
    check("strobes 0 from the failed line", before.beats[:2] == reference.beats[:2]
          and all(beat.strb == 0 for beat in before.beats[2:]) and len(before.beats) == 16)
    check("nothing read from the faulting span on",
          [request.index for request in before.requests] == [0, 1])

    first_line = model.run_tile(desc, mapped_table(0x50, 1), read_errors={0}, resume=skip,
                                index=4, fault_before_error=True)
    check("error on the first line blanks the whole tile",
          all(beat.strb == 0 for beat in first_line.beats) and first_line.events[-1] == error
          and [request.index for request in first_line.optional_requests] == [1])

    unread = model.run_tile(desc, mapped_table(0x50, 1), read_errors={5}, resume=skip, index=4)
    check("error on a line that is not read never counts",
          unread.events[-1].kind == model.EVENT_SKIPPED)

    calls = []
    dropped = model.run_tile(desc, mapped_table(0x50, 1), read_errors={1}, index=4,
                             resume=lambda pages, span: calls.append(span) or skip(pages, span))
    check("error before the fault answer leaves nothing to skip",
          dropped.events == [error] and not calls)


def test_fault_and_resume():
    print("fault and resume")
    desc = model.Descriptor(base=0x30F00, len0=511)
    mapped = mapped_table(0x30, 2)
    reference = model.run_tile(desc, mapped)

    table = mapped_table(0x30, 1)
    calls = []

    def resume(pages, span):
        calls.append(span.va)
        if len(calls) == 2:
            pages.map_small(span.page, 0x80001)
        return True

    def map_next(pages, span):
        pages.map_small(span.page, 0x80000 + span.page)
        return True

    tile = model.run_tile(desc, table, resume=resume, index=9)
    fault = model.Event(model.EVENT_FAULT, 9, 0x31000)
    check("a fault per attempt", tile.events[:2] == [fault, fault])
    check("completion after resume", tile.events[2] == model.Event(model.EVENT_DONE, 9, 0x30F00))
    check("nothing fetched twice", tile.requests == reference.requests)
    check("beats as without the fault", tile.beats == reference.beats)

    unaligned = model.Descriptor(base=0x30F3B, len0=299)
    tile = model.run_tile(unaligned, mapped_table(0x30, 1), resume=map_next)
    check("fault VA is the span start", tile.events[0]
          == model.Event(model.EVENT_FAULT, 0, 0x31000))
    check("completion VA is the base without bits 5:0", tile.events[-1]
          == model.Event(model.EVENT_DONE, 0, 0x30F00))
    tile = model.run_tile(model.Descriptor(base=0x3217F, len0=63), mapped_table(0x30, 1),
                          resume=map_next)
    check("fault on the first span takes the line start", tile.events[0]
          == model.Event(model.EVENT_FAULT, 0, 0x32140))

    stuck = model.run_tile(desc, mapped_table(0x30, 1))
    check("no resume leaves the tile open", not stuck.complete and len(stuck.requests) == 4
          and len(stuck.beats) == 8)


def test_masked_compare():
    print("masked compare")
    expected = model.Beat(0x1122, 0x1)
    check("bytes under a 0 strobe ignored", model.masked_equal(expected, model.Beat(0xFF22, 0x1)))
    check("wrong byte caught", not model.masked_equal(expected, model.Beat(0x1123, 0x1)))
    check("wrong strobe caught", not model.masked_equal(expected, model.Beat(0x1122, 0x3)))


def test_staging():
    print("staging cycle model")
    result = model.StagingSim(round_trip=480, order="fixed", ready="burst8in32").run()
    check("in order at 480 with 8 in 32", result.cycles_per_line == 4.0, f"{result.cycles_per_line}")
    check("no admission stall", result.admission_stalls == 0)
    result = model.StagingSim(round_trip=400, ready="burst8in80", bypass="head", bypass_lines=1,
                              order="fixed").run()
    check("head bypass fills under 8 in 80", result.cycles_per_line > 4.1
          and 0 < result.stalls_before_full < 40, f"{result.stalls_before_full}")
    result = model.StagingSim(round_trip=480, ready="always", slots=4000).run()
    check("128 slots short at 480 in random order", result.peak_held > model.SLOT_COUNT,
          f"{result.peak_held}")


def bit(word, number):
    return (word >> number) & 1


def fill_queue(path, count):
    """Ends one tile on each channel in turn and lets the queue take it."""
    for number in range(count):
        channel = number % model.CHANNEL_COUNT
        path.push(channel)
        path.post(channel, model.EVENT_DONE, 0x10000 * (number + 1))
        path.take(channel)


def hold_event(path, channel, descriptors=2):
    """Pushes descriptors and ends the first, whose event the channel then holds."""
    for _ in range(descriptors):
        path.push(channel)
    path.post(channel, model.EVENT_DONE, 0x70000)


def test_event_queue_full():
    print("event queue at 15 and 16 events")
    path = model.EventPath()
    fill_queue(path, 15)
    info = path.read(model.EVT_INFO)
    check("15 events read not full", bit(info, 31) == 1 and bit(info, 14) == 0, f"{info:#010x}")
    check("head fields at 15", info == 0x80000000, f"{info:#010x}")

    fill_queue(path, 1)
    info = path.read(model.EVT_INFO)
    check("16 events read full", bit(info, 14) == 1, f"{info:#010x}")
    check("head fields at 16", info == 0x80004000, f"{info:#010x}")
    check("no channel can enter a full queue", path.takers() == [])

    path.pop(0)
    info = path.read(model.EVT_INFO)
    check("pop to 15 clears full", bit(info, 14) == 0, f"{info:#010x}")
    check("next head at 15", info == 0x80010100, f"{info:#010x}")
    check("head VA", path.read(model.EVT_VA_LO) == 0x20000 and path.read(model.EVT_VA_HI) == 0)

    path.push(3)
    path.post(3, model.EVENT_FAULT, 0x123456789ABC)
    path.take(3)
    while len(path.queue) > 1:
        path.pop(path.queue[0].sequence)
    info = path.read(model.EVT_INFO)
    check("fault event fields", info == 0x80101302, f"{info:#010x}")
    check("fault VA", path.read(model.EVT_VA_LO) == 0x56789A80
          and path.read(model.EVT_VA_HI) == 0x1234)

    empty = model.EventPath()
    check("empty queue reads 0", empty.read(model.EVT_INFO) == 0)


def test_held_event():
    print("event held while the queue is full")
    path = model.EventPath()
    fill_queue(path, 16)
    hold_event(path, 5)
    status = path.read(0x5000 + model.STATUS)
    check("held event reads 1", bit(status, 11) == 1, f"{status:#010x}")
    check("next descriptor not started", bit(status, 8) == 0 and status & 0x7F == 1,
          f"{status:#010x}")
    check("channel with a held event not idle", bit(status, 10) == 0)
    check("full still read", bit(path.read(model.EVT_INFO), 14) == 1)
    check("held event can't enter", path.takers() == [] and path.take() is None)
    try:
        path.take(5)
        check("chosen intake refused while full", False)
    except ValueError:
        check("chosen intake refused while full", True)
    check("other channels read 0", all(bit(path.status(channel), 11) == 0
                                       for channel in range(model.CHANNEL_COUNT) if channel != 5))

    path.push(6)
    path.post(6, model.EVENT_FAULT, 0x9000)
    status = path.status(6)
    check("fault wait and held event in one read", bit(status, 9) == 1 and bit(status, 11) == 1,
          f"{status:#010x}")
    path.resume(6)
    check("second event waits for the register", not path.post(6, model.EVENT_DONE)
          and path.channels[6].held.kind == model.EVENT_FAULT)


def test_pop_and_intake():
    print("pop frees a place for a held event")
    path = model.EventPath()
    fill_queue(path, 16)
    hold_event(path, 5)
    check("pop removes the head", path.pop(0))
    check("one place free", bit(path.read(model.EVT_INFO), 14) == 0 and path.takers() == [5])

    sequence = path.take()
    status = path.status(5)
    check("held event enters as 16", sequence == 16 and path.queue[-1].channel == 5
          and path.queue[-1].event == model.Event(model.EVENT_DONE, 2, 0x70000))
    check("held bit falls", bit(status, 11) == 0, f"{status:#010x}")
    check("full again", bit(path.read(model.EVT_INFO), 14) == 1)
    check("next descriptor starts", bit(status, 8) == 1 and status & 0x7F == 1, f"{status:#010x}")


def test_intake_order():
    print("intake order between channels")
    path = model.EventPath()
    fill_queue(path, 4)
    hold_event(path, 1, 1)
    hold_event(path, 6, 1)
    check("both holders may enter", path.takers() == [1, 6])
    check("round robin from the last taker", path.take() == 4 and path.queue[-1].channel == 6)
    check("round robin wraps", path.take() == 5 and path.queue[-1].channel == 1)

    other = model.EventPath()
    fill_queue(other, 4)
    hold_event(other, 1, 1)
    hold_event(other, 6, 1)
    other.take(1)
    other.take(6)
    check("any chosen order accepted", [entry.channel for entry in other.queue[4:]] == [1, 6])
    try:
        other.take(2)
        check("channel without an event refused", False)
    except ValueError:
        check("channel without an event refused", True)


def test_repeated_pop():
    print("repeated pop")
    path = model.EventPath()
    fill_queue(path, 16)
    check("first pop removes", path.pop(0) and len(path.queue) == 15)
    check("repeated pop has no effect", not path.pop(0) and len(path.queue) == 15)
    check("head after the repeat", (path.read(model.EVT_INFO) >> 16) & 0xFF == 1)
    check("pop of a later event has no effect", not path.pop(5) and len(path.queue) == 15)
    check("pop takes bits 7:0 alone", path.pop(0xFFFFFF01) and len(path.queue) == 14)
    empty = model.EventPath()
    check("pop of an empty queue has no effect", not empty.pop(0))


def test_event_core_reset():
    print("core reset of the event path")
    path = model.EventPath()
    fill_queue(path, 16)
    hold_event(path, 5)
    path.core_reset()
    check("full and valid read 0", path.read(model.EVT_INFO) == 0)
    check("no event held", all(bit(path.status(channel), 11) == 0
                               for channel in range(model.CHANNEL_COUNT)))
    check("channels idle", all(path.status(channel) == 1 << 10
                               for channel in range(model.CHANNEL_COUNT)))
    fill_queue(path, 1)
    check("sequence and index restart", path.read(model.EVT_INFO) == 0x80000000)


def test_event_ring_reset():
    print("ring reset of the event path")
    path = model.EventPath()
    fill_queue(path, 16)
    hold_event(path, 5)
    before = [path.read(model.EVT_INFO)] + [path.status(channel)
                                             for channel in range(model.CHANNEL_COUNT)]
    path.ring_reset()
    after = [path.read(model.EVT_INFO)] + [path.status(channel)
                                            for channel in range(model.CHANNEL_COUNT)]
    check("both bits kept", bit(after[0], 14) == 1 and bit(after[1 + 5], 11) == 1)
    check("every field kept", before == after)
    path.pop(0)
    check("held event enters after the reset", path.take() == 16)


def test_bist_with_full_queue():
    print("memory test with 16 events queued")
    path = model.EventPath()
    fill_queue(path, 16)
    check("full before the test", bit(path.read(model.EVT_INFO), 14) == 1)
    check("test starts with the channels idle", path.bist_start())
    check("full during the test", bit(path.read(model.EVT_INFO), 14) == 1)
    check("no event held during the test", all(bit(path.status(channel), 11) == 0
                                               for channel in range(model.CHANNEL_COUNT)))
    check("pushes refused during the test", path.push(0) is None)
    path.bist_end()
    info = path.read(model.EVT_INFO)
    check("full after the test", bit(info, 14) == 1 and (info >> 16) & 0xFF == 0,
          f"{info:#010x}")
    check("indices restart after the test", all((path.status(channel) >> 16) & 0x3F == 0
                                                for channel in range(model.CHANNEL_COUNT)))


def test_bist_refused():
    print("memory test refused behind a held event")
    path = model.EventPath()
    fill_queue(path, 16)
    hold_event(path, 2, 1)
    check("held channel not idle", bit(path.status(2), 10) == 0 and path.status(2) & 0x7F == 0)
    check("start refused", not path.bist_start() and not path.bist_running)
    check("pushes still taken", path.push(4) is not None)

    path.pop(0)
    path.take(2)
    path.post(4, model.EVENT_DONE)
    path.pop(1)
    path.take(4)
    check("start taken once every channel is idle", path.bist_start())


def port_run(offers, cycles=60):
    port = model.IommuPort()
    port.run(offers, cycles)
    return port


def sent_cycle(port, message):
    return next(word.sent for word in port.words if word.message == message)


def test_iommu_port():
    print("IOMMU port order")
    old = model.Response(chan=1, vpn=0x40, ppn=0x111)
    new = model.Response(chan=2, vpn=0x40, ppn=0x222)
    other = model.Response(chan=3, vpn=0x41, ppn=0x333)
    invalidation = model.Invalidation(vpn=0x40)

    # Invalidation alone
    port = port_run({5: (None, invalidation)})
    trace = port.trace
    done = [cycle.cycle for cycle in trace if cycle.inv_done]
    check("invalidation leaves in the cycle after it was taken", sent_cycle(port, invalidation) == 6)
    check("channel c sees it 2 + c cycles after acceptance",
          [port.words[0].arrival(channel) for channel in range(8)] == list(range(7, 15)))
    check("inv_done 23 cycles after acceptance", done == [28], f"{done}")
    check("inv_ready low from the cycle after acceptance until inv_done",
          [cycle.cycle for cycle in trace if not cycle.inv_ready] == list(range(6, 29)))

    # Lines still to retire hold inv_done and inv_ready back
    port = model.IommuPort()
    port.step(invalidation=invalidation, drain=40)
    trace = [port.step() for _ in range(70)]
    check("lines to retire delay inv_done", [cycle.cycle for cycle in trace if cycle.inv_done] == [63]
          and [cycle.cycle for cycle in trace if cycle.inv_ready][0] == 64)

    # Response and invalidation taken together
    port = port_run({5: (old, invalidation)})
    check("response of the same cycle leaves first", sent_cycle(port, old) == 5
          and sent_cycle(port, invalidation) == 6)
    check("its entry is removed", model.tlb_after(port.words) == {})
    port = port_run({5: (other, invalidation)})
    check("an entry of another page stays", model.tlb_after(port.words) == {0x41: (0x333, False)})
    check("together, inv_done is still 23 cycles after",
          [cycle.cycle for cycle in port.trace if cycle.inv_done] == [28])

    # Response taken in the cycle after, and later
    port = port_run({5: (None, invalidation), 6: (new, None)})
    check("response of the next cycle waits one cycle behind the invalidation",
          sent_cycle(port, invalidation) == 6 and sent_cycle(port, new) == 7)
    check("its entry stays", model.tlb_after(port.words) == {0x40: (0x222, False)})
    port = port_run({5: (None, invalidation), 9: (new, None)})
    check("response of a request outstanding at acceptance keeps its entry",
          sent_cycle(port, new) == 9 and model.tlb_after(port.words) == {0x40: (0x222, False)})

    # A stale entry filled before the invalidation is removed
    port = port_run({3: (old, None), 5: (None, invalidation)})
    check("earlier response removed", model.tlb_after(port.words) == {})
    huge = model.Response(chan=0, vpn=0x200, ppn=0x400, huge=True)
    port = port_run({3: (huge, None), 5: (None, model.Invalidation(vpn=0x3FF))})
    check("2 MB entry removed through any of its pages", model.tlb_after(port.words) == {})

    # A second invalidation waits for the first one's inv_done
    second = model.Invalidation(all=True)
    port = port_run({5: (None, invalidation), 6: (None, second)})
    taken = [cycle.cycle for cycle in port.trace if second in cycle.accepted]
    check("second invalidation taken in the cycle after inv_done", taken == [29], f"{taken}")

    # Responses in every cycle behind an invalidation
    offers = {5: (old, invalidation)}
    for cycle in range(6, 36):
        offers[cycle] = (model.Response(chan=cycle % 8, vpn=0x100 + cycle, ppn=cycle), None)
    offers[6] = (offers[6][0], second)
    port = port_run(offers)
    late = [word.sent - word.accepted for word in port.words
            if isinstance(word.message, model.Response) and word.accepted > 5]
    check("each response of the run leaves one cycle late", late == [1] * 30)
    check("words leave in the order taken", [word.accepted for word in port.words]
          == sorted(word.accepted for word in port.words))
    taken = [cycle.cycle for cycle in port.trace if second in cycle.accepted]
    check("inv_ready rises two cycles after the first cycle without a response", taken == [38],
          f"{taken}")

    # Responses from the cycle after a lone invalidation until past its inv_done
    offers = {5: (None, invalidation)}
    for cycle in range(6, 36):
        offers[cycle] = (model.Response(chan=cycle % 8, vpn=0x100 + cycle, ppn=cycle), None)
    offers[6] = (offers[6][0], second)
    port = port_run(offers, 80)
    done = [cycle.cycle for cycle in port.trace if cycle.inv_done]
    taken = [cycle.cycle for cycle in port.trace if second in cycle.accepted]
    check("first inv_done while a response still waits", done[0] == 28
          and any(word.accepted < 28 <= word.sent for word in port.words
                  if isinstance(word.message, model.Response)), f"{done}")
    check("second invalidation taken two cycles after the first cycle without a response",
          taken == [38], f"{taken}")
    second_sent = sent_cycle(port, second)
    check("every response taken before it leaves ahead of it",
          all(word.sent < second_sent for word in port.words
              if isinstance(word.message, model.Response)))


def test_directed_cases():
    print("directed tile cases")
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases",
                        "model_tiles.json")
    try:
        with open(path) as handle:
            stored = json.load(handle)
    except (OSError, ValueError) as problem:
        check("case file readable", False, str(problem))
        return
    check("case file matches the model", stored == model.directed_tiles())


if __name__ == "__main__":
    for test in (test_descriptor, test_walk_and_spans, test_translation, test_lines_and_beats,
                 test_read_error, test_error_and_fault, test_fault_and_resume, test_skip,
                 test_skip_and_read_error, test_masked_compare, test_staging, test_iommu_port,
                 test_directed_cases,
                 test_event_queue_full, test_held_event, test_pop_and_intake, test_intake_order,
                 test_repeated_pop, test_event_core_reset, test_event_ring_reset,
                 test_bist_with_full_queue, test_bist_refused):
        test()
    if failures:
        print(f"FAILED: {len(failures)} checks: {', '.join(failures)}")
        sys.exit(1)
    print("model self-test passed")
