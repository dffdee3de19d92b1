"""Link streams and expected pixel entries for the top bench, built on the reference model."""

import random
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import code8b10b, receiver, stream  # noqa: E402
from model.scrambler import Lfsr, scramble  # noqa: E402

LANES = 4
MAX_WORDS = 65536
MAX_ENTRIES = 16384
MAX_RECORDS = 4096

RECORD_WORDS = 0x01
RECORD_ENTRIES = 0x02
RECORD_CTRL = 0x03
RECORD_MARK = 0x04
RECORD_LINE = 0x05
RECORD_LINE_MSA = 0x06
RECORD_LINE_TIMING = 0x07
RECORD_REGISTER = 0x08
RECORD_MASK = 0x09
RECORD_CTRL_AT = 0x0A
RECORD_WINDOW = 0x0B
RECORD_BURST = 0x0C

CTRL_LANES = {1: 0, 2: 1, 4: 2}
CTRL_FEC = 1 << 4
CTRL_SCRAMBLE = 1 << 5

REG_STATUS = 0x008
REG_IRQ_STATUS = 0x00C
REG_FEC_CORRECTED = 0x020
REG_FEC_UNCORRECTABLE = 0x024
REG_DISPARITY_ERRORS = 0x028
REG_CODE_ERRORS = 0x02C
MSA_REGISTERS = [(0x080, "mvid"), (0x084, "nvid"), (0x088, "htotal"), (0x08C, "vtotal"),
                 (0x090, "hstart"), (0x094, "vstart"), (0x098, "hsync"), (0x09C, "vsync"),
                 (0x0A0, "hwidth"), (0x0A4, "vheight")]

MIN_MARKER_SPACING = 64
IDLE_WORD = stream.serialise([stream.IDLE_CODE] * 2)[0]


def ctrl_value(lanes, fec, scramble_enabled):
    return CTRL_LANES[lanes] | (CTRL_FEC if fec else 0) | (CTRL_SCRAMBLE if scramble_enabled else 0)


@dataclass
class Line:
    entry: int
    entries: int
    be_code: int
    part: int


@dataclass
class Built:
    """One coded link: unscrambled symbols, code groups per lane and where each part lies."""
    lanes: int
    fec: bool
    scramble: bool
    configs: list
    part_starts: list
    symbols: list
    codes: list
    code_map: list
    markers: list
    fec_range: tuple = None
    entries: list = field(default_factory=list)
    lines: list = field(default_factory=list)
    lane_outputs: list = field(default_factory=list)

    def code_index(self, symbol_index):
        return self.code_map[symbol_index]

    def part_of(self, symbol_index):
        part = 0
        for number, start in enumerate(self.part_starts):
            if symbol_index >= start:
                part = number
        return part


def trail_line(length, config):
    marker = [stream.BS, stream.BF, stream.BF, stream.BS] if config.enhanced_framing else [stream.BS]
    line = marker + [stream.VBID_VERTICAL_BLANKING, config.mvid & 0xFF, config.maud]
    return (line + [0] * length)[:length]


def compose(parts, fec=False, scramble_enabled=True, trail=700, fec_range=None, edit=None):
    """Join the frames of several configurations into one stream. Each later part starts on its own
    SR, so the descrambler resynchronizes at every part. fec_range = (part, blocks) frames only that
    many 500-symbol blocks from the start of that part, and the rest of the stream stays plain.
    edit(symbols, part_starts) may change symbols in place before scrambling, keeping their number."""
    configs = [stream.resolve(config) for config in parts]
    lanes = configs[0].lanes
    symbols = [[] for _ in range(lanes)]
    part_starts = []
    for config in configs:
        lane_symbols, _, _, check_end, _ = stream.frame_symbols(config)
        part_starts.append(len(symbols[0]))
        for lane in range(lanes):
            symbols[lane] += lane_symbols[lane][:check_end - 4]
    if edit:
        edit(symbols, part_starts)

    total = len(symbols[0]) + trail
    if fec and fec_range is None:
        total += -total % stream.FEC_MESSAGE
    for lane in range(lanes):
        symbols[lane] += trail_line(total - len(symbols[lane]), configs[-1])

    framed = None
    if fec and fec_range is not None:
        first = part_starts[fec_range[0]]
        framed = (first, first + fec_range[1] * stream.FEC_MESSAGE)
        if framed[1] > total:
            raise ValueError("framed range runs past the stream")
    elif fec:
        framed = (0, total)

    code_map = []
    for index in range(total):
        if framed and framed[0] <= index < framed[1]:
            block, offset = divmod(index - framed[0], stream.FEC_MESSAGE)
            code_map.append(framed[0] + block * stream.FEC_BLOCK + offset)
        elif framed and index >= framed[1]:
            blocks = (framed[1] - framed[0]) // stream.FEC_MESSAGE
            code_map.append(index + blocks * (stream.FEC_BLOCK - stream.FEC_MESSAGE))
        else:
            code_map.append(index)

    codes = []
    for lane in range(lanes):
        lane_codes, _ = code8b10b.encode_stream(scramble(symbols[lane], scramble_enabled))
        if framed:
            lane_codes = (lane_codes[:framed[0]] + stream.fec_frame(lane_codes[framed[0]:framed[1]])
                          + lane_codes[framed[1]:])
        codes.append(lane_codes)

    # the closing BS or SR of an enhanced framing sequence is no marker
    lane = symbols[0]
    markers = [index for index, symbol in enumerate(lane) if symbol in (stream.BS, stream.SR)
               and not (index >= 3 and lane[index - 1] == lane[index - 2] == stream.BF)]
    # the deskew drops a stale marker after 24 cycles, so with 16 symbols of skew closer markers
    # could lock two lanes one marker apart
    if min(b - a for a, b in zip(markers, markers[1:])) < MIN_MARKER_SPACING:
        raise ValueError("markers closer than the deskew can tell apart")
    return Built(lanes, fec, scramble_enabled, configs, part_starts, symbols, codes, code_map, markers,
                 framed)


def parity_error(built, lane, symbol_index, which, pattern=0x0F3):
    """XOR pattern into parity symbol 'which' (0..7) of the FEC block that holds a symbol."""
    first = built.fec_range[0]
    block = (symbol_index - first) // stream.FEC_MESSAGE
    code = first + block * stream.FEC_BLOCK + stream.FEC_MESSAGE + 1 + which
    built.codes[lane][code] ^= pattern & 0x3FF


def pixel_symbols(built, lane):
    """Symbol indices of the pixel bytes of one lane (active data outside the TU fill)."""
    state = "blank"
    result = []
    for index, symbol in enumerate(built.symbols[lane]):
        if symbol in (stream.BS, stream.SR):
            state = "blank"
        elif symbol == stream.BE and state == "blank":
            state = "active"
        elif symbol == stream.FS and state == "active":
            state = "fill"
        elif symbol == stream.FE and state == "fill":
            state = "active"
        elif state == "active" and symbol < 0x100:
            result.append(index)
    return result


def correctable_errors(built, rng, first_symbol):
    """One or two symbol errors in each codeword of every FEC block that starts at or after first_symbol,
    on pixel bytes where the codeword has them, so that a wrong correction shows in a pixel. Every
    fourth codeword takes its second error in a parity symbol."""
    first, last = built.fec_range
    start = first + -(-(first_symbol - first) // stream.FEC_MESSAGE) * stream.FEC_MESSAGE
    for lane in range(built.lanes):
        pixels = set(pixel_symbols(built, lane))
        for number, block in enumerate(range(start, last, stream.FEC_MESSAGE)):
            for codeword in (0, 1):
                message = list(range(block + codeword, block + stream.FEC_MESSAGE, 2))
                candidates = [symbol for symbol in message if symbol in pixels] or message
                count = 1 + (number + codeword + lane) % 2
                parity = count == 2 and (number + lane) % 2 == 0 and codeword == 1
                for symbol in rng.sample(candidates, count - parity):
                    built.codes[lane][built.code_index(symbol)] ^= rng.randint(1, 1023)
                if parity:
                    parity_error(built, lane, block, codeword + 2 * rng.randint(0, 3), rng.randint(1, 1023))


def block_codewords(built, lane, symbol_index):
    """The two received codewords (A, B) of the FEC block that holds a symbol, for rs.decode."""
    first = built.fec_range[0]
    block = (symbol_index - first) // stream.FEC_MESSAGE
    start = first + block * stream.FEC_BLOCK
    codes = built.codes[lane][start:start + stream.FEC_BLOCK]
    return [codes[interleave:stream.FEC_MESSAGE:2] + codes[stream.FEC_MESSAGE + 1 + interleave::2]
            for interleave in (0, 1)]


def _mixed_lane_output(built, codes, start, hunt_start):
    """sym_* of one lane for a stream whose FEC framing covers only built.fec_range. The receiver
    runs plain 508-symbol blocks from start, hunts from hunt_start (a block boundary before the
    framed range) and runs plain blocks again from the symbol after the last framed block."""
    first, last = built.fec_range
    fec_first = built.code_index(first)
    fec_end = fec_first + (last - first) // stream.FEC_MESSAGE * stream.FEC_BLOCK
    pieces = [receiver._blocks(codes[:hunt_start], start, False),
              receiver._blocks(codes[:fec_end], hunt_start, True),
              receiver._blocks(codes, fec_end, False)]
    result = []
    rd = -1
    known = False
    lfsr = Lfsr()
    for number, piece in enumerate(pieces):
        # the lock and the hunt leave the running disparity unknown
        if number == 1:
            known = False
        for indices, block, events, _ in piece:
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
                    data = lfsr.apply(symbol, built.scramble) & 0xFF
                result.append(receiver.LaneSymbol(data, is_k, code_error, disparity_error, events.get(offset), index))
    return result


def _lines(lane_symbols, top, built):
    be_positions = [symbol.index for symbol in lane_symbols
                    if symbol.k and not symbol.err and symbol.symbol == stream.BE]
    lines = []
    entry = 0
    for number, pixels in enumerate(top.lines):
        count = -(-len(pixels) // 2)
        if count:
            code = be_positions[number]
            symbol_index = built.code_map.index(code) if code in built.code_map else 0
            lines.append(Line(entry, count, code, built.part_of(symbol_index)))
        entry += count
    return lines


def expect(built, lock_markers=(4, 5, 6), hunt_window=None):
    """Expected entries and lines. The result must not depend on which marker the deskew locks on,
    or, for a switched FEC range, on which block boundary in hunt_window (code indices) the receiver
    starts hunting at."""
    results = []
    for lock in lock_markers:
        start = built.code_index(built.markers[lock])
        if hunt_window:
            low, high = hunt_window
            hunt_starts = [start + receiver.FEC_OFF_BLOCK * n for n in range((high - start) // receiver.FEC_OFF_BLOCK + 1)
                           if low <= start + receiver.FEC_OFF_BLOCK * n <= high]
            if not hunt_starts:
                raise ValueError("no block boundary inside the hunt window")
            outputs = [[_mixed_lane_output(built, codes, start, hunt_start) for codes in built.codes]
                       for hunt_start in hunt_starts]
        else:
            outputs = [[receiver.lane_output(codes, start, built.fec, built.scramble).symbols
                        for codes in built.codes]]
        for lane_outputs in outputs:
            top = receiver.top_output(lane_outputs, built.lanes)
            results.append((top, lane_outputs))

    reference = [entry.word() for entry in results[0][0].entries]
    for top, _ in results[1:]:
        if [entry.word() for entry in top.entries] != reference:
            raise ValueError("expected entries depend on the lock or hunt point")
    top, lane_outputs = results[0]
    built.entries = reference
    built.lane_outputs = lane_outputs
    built.lines = _lines(lane_outputs[0], top, built)
    if not built.entries:
        raise ValueError("stream gives no pixel entries")
    return built


def events_after(lane_symbols, code_index):
    """Counter values for the symbols of one lane that leave at or after a code index."""
    counts = {"corrected": 0, "uncorrectable": 0, "disparity": 0, "code": 0}
    for symbol in lane_symbols:
        if symbol.index is None or symbol.index < code_index:
            continue
        if symbol.event == receiver.EVENT_CORRECTED:
            counts["corrected"] += 1
        if symbol.event == receiver.EVENT_UNCORRECTABLE:
            counts["uncorrectable"] += 1
        counts["disparity"] += symbol.disparity_error
        counts["code"] += symbol.code_error
    return counts


def serialise(codes, bit_offset=0, skew=0, slips=()):
    """20-bit words of one lane. A slip (code index, bits) inserts idle bits before that code
    group (bits > 0) or removes code groups and bits (bits < 0)."""
    bits = [0] * bit_offset
    slips = dict(slips)
    for code in [stream.IDLE_CODE] * skew:
        bits += [(code >> i) & 1 for i in range(10)]
    skip = 0
    for index, code in enumerate(codes):
        if index in slips:
            change = slips[index]
            if change > 0:
                bits += [(stream.IDLE_CODE >> (i % 10)) & 1 for i in range(change)]
            else:
                skip = -change
        if skip >= 10:
            skip -= 10
            continue
        own = [(code >> i) & 1 for i in range(10)]
        bits += own[skip:]
        skip = 0
    while len(bits) % 20:
        bits += [(stream.IDLE_CODE >> (i % 10)) & 1 for i in range(20 - len(bits) % 20)][:20 - len(bits) % 20]
    return [sum(bit << i for i, bit in enumerate(bits[start:start + 20])) for start in range(0, len(bits), 20)]


def garbage_words(count, rng):
    """What an idle lane's PHY may deliver: random bits, mixed with stretches of an idle stream
    (BS every 64 symbols at a random bit offset) that the aligner can lock to."""
    words = []
    while len(words) < count:
        if rng.random() < 0.5:
            words += [rng.getrandbits(20) for _ in range(rng.randint(16, 96))]
        else:
            symbols = []
            for _ in range(rng.randint(3, 9)):
                symbols += [stream.BS, stream.VBID_NO_VIDEO | stream.VBID_VERTICAL_BLANKING] + [0] * 62
            codes, _ = code8b10b.encode_stream(scramble(symbols, True, rng.getrandbits(16) | 1))
            words += stream.serialise(codes, rng.randint(0, 19))
    return words[:count]


class Case:
    """Link words of the four lanes, expected entries and records of one bench run."""

    def __init__(self, name, seed=1):
        self.name = name
        self.rng = random.Random(seed)
        self.words = [[] for _ in range(LANES)]
        self.running = [[] for _ in range(LANES)]
        self.entries = []
        self.records = []
        self.ctrl = None

    @property
    def length(self):
        return len(self.words[0])

    def record(self, kind, value):
        self.records.append(kind << 56 | value)

    def add(self, built, bit_offsets=(0, 0, 0, 0), skews=(0, 0, 0, 0), idle="reset", slips=None, retrain=0):
        """Append a built stream on lanes 0..lanes-1. Idle lanes are held in link reset or carry
        garbage, and retrain holds the active lanes in link reset for that many words first, as a PHY
        does when it trains a new link. Returns the word index where the stream starts."""
        base = self.length
        lane_words = [serialise(built.codes[lane], bit_offsets[lane], skews[lane], (slips or {}).get(lane, ()))
                      for lane in range(built.lanes)]
        count = max(len(words) for words in lane_words)
        for lane in range(LANES):
            if lane < built.lanes:
                own = lane_words[lane] + [IDLE_WORD] * (count - len(lane_words[lane]))
                self.words[lane] += own
                self.running[lane] += [0] * retrain + [1] * (count - retrain)
            elif idle == "garbage":
                self.words[lane] += garbage_words(count, self.rng)
                self.running[lane] += [1] * count
            else:
                self.words[lane] += [0] * count
                self.running[lane] += [0] * count

        entry_base = len(self.entries)
        self.entries += built.entries
        for line in built.lines:
            config = built.configs[line.part]
            be_word = base + (bit_offsets[0] + 10 * (skews[0] + line.be_code)) // 20
            self.record(RECORD_LINE, (entry_base + line.entry) << 32 | be_word)
            self.record(RECORD_LINE_MSA, config.mvid << 24 | config.nvid)
            self.record(RECORD_LINE_TIMING, line.entries << 32 | config.htotal << 16 | config.hwidth)
        return base

    def idle_lanes(self, lanes, start, end, mode):
        """Change idle lanes over a word range to reset or garbage."""
        for lane in lanes:
            for index in range(start, end):
                if mode == "reset":
                    self.words[lane][index] = 0
                    self.running[lane][index] = 0
                else:
                    self.running[lane][index] = 1
            if mode == "garbage":
                self.words[lane][start:end] = garbage_words(end - start, self.rng)

    def word_of(self, base, built, symbol_index, bit_offset=0, skew=0):
        return self.word_of_code(base, built.code_index(symbol_index), bit_offset, skew)

    def mark(self, ident, word):
        self.record(RECORD_MARK, ident << 48 | word)

    def window(self, first_line, last_line):
        """Lines whose line-start entries bound the throughput window."""
        self.record(RECORD_WINDOW, first_line << 24 | last_line)

    def register(self, address, value, mask=0xFFFFFFFF):
        """Value expected at the end of the run (bits outside mask are not compared)."""
        if mask != 0xFFFFFFFF:
            self.record(RECORD_MASK, mask)
        self.record(RECORD_REGISTER, address << 32 | value)

    def ctrl_at(self, ident, word, value):
        """Write CTRL when lane 0 sends a word."""
        self.mark(ident, word)
        self.record(RECORD_CTRL_AT, ident << 48 | value)

    def burst(self, start, count):
        """Send words start .. start + count - 1, equal on every lane, from one record instead of the
        file. Records of later words move down with them."""
        value = self.words[0][start]
        for lane in range(LANES):
            if (self.words[lane][start:start + count] != [value] * count
                    or self.running[lane][start:start + count] != [1] * count):
                raise ValueError(f"{self.name}: words {start} to {start + count} are no burst on lane {lane}")
            del self.words[lane][start:start + count]
            del self.running[lane][start:start + count]
        for number, record in enumerate(self.records):
            if record >> 56 in (RECORD_LINE, RECORD_MARK) and record & 0xFFFFFFFF >= start + count:
                self.records[number] = record - count
        self.record(RECORD_BURST, value << 32 | count << 16 | start)

    def word_of_code(self, base, code_index, bit_offset=0, skew=0):
        return base + (bit_offset + 10 * (skew + code_index)) // 20

    def msa_registers(self, config):
        fields = stream.msa_fields(config)
        for address, name in MSA_REGISTERS:
            self.register(address, fields[name])
        self.register(0x0A8, fields["misc1"] << 8 | fields["misc0"])

    def write(self, directory):
        if self.length > MAX_WORDS or len(self.entries) > MAX_ENTRIES:
            raise ValueError(f"{self.name}: {self.length} words, {len(self.entries)} entries over the bench limits")
        header = [RECORD_WORDS << 56 | self.length, RECORD_ENTRIES << 56 | len(self.entries)]
        if self.ctrl is not None:
            header.append(RECORD_CTRL << 56 | self.ctrl)
        records = header + self.records
        if len(records) > MAX_RECORDS:
            raise ValueError(f"{self.name}: {len(records)} records")
        directory.mkdir(parents=True, exist_ok=True)
        with open(directory / f"{self.name}.link.hex", "w") as out:
            for index in range(self.length):
                fields = [self.running[lane][index] << 20 | self.words[lane][index] for lane in reversed(range(LANES))]
                out.write("".join(f"{value:06x}" for value in fields) + "\n")
        with open(directory / f"{self.name}.pixels.hex", "w") as out:
            for entry in self.entries:
                out.write(f"{entry:016x}\n")
        with open(directory / f"{self.name}.info.hex", "w") as out:
            for record in records:
                out.write(f"{record:016x}\n")
        return self.length, len(self.entries)


def config(**changes):
    return replace(stream.StreamConfig(), **changes)
