#!/usr/bin/env python3
"""Writes the top bench's cases into tests/cases/top/ (python3 tests/cases/top_generate.py [NAME ...])."""

import random
import sys
from dataclasses import replace
from pathlib import Path

from top_stream import (REG_CODE_ERRORS, REG_DISPARITY_ERRORS, REG_FEC_CORRECTED, REG_FEC_UNCORRECTABLE,
                        REG_IRQ_STATUS, REG_STATUS, Case, block_codewords, compose, config, correctable_errors,
                        ctrl_value, events_after, expect, parity_error, serialise)
from model import code8b10b, receiver, rs, stream

OUTPUT = Path(__file__).resolve().parent / "top"

MARK_CLEAR = 1
CLEAR_SYMBOLS = 1000

IRQ_LOCK_LOST = 1 << 0
IRQ_UNCORRECTABLE = 1 << 1
IRQ_LINE_ERROR = 1 << 2
IRQ_OVERFLOW = 1 << 3
IRQ_NEW_MSA = 1 << 4
IRQ_FORMAT = 1 << 5

STATUS_ALIGNED = 0xF
STATUS_LOCKED = 1 << 4
STATUS_MSA_VALID = 1 << 5
STATUS_FORMAT = 1 << 6
STATUS_OVERFLOW = 1 << 7


# sync and porch fields with many bits set, so that the low bits of the MSA sync and porch registers are seen both ways
TIMING_A = dict(hstart=0x2A5, hsync_width=0x5C, hsync_polarity=1, vstart=0x0D3, vsync_width=0x1A, vsync_polarity=0,
                misc1=0xA5)
TIMING_B = dict(hstart=0x15A, hsync_width=0x23, hsync_polarity=0, vstart=0x12C, vsync_width=0x65, vsync_polarity=1,
                misc1=0x5A)


def counted_errors(case, built, clear, seed):
    """Correctable errors after the counter clear, and the counters they give."""
    clean = list(built.entries)
    correctable_errors(built, random.Random(seed), clear + CLEAR_SYMBOLS)
    expect(built)
    if built.entries != clean:
        raise ValueError("a corrected error reaches the pixels")
    for lane in range(built.lanes):
        values = events_after(built.lane_outputs[lane], built.code_index(clear))
        if not values["corrected"]:
            raise ValueError("no corrected codeword after the clear")
        counters(case, lane, values)


def counters(case, lane, values):
    case.register(REG_FEC_CORRECTED + 0x10 * lane, values["corrected"])
    case.register(REG_FEC_UNCORRECTABLE + 0x10 * lane, values["uncorrectable"])
    case.register(REG_DISPARITY_ERRORS + 0x10 * lane, values["disparity"])
    case.register(REG_CODE_ERRORS + 0x10 * lane, values["code"])


def clear_mark(case, base, built, part, offset=0):
    symbol = built.part_starts[part] + offset
    case.mark(MARK_CLEAR, case.word_of(base, built, symbol))
    return built.code_index(symbol)


def workload():
    built = expect(compose([config(lanes=4, bpc=8, hwidth=48, vheight=4, vblank_lines=3, frames=5, tu_data=48,
                                   seed=11, **TIMING_A)], fec=True))
    case = Case("workload", seed=11)
    case.ctrl = ctrl_value(4, True, True)
    offsets, skews = (3, 17, 9, 12), (0, 2, 1, 3)
    first_frame = built.configs[0].lead_lines * built.configs[0].line_symbols
    counted_errors(case, built, first_frame, 11)
    base = case.add(built, offsets, skews)
    case.mark(MARK_CLEAR, case.word_of(base, built, first_frame, offsets[0], skews[0]))
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, IRQ_NEW_MSA)
    case.msa_registers(built.configs[0])
    return case


def saturate():
    part = config(lanes=4, bpc=8, hwidth=160, vheight=12, vblank_lines=2, frames=1, tu_data=64, line_symbols=250,
                  htotal=250, mvid=0x8000, nvid=0x8000, idle_symbols=512, idle_interval=64, lead_lines=4, seed=21,
                  **TIMING_B)
    built = expect(compose([part], fec=True), lock_markers=(4, 5, 6, 7, 8))
    case = Case("saturate", seed=21)
    case.ctrl = ctrl_value(4, True, True)
    first_frame = built.markers[built.configs[0].sr_first]
    counted_errors(case, built, first_frame, 21)
    base = case.add(built, (0, 11, 4, 15), (0, 0, 1, 0))
    case.mark(MARK_CLEAR, case.word_of(base, built, first_frame))
    # two lines take 509 releases and the BE moves within its link word, so the pattern repeats every four lines
    case.window(2, 10)
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, 0, mask=IRQ_LOCK_LOST)
    case.msa_registers(built.configs[0])
    return case


def lanes():
    case = Case("lanes", seed=31)
    case.ctrl = ctrl_value(1, True, True)
    offsets = (5, 14, 0, 0)

    first = expect(compose([config(lanes=1, bpc=8, hwidth=16, vheight=3, vblank_lines=2, frames=3, tu_data=40,
                                   seed=32)], fec=True))
    base = case.add(first, offsets, idle="reset")
    garbage_from = case.word_of_code(base, first.lines[1].be_code, offsets[0])
    case.idle_lanes((1, 2, 3), garbage_from, case.length - 400, "garbage")
    case.ctrl_at(2, case.length - 200, ctrl_value(2, True, True))

    second = expect(compose([config(lanes=2, bpc=8, hwidth=26, vheight=3, vblank_lines=2, frames=3, tu_data=40,
                                    seed=33)], fec=True))
    base = case.add(second, offsets, idle="reset")
    garbage_from = case.word_of_code(base, second.lines[2].be_code, offsets[0])
    case.idle_lanes((2, 3), garbage_from, case.length, "garbage")

    # lanes 2 and 3 carry garbage at the end, so their aligned and fault bits are free
    case.register(REG_STATUS, 0x3 | STATUS_LOCKED | STATUS_MSA_VALID, mask=~0xC0C & 0xFFFFFFFF)
    return case


def formats():
    case = Case("formats", seed=41)
    plans = [
        (1, False, True, [(6, 13, 63), (8, 14, 62), (10, 11, 30)]),
        (2, True, False, [(6, 21, 40), (8, 18, 64), (10, 15, 33)]),
        (4, True, True, [(6, 37, 47), (8, 30, 20), (10, 26, 57)]),
    ]
    for number, (count, fec, scrambled, formats_of) in enumerate(plans):
        parts = []
        for index, (bpc, width, tu_data) in enumerate(formats_of):
            part = config(lanes=count, bpc=bpc, hwidth=width, vheight=2, vblank_lines=2, frames=1, tu_data=tu_data,
                          cut_last_tu=(index == 1), lead_lines=(None if index == 0 else 0),
                          sr_first=(None if index == 0 else 0), seed=41 + 7 * number + index)
            parts.append(replace(part, line_symbols=max(stream.resolve(part).line_symbols, 77)))
        if count == 4:
            parts.insert(2, config(lanes=4, bpc=8, hwidth=16, vheight=1, vblank_lines=2, frames=1, tu_data=48,
                                   misc0=3 << 5, lead_lines=0, sr_first=0, seed=99))
            parts.append(config(lanes=4, bpc=8, hwidth=20, vheight=1, vblank_lines=2, frames=1, tu_data=48,
                                lead_lines=0, sr_first=0, seed=98))
        built = expect(compose(parts, fec=fec, scramble_enabled=scrambled))
        offsets = (number * 3, 19 - number, 7, 11)
        if number == 0:
            case.ctrl = ctrl_value(count, fec, scrambled)
        else:
            case.ctrl_at(10 + number, case.length - 150, ctrl_value(count, fec, scrambled))
        base = case.add(built, offsets, idle="reset", retrain=(8 if number else 0))
        if number == 2:
            case.mark(MARK_CLEAR, case.word_of(base, built, built.part_starts[1], offsets[0]))
    # whether a later supported MSA clears STATUS.format_error is left open, so that bit is free
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID, mask=~STATUS_FORMAT & 0xFFFFFFFF)
    case.register(REG_IRQ_STATUS, IRQ_NEW_MSA | IRQ_FORMAT)
    return case


def pacing():
    parts = [
        config(lanes=4, bpc=6, hwidth=480, vheight=3, vblank_lines=1, frames=1, tu_data=44, line_symbols=600,
               mvid=29491, nvid=32768, htotal=600, idle_symbols=512, idle_interval=64, lead_lines=2, seed=51),
        config(lanes=4, bpc=6, hwidth=480, vheight=3, vblank_lines=2, frames=1, tu_data=64, line_symbols=600,
               mvid=0x18000, nvid=0x10000, htotal=1000, lead_lines=0, sr_first=0, seed=52, **TIMING_A),
    ]
    # The link stops soon after the stream ends, and the last line leaves only against released symbol
    # times, up to twice the lanes' block spread after its first entry arrives.
    built = expect(compose(parts, fec=False, trail=1200), lock_markers=(4, 5, 6, 7, 8))
    case = Case("pacing", seed=51)
    case.ctrl = ctrl_value(4, False, True)
    case.add(built, (2, 9, 16, 5), (0, 1, 0, 2))
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, 0, mask=IRQ_LOCK_LOST)
    case.msa_registers(built.configs[1])
    return case


def ready():
    part = config(lanes=4, bpc=6, hwidth=480, vheight=6, vblank_lines=1, frames=1, tu_data=64, line_symbols=400,
                  mvid=0x20000, nvid=0x10000, htotal=496, idle_symbols=512, idle_interval=64, lead_lines=3, seed=61)
    built = expect(compose([part], fec=True), lock_markers=(4, 5, 6, 7, 8))
    case = Case("ready", seed=61)
    case.ctrl = ctrl_value(4, True, True)
    case.add(built, (1, 3, 5, 7), (0, 0, 0, 0))
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, 0, mask=IRQ_LOCK_LOST)
    return case


def resets():
    first = config(lanes=4, bpc=8, hwidth=48, vheight=4, vblank_lines=2, frames=1, tu_data=48, lead_lines=8, seed=71,
                   **TIMING_A)
    parts = [first] + [config(lanes=4, bpc=8, hwidth=48, vheight=4, vblank_lines=2, frames=1, tu_data=48,
                              lead_lines=0, sr_first=0, seed=72 + frame, **TIMING_A) for frame in range(10)]
    built = expect(compose(parts, fec=False))
    case = Case("resets", seed=71)
    case.ctrl = ctrl_value(4, False, True)
    offsets = (4, 8, 12, 16)
    base = case.add(built, offsets)
    line = built.configs[1].line_symbols
    case.mark(2, case.word_of(base, built, built.part_starts[2] + 3 * line, offsets[0]))
    case.mark(3, case.word_of(base, built, built.part_starts[3] + 4 * line, offsets[0]))
    # the core reset comes a frame after the relock, so that the relocked stream has left its fill first
    case.mark(4, case.word_of(base, built, built.part_starts[9] + 3 * line, offsets[0]))
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.msa_registers(built.configs[-1])
    return case


def _uncorrectable_parity(built, lane, symbol):
    """Three parity errors on the codeword of a symbol, of a pattern the decoder finds uncorrectable."""
    codeword = (symbol - built.fec_range[0]) % 2
    for pattern in range(1, 200):
        saved = list(built.codes[lane])
        for which in (0, 2, 4):
            parity_error(built, lane, symbol, which + codeword, pattern * 37 + which)
        if rs.decode(block_codewords(built, lane, symbol)[codeword]).uncorrectable:
            return
        built.codes[lane] = saved
    raise ValueError("no uncorrectable parity pattern found")


def _blank_symbols(built, part, lane):
    """Fill symbols of the vertical blanking lines of a part, away from line heads and the MSA line."""
    config = built.configs[part]
    line = config.line_symbols
    found = []
    for row in range(config.vblank_lines - 1):
        for offset in range(8, line - 4):
            symbol = built.part_starts[part] + row * line + offset
            if built.symbols[lane][symbol] == 0:
                found.append(symbol)
    return found


def _in_codeword(built, symbols, block, codeword, count, start=0):
    first = built.fec_range[0] + block * stream.FEC_MESSAGE
    chosen = [symbol for symbol in symbols
              if first <= symbol < first + stream.FEC_MESSAGE and (symbol - first) % 2 == codeword]
    if len(chosen) < start + count:
        raise ValueError("too few blank symbols in that codeword")
    return chosen[start:start + count]


# invalid code groups: an impossible 6b sub-block, and D.8.7 with the alternate 4b sub-block, which the
# code allows only for x = 17, 18 and 20 (running disparity -) and 11, 13 and 14 (+)
BAD_SIX_BIT = code8b10b.bits("000011 1101")
BAD_ALTERNATE_SEVEN = code8b10b.bits("111001 1000")


def _other_disparity(code):
    for rd in (-1, 1):
        symbol, is_k, code_error, disparity_error, _ = code8b10b.decode(code, rd)
        if not code_error and not disparity_error:
            value = symbol | (0x100 if is_k else 0)
            other = code8b10b.encode(value, -rd)[0]
            return other if other != code else None
    return None


def apb():
    parts = [
        config(lanes=4, bpc=8, hwidth=64, vheight=3, vblank_lines=3, frames=1, tu_data=48, seed=81),
        config(lanes=4, bpc=8, hwidth=64, vheight=3, vblank_lines=30, frames=1, tu_data=48, lead_lines=0,
               sr_first=0, seed=82),
        config(lanes=4, bpc=8, hwidth=512, vheight=3, vblank_lines=2, frames=1, tu_data=64, line_symbols=400,
               lead_lines=0, sr_first=0, seed=83),
        config(lanes=4, bpc=8, hwidth=64, vheight=3, vblank_lines=2, frames=1, tu_data=48, lead_lines=0,
               sr_first=0, seed=84, **TIMING_B),
    ]
    clean = expect(compose(parts, fec=True))
    built = compose(parts, fec=True)

    # the 17 clearing writes take about 800 symbols, so the error blocks start well after them
    first_block = -(-(built.part_starts[1] + CLEAR_SYMBOLS - built.fec_range[0]) // stream.FEC_MESSAGE)
    blocks = (first_block, first_block + 1)
    blank = [_blank_symbols(built, 1, lane) for lane in range(4)]

    for block, codeword in ((blocks[0], 0), (blocks[0], 1), (blocks[1], 0)):
        for symbol in _in_codeword(built, blank[0], block, codeword, 1):
            built.codes[0][built.code_index(symbol)] ^= 0x2A5
    for block, codeword in ((blocks[0], 0), (blocks[1], 1)):
        for symbol in _in_codeword(built, blank[1], block, codeword, 2, start=3):
            built.codes[1][built.code_index(symbol)] ^= 0x1C3
    for block, codeword in ((blocks[0], 1), (blocks[1], 0)):
        _uncorrectable_parity(built, 2, _in_codeword(built, blank[2], block, codeword, 1)[0])

    first, second = _in_codeword(built, blank[3], blocks[0], 0, 2, start=5)
    _uncorrectable_parity(built, 3, first)
    built.codes[3][built.code_index(first)] = BAD_SIX_BIT
    built.codes[3][built.code_index(second)] = BAD_ALTERNATE_SEVEN
    for symbol in _in_codeword(built, blank[3], blocks[1], 1, 40, start=5):
        other = _other_disparity(built.codes[3][built.code_index(symbol)])
        if other is not None:
            _uncorrectable_parity(built, 3, symbol)
            built.codes[3][built.code_index(symbol)] = other
            break
    built = expect(built)
    if built.entries != clean.entries:
        raise ValueError("injected errors reach the pixels")

    case = Case("apb", seed=81)
    case.ctrl = ctrl_value(4, True, True)
    offsets = (6, 1, 18, 10)
    base = case.add(built, offsets)
    clear = clear_mark(case, base, built, 1)
    totals = []
    for lane in range(4):
        values = events_after(built.lane_outputs[lane], clear)
        if (events_after(built.lane_outputs[lane], clear - 1200) != values
                or events_after(built.lane_outputs[lane], clear + CLEAR_SYMBOLS) != values):
            raise ValueError("an event lies too close to the counter clear")
        counters(case, lane, values)
        totals.append(values)
    if not (totals[0]["corrected"] == 3 and totals[1]["corrected"] == 2 and totals[2]["uncorrectable"] == 2
            and totals[3]["uncorrectable"] == 2 and totals[3]["code"] == 2 and totals[3]["disparity"]):
        raise ValueError(f"error injection missed: {totals}")

    case.mark(3, case.word_of(base, built, built.part_starts[2], offsets[0]))
    case.mark(4, case.word_of(base, built, built.part_starts[3], offsets[0]))
    # the pacer drains one wide line per line time, so entries keep dropping until the wide lines end
    lines = [line.part for line in built.lines]
    case.window(lines.index(2), lines.index(3))
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID | STATUS_OVERFLOW)
    case.register(REG_IRQ_STATUS, IRQ_UNCORRECTABLE | IRQ_LINE_ERROR | IRQ_OVERFLOW | IRQ_NEW_MSA)
    case.msa_registers(built.configs[3])
    return case


def fec_switch():
    line_config = dict(lanes=4, bpc=8, hwidth=48, tu_data=48, frames=1)
    parts = [
        config(vheight=3, vblank_lines=2, seed=91, lead_lines=8, **line_config),
        config(vheight=0, vblank_lines=10, msa_line=None, lead_lines=0, sr_first=0, seed=92, **line_config),
        config(vheight=0, vblank_lines=8, msa_line=None, lead_lines=0, sr_first=0, seed=93, **line_config),
        config(vheight=4, vblank_lines=2, lead_lines=0, sr_first=0, seed=94, **line_config),
        config(vheight=4, vblank_lines=2, lead_lines=0, sr_first=0, seed=95, **line_config),
        config(vheight=3, vblank_lines=2, lead_lines=0, sr_first=0, seed=96, **line_config),
    ]
    probe = compose(parts, fec=True, fec_range=(2, 1))
    start = probe.part_starts[2]
    blocks = None
    for count in range(1, 12):
        end = start + count * stream.FEC_MESSAGE
        if probe.part_starts[4] < end < probe.part_starts[5]:
            offset = (end - probe.part_starts[4]) % probe.configs[4].line_symbols
            row = (end - probe.part_starts[4]) // probe.configs[4].line_symbols
            if row >= 3 and 20 < offset < probe.configs[4].line_symbols - 20:
                blocks = count
                break
    if blocks is None:
        raise ValueError("no block count puts the switch back inside an active line")
    built = compose(parts, fec=True, fec_range=(2, blocks))
    hunt_window = (built.code_index(built.part_starts[1]) + 100, built.code_index(built.part_starts[2]))
    built = expect(built, hunt_window=hunt_window)

    case = Case("fec_switch", seed=91)
    case.ctrl = ctrl_value(4, False, True)
    offsets = (13, 2, 7, 19)
    base = case.add(built, offsets)
    case.ctrl_at(2, case.word_of(base, built, built.part_starts[1], offsets[0]), ctrl_value(4, True, True))
    switch_off = built.fec_range[1] - stream.FEC_MESSAGE + 100
    case.ctrl_at(3, case.word_of(base, built, switch_off, offsets[0]), ctrl_value(4, False, True))
    # the first block decoded after the hunt leaves once the whole block is in, so clear after that
    clear_mark(case, base, built, 4, built.configs[4].line_symbols)
    for lane in range(4):
        counters(case, lane, {"corrected": 0, "uncorrectable": 0, "disparity": 0, "code": 0})
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, 0, mask=IRQ_LOCK_LOST | IRQ_UNCORRECTABLE | IRQ_LINE_ERROR)
    return case


def skew():
    first = config(lanes=4, bpc=8, hwidth=48, vheight=3, vblank_lines=2, frames=1, tu_data=48, seed=101)
    rest = dict(lanes=4, bpc=8, hwidth=48, tu_data=48, frames=1, lead_lines=0, sr_first=0)
    parts = [first,
             config(vheight=3, vblank_lines=2, seed=102, **rest),
             config(vheight=0, vblank_lines=24, msa_line=None, seed=103, **rest),
             config(vheight=3, vblank_lines=2, seed=104, **rest),
             config(vheight=3, vblank_lines=2, seed=105, **rest),
             config(vheight=4, vblank_lines=2, seed=106, **rest),
             config(vheight=3, vblank_lines=2, seed=107, **rest),
             config(vheight=3, vblank_lines=2, seed=108, **rest),
             config(vheight=3, vblank_lines=2, seed=109, **rest),
             config(vheight=3, vblank_lines=2, seed=110, **rest),
             config(vheight=3, vblank_lines=2, seed=111, **rest),
             config(vheight=3, vblank_lines=2, seed=112, **rest)]
    # A locked aligner keeps its boundary while FEC is on, so the slip is run with FEC off.
    built = expect(compose(parts, fec=False))
    case = Case("skew", seed=101)
    case.ctrl = ctrl_value(4, False, True)
    offsets, skews = (0, 7, 13, 19), (0, 16, 5, 9)
    # the slip lies deep enough in the blank part that what the fault flushes from the FEC path is blank
    slip_symbol = built.part_starts[2] + 8 * built.configs[2].line_symbols + 30
    slips = {3: [(built.code_index(slip_symbol), 13)]}
    base = case.add(built, offsets, skews, slips=slips)
    case.mark(2, case.word_of(base, built, slip_symbol, offsets[0], skews[0]))
    clock_loss = built.part_starts[5] + 3 * built.configs[5].line_symbols + 20
    case.mark(3, case.word_of(base, built, clock_loss, offsets[0], skews[0]))
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    # lane 3 delivers misaligned symbols until its aligner moves, so the error bits are free
    case.register(REG_IRQ_STATUS, IRQ_LOCK_LOST | IRQ_NEW_MSA,
                  mask=~(IRQ_UNCORRECTABLE | IRQ_LINE_ERROR) & 0xFFFFFFFF)
    return case


# control symbols that mean nothing inside active data: (active line, pixel bytes before it, symbol)
STRAY_CONTROLS = ((0, 3, stream.SS), (0, 20, stream.SE), (1, 7, code8b10b.K28_4), (1, 30, stream.FE),
                  (2, 11, code8b10b.K28_6))
ALL_ONES = 0x3FF
BURST_SYMBOLS = 65536 + 512


def _stray_controls(symbols, first, last):
    """Put the stray controls into the active lines between two symbol indices on every lane. Blank
    symbols in front of BE make room, so each line keeps its length."""
    be_positions = [i for i in range(first, last) if symbols[0][i] == stream.BE]
    for line, be in enumerate(be_positions):
        strays = sorted((after, code) for number, after, code in STRAY_CONTROLS if number == line)
        if not strays:
            continue
        room = len(strays)
        reach = strays[-1][0]
        for lane in symbols:
            data = lane[be + 1:be + 1 + reach]
            if any(lane[be - room:be]) or any(symbol & code8b10b.K_FLAG for symbol in data):
                raise ValueError("no room for a stray control symbol")
            moved = [stream.BE]
            taken = 0
            for after, code in strays:
                moved += data[taken:after] + [code]
                taken = after
            lane[be - room:be + 1 + reach] = moved + data[taken:]


def _msa_bytes_at(symbols, first):
    """Index of the first MSA byte after a symbol index."""
    lane = symbols[0]
    start = next(i for i in range(first, len(lane) - 1) if lane[i] == stream.SS and lane[i + 1] == stream.SS)
    return start + 2


def _sr_lead(form, retrain_symbols, seed, **changes):
    """A part that starts with blank lines of BS, four of them after the link reset of a retrain, and
    then an SR in the running-disparity form asked for, on which the deskew must lock."""
    lost = 1 if retrain_symbols else 0
    for interval in range(64, 128):
        part = config(idle_symbols=(4 + lost) * interval, idle_interval=interval, lead_lines=0, sr_first=4 + lost,
                      seed=seed, **changes)
        probe = compose([part])
        marker = probe.markers[4 + lost]
        if probe.symbols[0][marker] != stream.SR or (lost and probe.markers[1] < retrain_symbols + 8):
            raise ValueError("SR lead: markers are not where the lock needs them")
        if probe.codes[0][probe.code_index(marker)] == code8b10b.encode(stream.SR, form)[0]:
            return part
    raise ValueError(f"no idle interval gives an SR of disparity {form}")


def _entries(built, lock_marker):
    """Expected entries for a lock on one marker, or none."""
    try:
        return expect(built, lock_markers=(lock_marker,)).entries
    except ValueError:
        return []


def errors():
    line_config = dict(lanes=4, bpc=8, tu_data=48, frames=1, vblank_lines=2)
    first = _sr_lead(-1, 0, 121, hwidth=48, vheight=3, **line_config, **TIMING_A)
    bad_msa = config(hwidth=48, vheight=2, lead_lines=0, sr_first=0, seed=122, **line_config, **TIMING_A)
    good_msa = config(hwidth=40, vheight=2, lead_lines=0, sr_first=0, seed=123, **line_config, **TIMING_B)
    parts = [first, bad_msa, good_msa]
    claimed = stream.msa_bytes(stream.msa_fields(good_msa))

    def build(strays=True, error=True):
        def edit(symbols, starts):
            if strays:
                _stray_controls(symbols, starts[0], starts[1])
            # the second frame's MSA describes the third frame's lines
            place = _msa_bytes_at(symbols, starts[1])
            for lane in symbols:
                lane[place:place + len(claimed)] = claimed

        built = compose(parts, trail=BURST_SYMBOLS + 1800, edit=edit)
        if error:
            # the high byte of Hwidth, with an even number of bytes after it up to SE
            place = _msa_bytes_at(built.symbols, built.part_starts[1])
            built.codes[0][built.code_index(place + 15)] = BAD_SIX_BIT
        burst = built.code_index(len(built.symbols[0]) - BURST_SYMBOLS - 1500)
        burst -= burst % 2
        for lane in range(built.lanes):
            built.codes[lane][burst:burst + BURST_SYMBOLS] = [ALL_ONES] * BURST_SYMBOLS
        return built, burst

    built, burst = build()
    expect(built, lock_markers=(4,))
    if _entries(build(strays=False)[0], 4) != built.entries:
        raise ValueError("the stray control symbols change the pixels")
    if _entries(build(error=False)[0], 4) == built.entries:
        raise ValueError("accepting the errored MSA would not change the pixels")
    if _entries(build()[0], 5) == built.entries:
        raise ValueError("a lock one marker after the SR would not change the pixels")

    last = _sr_lead(1, 16, 124, hwidth=32, vheight=3, **line_config, **TIMING_B)
    retrained = expect(compose([last]), lock_markers=(5,))
    if _entries(compose([last]), 6) == retrained.entries:
        raise ValueError("a lock one marker after the second SR would not change the pixels")

    case = Case("errors", seed=121)
    case.ctrl = ctrl_value(4, False, True)
    base = case.add(built)
    case.burst(base + burst // 2, BURST_SYMBOLS // 2)
    case.add(retrained, retrain=8)

    for lane in range(4):
        values = events_after(built.lane_outputs[lane], 0)
        for name, count in events_after(retrained.lane_outputs[lane], 0).items():
            values[name] = min(values[name] + count, 0xFFFF)
        if values["code"] != 0xFFFF:
            raise ValueError("the code error burst does not saturate the counter")
        counters(case, lane, values)
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, IRQ_LOCK_LOST | IRQ_LINE_ERROR | IRQ_NEW_MSA)
    case.msa_registers(retrained.configs[0])
    return case


def blanking():
    part = config(lanes=4, bpc=6, hwidth=192, vheight=4, vblank_lines=4, frames=2, tu_data=64, line_symbols=828,
                  htotal=1242, idle_symbols=512, idle_interval=64, lead_lines=2, seed=131, **TIMING_B)
    built = expect(compose([part]), lock_markers=(4, 5, 6, 7, 8))
    config_of = built.configs[0]
    # more blank positions than the pixel FIFO holds pixels, and the link faster than the pixel rate
    if (config_of.htotal - config_of.hwidth <= 1024 or config_of.mvid >= 2 * config_of.nvid
            or _lane_bytes_per_symbol(config_of) > config_of.tu_data / stream.TU_SYMBOLS):
        raise ValueError("blanking: the line does not show the case")
    case = Case("blanking", seed=131)
    case.ctrl = ctrl_value(4, False, True)
    case.add(built, (5, 12, 3, 17), (0, 1, 3, 2))
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, 0, mask=IRQ_LOCK_LOST | IRQ_OVERFLOW)
    case.msa_registers(config_of)
    return case


def _lane_bytes_per_symbol(config_of):
    return config_of.mvid / config_of.nvid * 3 * config_of.bpc / 8 / config_of.lanes


def _lane_resets(case, base, built, faults, offsets, skews, line):
    """Link resets (part, lane, words) that start 40 symbols into a line of a part, each with a mark on
    lane 0's word there."""
    for mark, (part, lane, words) in enumerate(faults, 2):
        symbol = built.part_starts[part] + line + 40
        start = case.word_of(base, built, symbol, offsets[lane], skews[lane])
        case.idle_lanes([lane], start, start + words, "reset")
        case.mark(mark, case.word_of(base, built, symbol, offsets[0], skews[0]))


# A lock loss drops the blocks in the lanes' FEC path, so a fault comes at least two blocks after the last
# active line. The part's SR follows the relock, so that its own lines are expected whole.
FAULT_PART = dict(vblank_lines=15, sr_first=14, lead_lines=0)


def block_skew():
    line = dict(lanes=4, bpc=8, hwidth=96, tu_data=48, frames=1, line_symbols=160, **TIMING_A)
    parts = [config(vheight=4, vblank_lines=2, idle_symbols=512, idle_interval=64, lead_lines=2, seed=151, **line)]
    parts += [config(vheight=4, seed=152 + number, **FAULT_PART, **line) for number in range(3)]
    built = expect(compose(parts), lock_markers=(4, 5, 6, 7, 8))
    case = Case("block_skew", seed=151)
    case.ctrl = ctrl_value(4, False, True)
    offsets, skews = (7, 2, 15, 10), (0, 3, 6, 9)
    base = case.add(built, offsets, skews)
    # the late lane, the early lane and a middle one each lose their link once, so that each relock
    # starts from other FIFO heads
    _lane_resets(case, base, built, ((1, 3, 40), (2, 0, 40), (3, 2, 40)), offsets, skews, 8 * 160)
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, IRQ_NEW_MSA, mask=~IRQ_LINE_ERROR & 0xFFFFFFFF)
    case.msa_registers(built.configs[-1])
    return case


def _fourth_comma(case, base, word, offset, skew):
    """Symbol index of lane 0 on whose comma the aligner locks when its link reset ends at a word."""
    position = receiver.comma_lock(case.words[0][word:])
    if position is None:
        return None
    bits = 20 * (word - base) + position - offset
    return bits // 10 - skew if bits % 10 == 0 else None


def enhanced():
    line = dict(lanes=4, bpc=8, hwidth=48, tu_data=48, frames=1, line_symbols=128, enhanced_framing=True, **TIMING_B)
    parts = [config(vheight=2, vblank_lines=4, idle_symbols=512, idle_interval=64, lead_lines=2, seed=161, **line)]
    parts += [config(vheight=2, seed=162 + number, **FAULT_PART, **line) for number in range(5)]
    built = expect(compose(parts), lock_markers=(4, 5, 6, 7, 8))
    case = Case("enhanced", seed=161)
    case.ctrl = ctrl_value(4, False, True)
    offsets, skews = (3, 8, 13, 18), (0, 2, 4, 6)
    base = case.add(built, offsets, skews)

    # Lane 0's reset ends near the tenth line of a part, where the fourth comma after it is either the
    # first BS of a sequence (the case) or its closing BS.
    markers = set(built.markers)
    wanted = (True, False, True, False, True)
    for mark, trips in enumerate(wanted, 2):
        part = mark - 1
        near = case.word_of(base, built, built.part_starts[part] + 9 * 128, offsets[0], skews[0])
        choice = None
        for change in (0, 1, -1, 2, -2, 3):
            symbol = _fourth_comma(case, base, near + change, offsets[0], skews[0])
            if symbol is not None and (symbol in markers) == trips:
                choice = near + change
                break
        if choice is None:
            raise ValueError(f"enhanced: no release word near line 9 of part {part} gives that phase")
        start = case.word_of(base, built, built.part_starts[part] + 8 * 128 + 40, offsets[0], skews[0])
        case.idle_lanes([0], start, choice, "reset")
        case.mark(mark, start)
        print(f"enhanced: lane 0 released at word {choice}, locks on symbol {_fourth_comma(case, base, choice, offsets[0], skews[0])}, "
              f"{'the first BS of a sequence' if trips else 'the closing BS of a sequence'}")
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, IRQ_NEW_MSA, mask=~IRQ_LINE_ERROR & 0xFFFFFFFF)
    case.msa_registers(built.configs[-1])
    return case


def overflow():
    part = config(lanes=4, bpc=8, hwidth=256, vheight=8, vblank_lines=4, frames=3, tu_data=64, line_symbols=280,
                  htotal=320, idle_symbols=512, idle_interval=64, lead_lines=2, seed=171, **TIMING_A)
    built = expect(compose([part]), lock_markers=(4, 5, 6, 7, 8))
    if _lane_bytes_per_symbol(built.configs[0]) > 1:
        raise ValueError("overflow: the pixel rate is above the link rate")
    case = Case("overflow", seed=171)
    case.ctrl = ctrl_value(4, False, True)
    offsets, skews = (11, 4, 19, 0), (1, 0, 2, 1)
    base = case.add(built, offsets, skews)
    # pix_ready falls as the second line of the second frame is sent and rises inside its last line, after
    # some 600 entries, so that entries of that frame are still written when the FIFO has room again
    stall, last = built.lines[9], built.lines[15]
    if not stall.entries == last.entries == 128 or built.entries[built.lines[16].entry] >> 60 & 1 == 0:
        raise ValueError("overflow: lines are not where the stall needs them")
    case.mark(2, case.word_of_code(base, stall.be_code, offsets[0], skews[0]))
    case.mark(3, case.word_of_code(base, last.be_code, offsets[0], skews[0]) + 24)
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID | STATUS_OVERFLOW)
    case.register(REG_IRQ_STATUS, IRQ_OVERFLOW, mask=IRQ_LOCK_LOST | IRQ_OVERFLOW)
    return case


def pm_hunt():
    line = dict(lanes=4, bpc=8, hwidth=48, tu_data=48, frames=1, **TIMING_A)
    parts = [config(vheight=3, vblank_lines=2, idle_symbols=512, idle_interval=64, lead_lines=2, seed=181, **line)]
    parts += [config(vheight=3, vblank_lines=2, lead_lines=0, sr_first=0, seed=182 + number, **line)
              for number in range(5)]
    built = expect(compose(parts, fec=True), lock_markers=(4, 5, 6, 7))

    # every lock point in the lead meets the same PM first, and lane 2 gets it damaged
    pm_codes = [built.fec_range[0] + block * stream.FEC_BLOCK + stream.FEC_MESSAGE
                for block in range((built.fec_range[1] - built.fec_range[0]) // stream.FEC_MESSAGE)]
    first_pm = {next(code for code in pm_codes if code > built.code_index(built.markers[lock])) for lock in (4, 5, 6, 7)}
    if len(first_pm) != 1:
        raise ValueError("pm_hunt: the lock points in the lead meet different PMs first")
    damaged = first_pm.pop()
    block = pm_codes.index(damaged)
    codes = built.codes[2]
    codes[damaged] ^= 0x200
    if stream.PM_CODE in codes[damaged:pm_codes[block + 1]]:
        raise ValueError("pm_hunt: the hunt on lane 2 meets the PM code before the next PM")

    # lane 2 misses the block that holds the first SR, so its pixels are wrong unless the lanes realign
    start = built.code_index(built.markers[4])
    outputs = [receiver.lane_output(lane_codes, start, True, True).symbols for lane_codes in built.codes]
    if receiver.in_step(outputs) or outputs[2][0].index - outputs[0][0].index != stream.FEC_BLOCK:
        raise ValueError("pm_hunt: lane 2 does not start one block after the others")
    sr_symbol = built.markers[built.configs[0].sr_first]
    if not damaged < built.code_index(sr_symbol) < pm_codes[block + 1]:
        raise ValueError("pm_hunt: the first SR is not in the block that lane 2 misses")

    case = Case("pm_hunt", seed=181)
    case.ctrl = ctrl_value(4, True, True)
    offsets, skews = (2, 11, 6, 17), (0, 1, 2, 1)
    base = case.add(built, offsets, skews)
    case.mark(2, base)
    # A relock hunts again from the next marker and may lose a block to the hunt, and content starts at
    # the next SR, so the lines of the first three parts may be lost and the rest must come whole.
    lines = [line.part for line in built.lines]
    case.window(0, lines.index(3))
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, IRQ_LOCK_LOST | IRQ_NEW_MSA, mask=~IRQ_LINE_ERROR & 0xFFFFFFFF)
    case.msa_registers(built.configs[-1])
    return case


def _relock_after_slip(words, old_phase):
    """Word index and offset of the comma on which a locked aligner moves to another phase, following
    the rules of the aligner in the specification."""
    candidate, count = None, 0
    for cycle in range(1, len(words)):
        window = words[cycle - 1] | words[cycle] << 20
        hits = {offset % 10 for offset in range(20) if (window >> offset) & 0x7F in (0x7C, 0x03)}
        if old_phase in hits:
            count = 0
            continue
        others = sorted(hits - {candidate}) if count else sorted(hits)
        if others:
            candidate, count = others[0], 1
        elif count and candidate in hits:
            count += 1
            if count == 4:
                offset = next(offset for offset in range(20)
                              if offset % 10 == candidate and (window >> offset) & 0x7F in (0x7C, 0x03))
                return cycle - 1, offset
    return None


def slip_relock():
    line = dict(lanes=4, bpc=8, hwidth=48, tu_data=48, frames=1, line_symbols=128, enhanced_framing=True,
                **TIMING_B)
    parts = [config(vheight=3, vblank_lines=4, idle_symbols=512, idle_interval=64, lead_lines=2, seed=191, **line)]
    parts += [config(vheight=3, vblank_lines=4, lead_lines=0, sr_first=0, seed=192 + number, **line)
              for number in range(2)]
    built = expect(compose(parts, fec=False, scramble_enabled=False), lock_markers=(4, 5, 6, 7, 8))
    offsets, skews = (5, 14, 9, 0), (0, 1, 0, 2)

    # Lane 3 slips between the two BS of the third blank line of part 1. Its aligner then sees the
    # closing BS, the next sequence and the opening BS of the first active line as four commas, moves
    # there, and the first pair written at the new boundary holds BF and the closing BS.
    length = built.configs[1].line_symbols
    opening = built.part_starts[1] + 4 * length
    slip_code = built.code_index(built.part_starts[1] + 2 * length + 2)
    choice = None
    for bits in range(1, 20):
        if bits == 10:
            continue
        words = serialise(built.codes[3], offsets[3], skews[3], ((slip_code, bits),))
        first_word = (offsets[3] + 10 * (skews[3] + slip_code)) // 20
        found = _relock_after_slip(words[first_word:], offsets[3] % 10)
        if found is None:
            continue
        position = 20 * (first_word + found[0]) + found[1] - offsets[3] - bits
        if position % 10 == 0 and position // 10 - skews[3] == built.code_index(opening) and found[1] < 10:
            choice = bits
            break
    if choice is None:
        raise ValueError("slip_relock: no slip moves the aligner on an opening BS in the first half of a pair")
    first_active = [line.part for line in built.lines].index(1)
    be_symbol = built.code_map.index(built.lines[first_active].be_code)
    if max(marker for marker in built.markers if marker < be_symbol) != opening:
        raise ValueError("slip_relock: the relock does not fall on the first active line")

    case = Case("slip_relock", seed=191)
    case.ctrl = ctrl_value(4, False, False)
    base = case.add(built, offsets, skews, slips={3: [(slip_code, choice)]})
    case.mark(2, case.word_of(base, built, built.part_starts[1] + 2 * length, offsets[0], skews[0]))
    # The deskew relocks at the first marker after the realignment, the opening BS of the second active
    # line, so only the first active line may be lost.
    case.window(first_active, first_active)
    print(f"slip_relock: lane 3 slips {choice} bits and moves on symbol {built.code_index(opening)}")
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, IRQ_LOCK_LOST | IRQ_NEW_MSA, mask=~(IRQ_LINE_ERROR | IRQ_UNCORRECTABLE) & 0xFFFFFFFF)
    case.msa_registers(built.configs[-1])
    return case


BF_PLUS = code8b10b.encode(stream.BF, 1)[0]


def bf_disparity():
    line = dict(lanes=4, bpc=8, hwidth=48, tu_data=48, frames=1, line_symbols=128, enhanced_framing=True,
                **TIMING_A)
    offsets, skews = (7, 12, 4, 15), (0, 1, 0, 2)
    for seed in range(201, 260):
        parts = [config(vheight=3, vblank_lines=3, idle_symbols=512, idle_interval=64, lead_lines=2, seed=seed,
                        **line)]
        parts += [config(vheight=3, vblank_lines=3, lead_lines=0, sr_first=0, seed=seed + 100 + number, **line)
                  for number in range(2)]
        built = compose(parts)
        codes = built.codes[2]
        # Lane 2 sends the opening symbol of each sequence first in its pair, and the case needs two
        # lines in a row after the lock whose second BF is sent in its RD+ form (BS in RD+, SR in RD-).
        first_half = [(offsets[2] + 10 * (skews[2] + built.code_index(marker))) % 20 < 10 for marker in built.markers]
        plus = [codes[built.code_index(marker) + 2] == BF_PLUS for marker in built.markers]
        pairs = [number for number in range(9, len(built.markers) - 1)
                 if plus[number] and plus[number + 1] and first_half[number] and first_half[number + 1]]
        if all(first_half) and len(pairs) >= 2:
            break
    else:
        raise ValueError("bf_disparity: no seed gives two lines in a row with BF RD+ second on lane 2")
    built = expect(built, lock_markers=(4, 5, 6, 7, 8))
    print(f"bf_disparity: seed {seed}, on lane 2 markers {pairs} and the next ones have their second BF in RD+")

    case = Case("bf_disparity", seed=seed)
    case.ctrl = ctrl_value(4, False, True)
    case.add(built, offsets, skews)
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, IRQ_NEW_MSA, mask=~IRQ_LINE_ERROR & 0xFFFFFFFF)
    case.msa_registers(built.configs[-1])
    return case


def _stuck_disparity_error(codes, lane_symbols):
    """Code index of the disparity error that a decoder would count if the first symbol after the lock
    made its running disparity known, or None."""
    if code8b10b.sets_disparity(codes[lane_symbols[0].index]):
        return None
    for symbol in lane_symbols:
        code = codes[symbol.index]
        if code8b10b.sets_disparity(code):
            return symbol.index if code8b10b.decode(code, -1)[3] else None
    return None


def neutral_lock():
    # Markers 127 symbols apart put every lock point in the idle blanking ahead of the second PM. The
    # block after it opens on every lane with code groups neutral in both sub-blocks while the
    # transmitter is at RD+.
    line = dict(lanes=4, bpc=8, hwidth=48, tu_data=48, frames=1, **TIMING_B)
    part = config(vheight=2, vblank_lines=2, idle_symbols=8 * 127, idle_interval=127, lead_lines=2, seed=221, **line)
    built = expect(compose([part], fec=True), lock_markers=(4, 5, 6, 7))
    first = {receiver.lane_output(built.codes[1], built.code_index(built.markers[lock]), True, True).symbols[0].index
             for lock in (4, 5, 6, 7)}
    if len(first) != 1:
        raise ValueError("neutral_lock: the lock points meet different PMs first")
    for lane in range(4):
        if _stuck_disparity_error(built.codes[lane], built.lane_outputs[lane]) is None:
            raise ValueError(f"neutral_lock: lane {lane} does not open on a neutral code group at RD+")

    case = Case("neutral_lock", seed=221)
    case.ctrl = ctrl_value(4, True, True)
    case.add(built, (4, 9, 16, 1), (0, 2, 1, 3))
    for lane in range(4):
        values = events_after(built.lane_outputs[lane], 0)
        if any(values.values()):
            raise ValueError(f"neutral_lock: the model counts an error on lane {lane}")
        counters(case, lane, values)
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, IRQ_NEW_MSA)
    case.msa_registers(built.configs[0])
    return case


def full_rate():
    part = config(lanes=4, bpc=6, hwidth=3600, vheight=2, vblank_lines=1, frames=1, tu_data=64, line_symbols=2100,
                  htotal=3675, mvid=0xE000, nvid=0x8000, idle_symbols=512, idle_interval=64, lead_lines=2, seed=181,
                  **TIMING_B)
    built = expect(compose([part]), lock_markers=(4, 5, 6, 7, 8))
    config_of = built.configs[0]
    # the link keeps up with the pixel rate, and a line is long enough to drain a well-filled FIFO
    if _lane_bytes_per_symbol(config_of) > 1 or built.lines[1].entries < 1500:
        raise ValueError("full_rate: the line does not show the case")
    case = Case("full_rate", seed=181)
    case.ctrl = ctrl_value(4, False, True)
    case.add(built, (6, 1, 14, 9), (0, 1, 0, 1))
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, 0, mask=IRQ_LOCK_LOST | IRQ_OVERFLOW)
    return case


# 3840x2160 at 24 Hz on HBR3: 297 MHz against 810 Msymbols/s is 5,500 pixels in 15,000 symbol times, so
# Mvid is 12,014.93 at Nvid 32,768 and the source sends it rounded down.
UHD24 = dict(lanes=4, bpc=8, hwidth=3840, htotal=5500, line_symbols=15000, tu_data=18, mvid=12014, nvid=32768,
             hstart=384, hsync_width=88, hsync_polarity=1, vstart=82, vsync_width=10, vsync_polarity=1)


def rounding():
    part = config(vheight=6, vblank_lines=2, frames=1, blank_symbols=600, idle_symbols=512, idle_interval=64,
                  lead_lines=2, seed=191, **UHD24)
    built = expect(compose([part], trail=1500), lock_markers=(4, 5, 6, 7, 8))
    config_of = built.configs[0]
    if config_of.mvid * config_of.line_symbols >= config_of.htotal * config_of.nvid:
        raise ValueError("rounding: Mvid is not below the stream's rate")
    case = Case("rounding", seed=191)
    case.ctrl = ctrl_value(4, False, True)
    case.add(built, (13, 2, 7, 18), (0, 2, 1, 0))
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, 0, mask=IRQ_LOCK_LOST | IRQ_OVERFLOW)
    case.msa_registers(config_of)
    return case


def lag():
    # Mvid rounded down at a small Nvid: 64 / 128 for 200 pixels in 397 symbol times, 0.75% slow, so
    # the pacer would fall behind by 1.5 pixels a line. The lines are short, and FEC is off, so that the
    # line start latency carries no block spread and the lag reaches the pacer's limit within the frame.
    # A core reset in the first frame, while line starts wait in the FIFO and before the lag reaches the
    # limit, comes ahead of the checked second frame, whose 120 lines must keep to the limit again.
    timing = dict(lanes=4, bpc=8, hwidth=96, htotal=200, line_symbols=397, tu_data=26, mvid=64, nvid=128,
                  vblank_lines=2, frames=1)
    parts = [config(vheight=24, idle_symbols=512, idle_interval=64, lead_lines=2, seed=201, **timing),
             config(vheight=120, lead_lines=0, sr_first=0, seed=202, **timing)]
    built = expect(compose(parts, trail=1500), lock_markers=(4, 5, 6, 7, 8))
    config_of = built.configs[1]
    lag = config_of.htotal - config_of.mvid * config_of.line_symbols / config_of.nvid
    if not 1.0 < lag < 2.0:
        raise ValueError("lag: the pacer does not fall behind by one to two pixels a line")
    case = Case("lag", seed=201)
    case.ctrl = ctrl_value(4, False, True)
    offsets = (3, 11, 6, 14)
    base = case.add(built, offsets, (0, 1, 2, 1))
    line = config_of.line_symbols
    case.mark(2, case.word_of(base, built, built.part_starts[0] + (2 + 2 + LAG_RESET_LINE) * line
                              + LAG_RESET_SYMBOL, offsets[0]))
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, 0, mask=IRQ_OVERFLOW)
    case.msa_registers(config_of)
    return case


# Mvid and Nvid near the top of their 24-bit range, at the rates of the pacing case: 0.9 with Nvid
# 0xFFFFFF, then 1.5 with Mvid 0xFFFFFF, so that bit 23 of both fields is 1 in the received MSAs and
# every bit of Mvid is 1 in the one that the MSA registers show at the end.
WIDE_FIRST = dict(mvid=29491 * 0xFFFFFF // 32768, nvid=0xFFFFFF)
WIDE_SECOND = dict(mvid=0xFFFFFF, nvid=0xAAAAAA)


def wide_mn():
    parts = [
        config(lanes=4, bpc=6, hwidth=480, vheight=3, vblank_lines=1, frames=1, tu_data=44, line_symbols=600,
               htotal=600, idle_symbols=512, idle_interval=64, lead_lines=2, seed=231, **WIDE_FIRST),
        config(lanes=4, bpc=6, hwidth=480, vheight=3, vblank_lines=2, frames=1, tu_data=64, line_symbols=600,
               htotal=1000, lead_lines=0, sr_first=0, seed=232, **WIDE_SECOND, **TIMING_B),
    ]
    built = expect(compose(parts, fec=False, trail=1200), lock_markers=(4, 5, 6, 7, 8))
    for config_of in built.configs:
        if not config_of.mvid >> 23 or not config_of.nvid >> 23:
            raise ValueError("wide_mn: an MSA has bit 23 of Mvid or Nvid at 0")
    if built.configs[1].mvid != 0xFFFFFF:
        raise ValueError("wide_mn: the last MSA's Mvid is not all ones")
    case = Case("wide_mn", seed=231)
    case.ctrl = ctrl_value(4, False, True)
    case.add(built, (7, 12, 3, 18), (0, 2, 1, 0))
    case.register(REG_STATUS, STATUS_ALIGNED | STATUS_LOCKED | STATUS_MSA_VALID)
    case.register(REG_IRQ_STATUS, 0, mask=IRQ_LOCK_LOST)
    case.msa_registers(built.configs[1])
    return case


# the core reset of the lag case: active line and symbol of the first frame at which lane 0 sends it
LAG_RESET_LINE = 12
LAG_RESET_SYMBOL = 100


CASES = {"workload": workload, "saturate": saturate, "lanes": lanes, "formats": formats, "pacing": pacing,
         "ready": ready, "resets": resets, "apb": apb, "fec_switch": fec_switch, "skew": skew, "errors": errors,
         "blanking": blanking, "block_skew": block_skew, "enhanced": enhanced, "overflow": overflow,
         "pm_hunt": pm_hunt, "slip_relock": slip_relock, "bf_disparity": bf_disparity,
         "full_rate": full_rate, "rounding": rounding, "lag": lag, "neutral_lock": neutral_lock,
         "wide_mn": wide_mn}


def main(names):
    for name in names or CASES:
        case = CASES[name]()
        words, entries = case.write(OUTPUT)
        print(f"{name}: {words} link words, {entries} entries, {len(case.records)} records")


if __name__ == "__main__":
    main(sys.argv[1:])
