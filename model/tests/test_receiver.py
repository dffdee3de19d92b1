import pytest

from model import code8b10b, hexfiles, receiver, stream
from model.receiver import (FLAG_FRAME_START, FLAG_LINE_END, FLAG_LINE_START, FLAG_SECOND_VALID, Entry, Pacer,
                            PixelFifo, after_overflow)


def shape(entry):
    return (2 if entry.flags & FLAG_SECOND_VALID else 1, bool(entry.flags & FLAG_LINE_START),
            bool(entry.flags & FLAG_LINE_END))


def drain(entries, mvid, nvid, htotal, hwidth, cycles):
    pacer = Pacer(mvid, nvid, htotal, hwidth)
    pixels = 0
    worst = 0
    head = 0
    finished = None
    for cycle in range(1, cycles + 1):
        head_shape = shape(entries[head]) if head < len(entries) else None
        if pacer.step(True, head_shape):
            pixels += head_shape[0]
            head += 1
            if head == len(entries):
                finished = cycle
        worst = max(worst, pixels - receiver.max_pixels(cycle, mvid, nvid))
        assert 0 <= pacer.credits <= Pacer.CREDIT_LIMIT
    return pixels, worst, finished


def test_pacer_holds_the_stream_rate():
    link = stream.build(lanes=2, bpc=8, hwidth=30, vheight=6)
    expected = receiver.expect(link)
    msa = expected.msas[0]
    pixels, worst, finished = drain(expected.entries, msa["mvid"], msa["nvid"], msa["htotal"], msa["hwidth"], 2000)
    assert pixels == 6 * 30 and worst <= 0
    # six lines of htotal positions at mvid / nvid positions a cycle
    assert abs(finished - 6 * msa["nvid"]) <= msa["nvid"]


def test_pacer_two_credits_when_mvid_exceeds_nvid():
    link = stream.build(lanes=4, bpc=6, hwidth=40, vheight=3, htotal=48, mvid=3, nvid=2)
    expected = receiver.expect(link)
    pixels, worst, finished = drain(expected.entries, 3, 2, 48, 40, 400)
    assert pixels == 120 and worst <= 0
    assert finished <= 3 * 48 * 2 // 3 + 4


def test_pacer_drops_credits_when_idle():
    pacer = Pacer(1, 1, 10, 8)
    for _ in range(100):
        assert not pacer.step(True)
    assert pacer.credits == 0 and pacer.phase == "idle"


def test_check_expected_rejects_late_sr():
    link = stream.build(lanes=1, lead_lines=2)
    with pytest.raises(ValueError):
        hexfiles.write_case("/nonexistent/never", link)


def test_written_case(tmp_path):
    link = stream.build(lanes=2, bpc=10, fec=True)
    expected = hexfiles.write_case(tmp_path, link)
    words = [int(line, 16) for line in (tmp_path / "link1.hex").read_text().split()]
    assert words == link.words[1]
    symbols = (tmp_path / "sym0.hex").read_text().split()
    assert symbols[0] == "011c" and len(symbols) == len(expected.lanes[0].checked())
    entries = [int(line, 16) for line in (tmp_path / "pixels.hex").read_text().split()]
    assert entries == [entry.word() for entry in expected.entries]
    values = dict(line.split() for line in (tmp_path / "case.txt").read_text().splitlines())
    assert values["lanes"] == "2" and values["fec_en"] == "1" and int(values["msa_hwidth"]) == 32


def line(pairs, frame_start=False):
    entries = [Entry(0, FLAG_SECOND_VALID) for _ in range(pairs)]
    entries[0].flags |= FLAG_LINE_START | (FLAG_FRAME_START if frame_start else 0)
    entries[-1].flags |= FLAG_LINE_END
    return entries


def departures(pacer, entries, gaps=None):
    """Cycle of each departure, with entries[i] held back from the head until cycle gaps[i]."""
    gaps = gaps or {}
    cycles = []
    head = 0
    cycle = 0
    while head < len(entries):
        cycle += 1
        waiting = cycle >= gaps.get(head, 0)
        if pacer.step(True, shape(entries[head]) if waiting else None):
            cycles.append(cycle)
            head += 1
    return cycles


def test_pacer_blanks_a_short_line_for_htotal_minus_hwidth():
    # the first line ends after 4 of its 40 pixels
    cycles = departures(Pacer(1, 1, 48, 40), line(2) + line(20))
    assert cycles[2] - cycles[1] == 8 + 2


def test_pacer_gives_up_a_line_after_a_gap_longer_than_the_blanking():
    # a line without its end, as the stored part before a discard leaves it
    entries = line(3)[:2] + line(3, frame_start=True)
    pacer = Pacer(1, 1, 48, 40)
    cycles = departures(pacer, entries, gaps={2: 200})
    # the credits of the gap are dropped, so the frame start waits for two new ones
    assert cycles[2] == 200 + 2
    assert cycles[3] - cycles[2] == 2


def test_pacer_keeps_a_line_across_a_gap_of_the_blanking():
    # the second entry leaves in cycle 5, and the gap gains one credit a cycle from cycle 6
    cycles = departures(Pacer(1, 1, 48, 40), line(4), gaps={2: 14})
    assert cycles[2:] == [14, 15]
    cycles = departures(Pacer(1, 1, 48, 40), line(4), gaps={2: 15})
    assert cycles[2:] == [17, 19]


def test_pacer_fills_for_the_block_spread_before_a_first_line():
    # one release every other cycle: 254 idle cycles a window, so 254 symbol times of fill (508 cycles)
    pacer = Pacer(1, 1, 48, 40)
    for cycle in range(2 * Pacer.WINDOW):
        pacer.step(cycle % 2 == 1)
    assert pacer.fill_length == Pacer.WINDOW // 2
    entries = line(4)
    head = 0
    cycle = 0
    first = None
    while head < len(entries):
        cycle += 1
        if pacer.step(cycle % 2 == 1, shape(entries[head])):
            first = first or cycle
            head += 1
        assert pacer.phase != "fill" or pacer.credits == 0
    # the fill, then two credits at one every other cycle
    assert Pacer.WINDOW <= first <= Pacer.WINDOW + 6


def frames_of_entries(count, pairs, lines):
    return [line(pairs, frame_start=row == 0) for _ in range(count) for row in range(lines)]


def test_pixel_fifo_discards_to_the_next_frame_start():
    frames = [sum(frames_of_entries(1, 100, 6), []) for _ in range(2)]
    fifo = PixelFifo()
    for entry in frames[0][:PixelFifo.DEPTH + 1]:
        fifo.write(entry)
    assert fifo.overflow and fifo.discarding and len(fifo.entries) == PixelFifo.DEPTH
    delivered = [fifo.read() for _ in range(10)]
    # the rest of the frame is dropped although there is room again
    assert not any(fifo.write(entry) for entry in frames[0][PixelFifo.DEPTH + 1:])
    while fifo.entries:
        delivered.append(fifo.read())
    for entry in frames[1]:
        assert fifo.write(entry)
        delivered.append(fifo.read())
    assert not fifo.discarding
    assert delivered == after_overflow(frames[0] + frames[1], PixelFifo.DEPTH)
    assert delivered[PixelFifo.DEPTH - 1] is frames[0][PixelFifo.DEPTH - 1]
    assert not delivered[PixelFifo.DEPTH - 1].flags & FLAG_LINE_END
    assert delivered[PixelFifo.DEPTH] is frames[1][0]


def test_pixel_fifo_discards_a_frame_start_that_finds_it_full():
    frames = [sum(frames_of_entries(1, 100, 3), []) for _ in range(4)]
    fifo = PixelFifo()
    stored = [fifo.write(entry) for entry in frames[0] + frames[1]]
    assert stored.index(False) == PixelFifo.DEPTH and fifo.overflow
    fifo.overflow = False
    assert not fifo.write(frames[2][0])
    while fifo.entries:
        fifo.read()
    assert not any(fifo.write(entry) for entry in frames[2][1:])
    assert fifo.write(frames[3][0]) and not fifo.discarding
    # one discard sets the sticky flag once
    assert not fifo.overflow


def test_damaged_pm_leaves_a_lane_out_of_step():
    link = stream.build(lanes=2, bpc=8, hwidth=30, vheight=2, fec=True)
    start = link.code_index(link.markers[1])
    pm = next(index for index in range(start, len(link.codes[1])) if link.codes[1][index] == stream.PM_CODE)
    clean = [receiver.lane_output(codes, start, True).symbols for codes in link.codes]
    assert receiver.in_step(clean)
    link.codes[1][pm] ^= 0x200
    damaged = [receiver.lane_output(codes, start, True).symbols for codes in link.codes]
    assert not receiver.in_step(damaged)
    assert damaged[1][0].index - damaged[0][0].index == stream.FEC_BLOCK


def line_start_latencies(shortening, lines=300, period=397):
    """Lines of 48 two-pixel entries arrive every period symbol times, one entry every four, and the
    pacer runs at Mvid 64 / Nvid 128 for Htotal 200, 0.75% slower than the source. Returns the cycles
    from each line start's store to its departure."""
    pacer = Pacer(64, 128, 200, 96)
    pacer.SHORTENING = shortening
    arrivals = [(line * period + 4 * k, (2, k == 0, k == 47)) for line in range(lines) for k in range(48)]
    latencies = []
    next_arrival = 0
    head = 0
    for cycle in range(lines * period + 2000):
        while next_arrival < len(arrivals) and arrivals[next_arrival][0] == cycle:
            if arrivals[next_arrival][1][1]:
                pacer.store_line_start()
            next_arrival += 1
        head_shape = arrivals[head][1] if head < next_arrival else None
        if pacer.step(True, head_shape):
            if head_shape[1]:
                latencies.append(cycle - arrivals[head][0])
            head += 1
    assert head == len(arrivals)
    return latencies


def paced_lines(pacer, lines, period, entries, spacing):
    """Lines of two-pixel entries arrive every period symbol times, one entry every spacing symbol
    times, and a symbol time is released in every cycle. Returns the cycles from each line start's
    store to its departure, and the most entries stored and not yet departed at any time."""
    latencies = []
    stored = 0
    head = 0
    most = 0
    for cycle in range(lines * period + 4 * period):
        line, offset = divmod(cycle, period)
        if line < lines and offset % spacing == 0 and offset // spacing < entries:
            if offset == 0:
                pacer.store_line_start()
            stored += 1
            most = max(most, stored - head)
        if head < stored:
            k = head % entries
            if pacer.step(True, (2, k == 0, k == entries - 1)):
                if k == 0:
                    latencies.append(cycle - (head // entries) * period)
                head += 1
        else:
            pacer.step(True, None)
    assert head == lines * entries
    return latencies, most


# 3840x2160 at 24 Hz on HBR3 with Mvid rounded down (12,014 for 12,014.93 at Nvid 32,768): the
# pacer's line takes 5,500 x 32,768 / 12,014 = 15,001.17 symbol times against the source's 15,000,
# 1.17 symbol times (0.43 pixel times) slower a line. The frame's 2,160 active lines follow each other
# without a vertical blanking, which would let the pacer restart from the received lines.
UHD24_PACER = (12014, 32768, 5500, 3840)
UHD24_LINE = dict(period=15000, entries=1920, spacing=5)


def test_pacer_keeps_a_4k24_frame_with_mvid_rounded_down_to_the_received_lines():
    # Without the shorter blanking the line start latency grows by about 1.17 symbol times a line.
    pacer = Pacer(*UHD24_PACER)
    pacer.SHORTENING = 0
    uncorrected, _ = paced_lines(pacer, lines=400, **UHD24_LINE)
    assert uncorrected[-1] - uncorrected[0] > 1.1 * 399
    # With it the latency stops at twice the fill length (0 here) plus 64 symbol times over the whole
    # frame, and the FIFO never holds more than 512 entries.
    corrected, most = paced_lines(Pacer(*UHD24_PACER), lines=2160, **UHD24_LINE)
    assert len(corrected) == 2160
    assert max(corrected) <= 64 + 8
    assert most <= PixelFifo.DEPTH
    print(f"4K24 frame: line start latency {min(corrected)} to {max(corrected)} cycles, "
          f"at most {most} entries stored; uncorrected {uncorrected[0]} to {uncorrected[-1]} in 400 lines")


def test_pacer_keeps_a_slow_rate_to_the_received_lines():
    # Without the shorter blanking the lag grows by 1.5 pixel times (3 symbol times) a line.
    uncorrected = line_start_latencies(0)
    assert uncorrected[-1] - uncorrected[0] > 3 * 290
    # With it the latency stops near twice the fill length (0 here) plus 64 symbol times.
    corrected = line_start_latencies(Pacer.SHORTENING)
    assert max(corrected) <= 64 + 8
    assert max(corrected[100:]) - min(corrected[100:]) <= 8


def test_neutral_symbols_after_a_lock_leave_the_disparity_unknown():
    # from positive disparity: two neutral groups, then groups whose column the reset value would fault
    data = [0x4B, 0x4B] + [(7 * index + 3) & 0xFF for index in range(506)]
    codes, _ = code8b10b.encode_stream(data, rd=1)
    assert not code8b10b.sets_disparity(codes[0]) and not code8b10b.sets_disparity(codes[1])
    assert code8b10b.decode(codes[2], -1)[3]
    symbols = receiver.lane_output(codes, scramble=False).symbols
    assert len(symbols) == 508
    assert not any(symbol.disparity_error or symbol.code_error for symbol in symbols)
    assert [symbol.data for symbol in symbols] == data
