"""Expected receiver outputs.

    result = expect(link)
    result.lanes[lane].symbols    what sym_* gives, in order (LaneSymbol)
    result.lanes[lane].checked()  the part a bench compares: first SR to the end of the last frame
    result.entries                pixel FIFO entries in order (Entry: 60-bit data, 4-bit flags)

lane_output() and top_output() work on plain code-group and symbol lists for other streams.
Pacer is the M/N pacer reference, max_pixels() the bound it gives. PixelFifo holds entries with the
overflow rule, and after_overflow() gives what the scaler receives when one write found it full.
"""

from collections import deque
from dataclasses import dataclass, field

from . import code8b10b, rs
from .scrambler import Lfsr
from .stream import BE, BF, BPC_CODES, BS, FE, FEC_BLOCK, FEC_MESSAGE, FS, PM_CODE, SE, SR, SS

FEC_OFF_BLOCK = 508
BS_CODES = {code8b10b.encode(BS, rd)[0] for rd in (-1, 1)}
SR_CODES = {code8b10b.encode(SR, rd)[0] for rd in (-1, 1)}
BF_CODES = {code8b10b.encode(BF, rd)[0] for rd in (-1, 1)}
EVENT_CORRECTED = "corrected"
EVENT_UNCORRECTABLE = "uncorrectable"
FLAG_FRAME_START = 1
FLAG_LINE_START = 2
FLAG_LINE_END = 4
FLAG_SECOND_VALID = 8


@dataclass
class LaneSymbol:
    data: int
    k: bool
    code_error: bool = False
    disparity_error: bool = False
    event: str = None
    index: int = None

    @property
    def err(self):
        return self.code_error or self.disparity_error

    @property
    def symbol(self):
        return self.data | (0x100 if self.k else 0)

    def word(self):
        """sym_data in bits 7:0, then sym_k, sym_err, evt_code_err, evt_disparity_err,
        evt_fec_corrected and evt_fec_uncorrectable in bits 8 to 13."""
        return (self.data | self.k << 8 | self.err << 9 | self.code_error << 10 | self.disparity_error << 11
                | (self.event == EVENT_CORRECTED) << 12 | (self.event == EVENT_UNCORRECTABLE) << 13)


@dataclass
class LaneOutput:
    symbols: list
    decoded: list = field(default_factory=list)
    check_start: int = 0
    check_end: int = None

    def checked(self):
        return self.symbols[self.check_start:self.check_end]


def _blocks(codes, start, fec):
    """Yield (code indices, corrected message code groups, {interleave: event}, rs.Decoded words)
    for each whole block released from codes[start] on."""
    position = start
    if fec:
        while position < len(codes) and codes[position] != PM_CODE:
            position += 1
        position += 1 + 2 * rs.PARITY
        while position + FEC_BLOCK <= len(codes):
            block = codes[position:position + FEC_BLOCK]
            words = []
            for interleave in (0, 1):
                received = block[interleave:FEC_MESSAGE:2] + block[FEC_MESSAGE + 1 + interleave::2]
                words.append(rs.decode(received))
            message = [0] * FEC_MESSAGE
            message[0::2] = words[0].message
            message[1::2] = words[1].message
            events = {}
            for interleave, word in enumerate(words):
                if word.uncorrectable:
                    events[interleave] = EVENT_UNCORRECTABLE
                elif word.errors:
                    events[interleave] = EVENT_CORRECTED
            yield list(range(position, position + FEC_MESSAGE)), message, events, words
            position += FEC_BLOCK
    else:
        while position + FEC_OFF_BLOCK <= len(codes):
            yield (list(range(position, position + FEC_OFF_BLOCK)), codes[position:position + FEC_OFF_BLOCK],
                   {}, [])
            position += FEC_OFF_BLOCK


def marker_indices(codes):
    """Indices of the deskew markers among code groups: each BS or SR that opens a complete
    sequence, alone (not followed by BF) or as BS BF BF BS or SR BF BF SR. A BS or SR that follows
    two BF closes a sequence and is never a marker."""
    def at(index):
        return codes[index] if 0 <= index < len(codes) else None

    markers = []
    for index, code in enumerate(codes):
        kind = BS_CODES if code in BS_CODES else SR_CODES if code in SR_CODES else None
        if kind is None or (at(index - 2) in BF_CODES and at(index - 1) in BF_CODES):
            continue
        if at(index + 1) not in BF_CODES or (at(index + 2) in BF_CODES and at(index + 3) in kind):
            markers.append(index)
    return markers


def find_alignment(words):
    """Bit position of the first comma in 20-bit words and the code groups from there on."""
    bits = [(word >> i) & 1 for word in words for i in range(20)]
    commas = ([0, 0, 1, 1, 1, 1, 1], [1, 1, 0, 0, 0, 0, 0])
    for position in range(len(bits) - 6):
        if bits[position:position + 7] in commas:
            codes = [sum(bit << i for i, bit in enumerate(bits[start:start + 10]))
                     for start in range(position, len(bits) - 9, 10)]
            return position, codes
    return None, []


def comma_lock(words, needed=4, phases=10):
    """Serial bit position of the comma on which the specified aligner locks, or None.

    Every link cycle looks for commas at the 20 offsets of the previous word within the last two
    words. Offsets count as one when they are equal modulo phases (10: by symbol phase, 20: each
    offset of a pair apart, which splits a symbol phase into two offsets).
    """
    previous = None
    candidate = None
    count = 0
    for cycle, word in enumerate(words):
        if previous is not None:
            window = previous | word << 20
            for offset in range(20):
                if (window >> offset) & 0x7F in (0x7C, 0x03):
                    phase = offset % phases
                    count = count + 1 if phase == candidate else 1
                    candidate = phase
                    if count == needed:
                        return 20 * (cycle - 1) + offset
        previous = word
    return None


def aligned_marker(link):
    """Number of the marker whose comma locks the last of the lanes' aligners."""
    codes = [link.code_index(index) for index in link.markers]
    # with enhanced framing the lock can fall on the closing BS of a sequence
    places = (0, 3) if link.config.enhanced_framing else (0,)
    last = 0
    for lane, words in enumerate(link.words):
        offset, skew = link.bit_offsets[lane], link.skews[lane]
        position = comma_lock(words)
        if position is None or (position - offset) % 10:
            raise ValueError(f"lane {lane}: the aligner does not lock on a marker")
        index = (position - offset) // 10 - skew
        number = next((number for number, code in enumerate(codes) if index - code in places), None)
        if number is None:
            raise ValueError(f"lane {lane}: the aligner locks on symbol {index}, which is no marker")
        last = max(last, number)
    return last


def lane_output(codes, start=0, fec=False, scramble=True):
    """sym_* sequence of one lane whose first released symbol is codes[start]."""
    rd = -1
    known = False
    lfsr = Lfsr()
    symbols = []
    decoded = []
    for indices, block, events, words in _blocks(codes, start, fec):
        decoded.append(words)
        for offset, (index, code) in enumerate(zip(indices, block)):
            data, is_k, code_error, disparity_error, rd_next = code8b10b.decode(code, rd)
            if not known and disparity_error:
                data, is_k, code_error, disparity_error, rd_next = code8b10b.decode(code, -rd)
            known = known or code8b10b.sets_disparity(code)
            rd = rd_next
            symbol = data | (0x100 if is_k else 0)
            if code_error:
                lfsr.key()
                data = 0
            else:
                data = lfsr.apply(symbol, scramble) & 0xFF
            symbols.append(LaneSymbol(data, is_k, code_error, disparity_error, events.get(offset), index))
    return LaneOutput(symbols, decoded)



def in_step(lane_symbols):
    """Whether the lanes' sym_* sequences leave in the same cycles: every lane starts at the same code
    index. With FEC on a lane whose hunt missed a PM starts a block later, and the top then drops
    its lock and realigns instead of joining the lanes' symbols."""
    starts = {symbols[0].index if symbols else None for symbols in lane_symbols}
    return len(starts) == 1


@dataclass
class Entry:
    data: int
    flags: int

    def word(self):
        return self.data | self.flags << 60

    @property
    def pixels(self):
        first = self.data & 0x3FFFFFFF
        second = self.data >> 30
        return [first, second] if self.flags & FLAG_SECOND_VALID else [first]


@dataclass
class TopOutput:
    entries: list
    msas: list
    lines: list


def parse_msa(data):
    def field_value(start, count):
        value = 0
        for byte in data[start:start + count]:
            value = value << 8 | byte
        return value

    return {"mvid": field_value(0, 3), "htotal": field_value(3, 2), "vtotal": field_value(5, 2),
            "hstart": field_value(7, 2), "vstart": field_value(9, 2), "hsync": field_value(11, 2),
            "vsync": field_value(13, 2), "hwidth": field_value(15, 2), "vheight": field_value(17, 2),
            "nvid": field_value(19, 3), "misc0": data[22], "misc1": data[23]}


def pixel_word(red, green, blue, bpc):
    shift = 10 - bpc
    return (red << shift) << 20 | (green << shift) << 10 | (blue << shift)


def unpack_line(lane_bytes, lanes, bpc, hwidth):
    """Pixels (r, g, b) of one active line, stopping where a lane runs out of bytes."""
    width = 3 * bpc
    values = []
    for data in lane_bytes:
        value = 0
        for byte in data:
            value = value << 8 | byte
        values.append((value, 8 * len(data)))
    pixels = []
    for i in range(hwidth):
        value, bit_count = values[i % lanes]
        end = (i // lanes + 1) * width
        if end > bit_count:
            break
        pixel = (value >> (bit_count - end)) & ((1 << width) - 1)
        mask = (1 << bpc) - 1
        pixels.append((pixel >> 2 * bpc & mask, pixel >> bpc & mask, pixel & mask))
    return pixels


class LaneReceiver:
    """Line state of one lane from its symbols. A symbol with sym_err is taken as data byte 0."""

    def __init__(self):
        self.state = "blank"
        self.head = []
        self.line = []
        self.packet = []
        self.packet_bad = False
        self.active = False

    def step(self, symbol):
        """Return ('line', head, bytes) at the end of a line, ('msa', bytes) for a packet, else None."""
        result = None
        is_k = symbol.k and not symbol.err
        data = 0 if symbol.err else symbol.data
        value = data | 0x100 if is_k else data

        if self.state == "packet" and value != SE and is_k:
            self.state = "blank"
        if is_k and value in (BS, SR):
            result = ("line", self.head, self.line if self.active else None)
            self.state = "head"
            self.head = []
            self.line = []
            self.active = False
            return result
        if self.state == "head":
            if is_k:
                self.state = "blank"
            else:
                self.head.append(data)
                if len(self.head) == 3:
                    self.state = "blank"
                return None
        if self.state in ("blank", "packet_start") and is_k and value == SS:
            if self.state == "packet_start":
                self.state = "packet"
                self.packet = []
                self.packet_bad = False
            else:
                self.state = "packet_start"
            return None
        if self.state == "packet_start":
            self.state = "blank"
        if self.state == "packet":
            if is_k and value == SE:
                self.state = "blank"
                if len(self.packet) == 24 and not self.packet_bad:
                    result = ("msa", self.packet)
            else:
                self.packet.append(data)
                self.packet_bad |= symbol.err
            return result
        if is_k and value == BE and self.state == "blank":
            self.state = "active"
            self.active = True
        elif self.state == "active":
            if is_k and value == FS:
                self.state = "fill"
            elif not is_k:
                self.line.append(data)
        elif self.state == "fill" and is_k and value == FE:
            self.state = "active"
        return None


def top_output(lane_symbols, lanes):
    """Pixel entries from the sym_* sequences of the active lanes (in lock step)."""
    receivers = [LaneReceiver() for _ in range(lanes)]
    msa = None
    msas = []
    frame_start_pending = False
    entries = []
    lines = []
    count = min(len(symbols) for symbols in lane_symbols[:lanes])
    for position in range(count):
        results = [receivers[lane].step(lane_symbols[lane][position]) for lane in range(lanes)]
        first = results[0]
        if first and first[0] == "msa":
            msa = parse_msa(first[1])
            msas.append(msa)
        if not first or first[0] != "line":
            continue
        head = first[1]
        if len(head) >= 1 and head[0] & 1:
            frame_start_pending = True
        if first[2] is None:
            continue
        bpc = {code: bpc for bpc, code in BPC_CODES.items()}.get(msa["misc0"] >> 5 & 7) if msa else None
        pixels = []
        if bpc:
            pixels = unpack_line([result[2] or [] for result in results], lanes, bpc, msa["hwidth"])
        lines.append(pixels)
        for start in range(0, len(pixels), 2):
            pair = [pixel_word(*pixel, bpc) for pixel in pixels[start:start + 2]]
            flags = FLAG_SECOND_VALID if len(pair) == 2 else 0
            if start == 0:
                flags |= FLAG_LINE_START | (FLAG_FRAME_START if frame_start_pending else 0)
            if start + 2 >= len(pixels):
                flags |= FLAG_LINE_END
            entries.append(Entry(pair[0] | (pair[1] << 30 if len(pair) == 2 else 0), flags))
        frame_start_pending = False
    return TopOutput(entries, msas, lines)


@dataclass
class Expected:
    lanes: list
    entries: list
    msas: list
    lines: list
    start: int


def expect(link, lock_marker=None):
    """Receiver outputs for a link whose deskew locks on marker number lock_marker, by default
    the marker after the comma on which the slowest lane's aligner locks."""
    config = link.config
    if lock_marker is None:
        lock_marker = aligned_marker(link) + 1
    start = link.code_index(link.markers[lock_marker])
    if start < 0:
        raise ValueError("lock marker lies inside the FEC offset")
    check_first = link.code_index(link.sr_index)
    check_last = link.code_index(link.check_end)
    lanes = []
    for codes in link.codes:
        output = lane_output(codes, start, config.fec, config.scramble)
        indices = [symbol.index for symbol in output.symbols]
        first = next((i for i, index in enumerate(indices) if index >= check_first), len(indices))
        output.check_start = first
        output.check_end = next((i for i, index in enumerate(indices) if index >= check_last), len(indices))
        lanes.append(output)
    top = top_output([lane.symbols for lane in lanes], config.lanes)
    return Expected(lanes, top.entries, top.msas, top.lines, start)


class Pacer:
    """M/N pacer of the pixel output. step() is one core cycle: credits are added for a
    released symbol time first, then the phase acts on the entry at the FIFO head.

    Each move sets the count to the blanking length (Htotal - Hwidth). BLANK spends credits on it after
    a line end, and ACTIVE with an empty head counts the credits gained against it, giving up the line
    (IDLE, credits dropped) once the gap is longer than the blanking. A line started from IDLE first
    waits in FILL for as many released symbol times as the last 508-cycle window had cycles without a
    release.

    store_line_start() tells the pacer that the FIFO stored a line's first entry. A line start stored
    while no other waits is timed in released symbol times, and when it leaves, the line is late if
    it waited twice the fill length plus 64 symbol times or more. After a late line BLANK ends two
    positions early. The late flag changes only when a timed line start leaves. The RTL registers the
    store and the departure, so both take effect one cycle later."""

    CREDIT_LIMIT = 1023
    WINDOW = 508
    LAG_MARGIN = 64
    SHORTENING = 2

    def __init__(self, mvid, nvid, htotal, hwidth):
        self.mvid = mvid
        self.nvid = nvid
        self.blank_length = max(0, htotal - hwidth)
        self.symbol_count = 0
        self.pending = []
        self.stored = False
        self.late = False
        self.accumulator = 0
        self.credits = 0
        self.remaining = 0
        self.phase = "idle"
        self.window_cycle = 0
        self.window_idle = 0
        self.fill_length = 0

    def store_line_start(self):
        self.stored = True

    def _leave(self, head):
        """The head leaves: take a timed line start's latency, and restart the count."""
        if head[1] and self.pending:
            timed = self.pending.pop(0)
            if timed is not None:
                stamp, limit = timed
                self.late = self.symbol_count - stamp >= limit
        self.remaining = self.blank_length

    def step(self, released, head=None):
        """head is None or (pixel count, line start, line end). Returns True when head leaves."""
        fill_length = self.fill_length
        if self.stored:
            timed = (self.symbol_count, 2 * fill_length + self.LAG_MARGIN)
            self.pending.append(None if self.pending else timed)
            self.stored = False
        self.symbol_count += 1 if released else 0
        self.window_idle += 0 if released else 1
        self.window_cycle += 1
        if self.window_cycle == self.WINDOW:
            self.fill_length = self.window_idle
            self.window_cycle = 0
            self.window_idle = 0

        gained = 0
        if released:
            self.accumulator += self.mvid
            while self.accumulator >= self.nvid and gained < 2 and self.nvid:
                self.accumulator -= self.nvid
                gained += 1
            self.credits = min(self.CREDIT_LIMIT, self.credits + gained)

        if self.phase == "idle":
            self.credits = 0
            if head is not None and fill_length:
                self.phase = "fill"
                self.remaining = fill_length
            elif head is not None:
                self.phase = "active"
                self.remaining = self.blank_length
            return False
        if self.phase == "fill":
            self.credits = 0
            if self.remaining == 0:
                self.phase = "active"
                self.remaining = self.blank_length
            elif released:
                self.remaining -= 1
            return False
        if self.phase == "active":
            if head is None:
                if self.remaining < gained:
                    self.phase = "idle"
                else:
                    self.remaining -= gained
                return False
            if self.credits >= head[0]:
                self.credits -= head[0]
                self._leave(head)
                if head[2]:
                    self.phase = "blank"
                return True
            return False
        advance = min(self.credits, 2, self.remaining)
        self.credits -= advance
        self.remaining -= advance
        if self.remaining == 0 or (self.late and self.remaining <= self.SHORTENING):
            self.phase = "active" if head is not None else "idle"
            self.remaining = self.blank_length
        return False


class PixelFifo:
    """Pixel FIFO of 512 entries. A write that finds it full starts a discard: that entry and every
    later one are dropped until an entry with the frame start flag finds room, which is stored and ends
    the discard. overflow is sticky and set by the first discarded entry."""

    DEPTH = 512

    def __init__(self):
        self.entries = deque()
        self.discarding = False
        self.overflow = False

    def write(self, entry):
        """Return True when the entry is stored."""
        full = len(self.entries) >= self.DEPTH
        if full or (self.discarding and not entry.flags & FLAG_FRAME_START):
            if not self.discarding:
                self.overflow = True
            self.discarding = True
            return False
        self.discarding = False
        self.entries.append(entry)
        return True

    def read(self):
        return self.entries.popleft() if self.entries else None


def after_overflow(entries, first_discarded):
    """Entries that reach the scaler when the write of entries[first_discarded] finds the FIFO full and
    the next frame start finds room."""
    resume = next((i for i in range(first_discarded + 1, len(entries)) if entries[i].flags & FLAG_FRAME_START),
                  len(entries))
    return entries[:first_discarded] + entries[resume:]


def max_pixels(released_symbol_times, mvid, nvid):
    """Most pixels the pacer can let leave after this many released symbol times."""
    return released_symbol_times * mvid // nvid
