#!/usr/bin/env python3
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import code8b10b, gf, rs, scrambler, stream  # noqa: E402
from model.code8b10b import D, K28_0, K28_5, K_FLAG  # noqa: E402

OUT = ROOT / "tests" / "cases" / "lane"

# word layout shared with tb/lane/dprx_lane_tb.sv
DAMAGED = 1 << 36
CONTENT = 1 << 35
FEC_FRAMED = 1 << 34
INJECTED = 1 << 33
UNCORRECTABLE = 1 << 32
CORRECTED = 1 << 31
PARITY = 1 << 30
PM_POSITION = 1 << 29
HEADER_WORDS = 16

MARKER_CODES = {code8b10b.encode(symbol, rd)[0] for symbol in (K28_5, K28_0) for rd in (-1, 1)}
COMMAS = ((0, 0, 1, 1, 1, 1, 1), (1, 1, 0, 0, 0, 0, 0))
SEARCH_WINDOW = 32
OFF_BLOCK = 508


class LaneStream:
    def __init__(self):
        self.code = []
        self.fixed = []
        self.symbol = []
        self.flags = []
        self.header = [0] * HEADER_WORDS
        self.scrambled = True

    def __len__(self):
        return len(self.code)

    def _append(self, code, fixed=None, symbol=0, flags=0):
        self.code.append(code)
        self.fixed.append(code if fixed is None else fixed)
        self.symbol.append(symbol)
        self.flags.append(flags)

    def plain(self, codes, symbols, errors=None):
        errors = errors or {}
        for offset, (code, symbol) in enumerate(zip(codes, symbols)):
            pattern = errors.get(offset, 0)
            received = code ^ pattern
            self._append(received, received, symbol, CONTENT | (INJECTED | DAMAGED if pattern else 0))

    def fec(self, codes, symbols, errors=()):
        """Frame message code groups (a multiple of 500) and decode every block as the receiver will."""
        framed = stream.fec_frame(list(codes))
        received = list(framed)
        injected = set()
        for error in errors:
            position = stream.fec_position(error)
            received[position] ^= error.pattern
            injected.add(position)

        base = len(self.code)
        for position, code in enumerate(received):
            block, within = divmod(position, stream.FEC_BLOCK)
            flags = FEC_FRAMED | (INJECTED if position in injected else 0)
            symbol = 0
            if within < stream.FEC_MESSAGE:
                flags |= CONTENT
                symbol = symbols[block * stream.FEC_MESSAGE + within]
            elif within == stream.FEC_MESSAGE:
                flags |= PM_POSITION
            else:
                flags |= PARITY
            self._append(code, code, symbol, flags)

        for block in range(len(framed) // stream.FEC_BLOCK):
            start = base + block * stream.FEC_BLOCK
            for interleave in (0, 1):
                positions = ([start + interleave + 2 * j for j in range(rs.K)]
                             + [start + stream.FEC_MESSAGE + 1 + interleave + 2 * j for j in range(rs.PARITY)])
                word = rs.decode([self.code[p] for p in positions])
                for position, value in zip(positions, word.codeword):
                    self.fixed[position] = value
                if word.uncorrectable:
                    self.flags[start + interleave] |= UNCORRECTABLE
                elif word.errors:
                    self.flags[start + interleave] |= CORRECTED
        for position, code in enumerate(framed):
            if self.fixed[base + position] != code:
                self.flags[base + position] |= DAMAGED

    def lead_in(self, codes):
        """PM and parity after the last 500 message code groups, as sent when FEC starts."""
        framed = stream.fec_frame(list(codes[-stream.FEC_MESSAGE:]))
        self._append(framed[stream.FEC_MESSAGE], flags=FEC_FRAMED | PM_POSITION)
        for code in framed[stream.FEC_MESSAGE + 1:]:
            self._append(code, flags=FEC_FRAMED | PARITY)

    def bits(self):
        return [(code >> i) & 1 for code in self.code for i in range(10)]

    def write(self, name):
        self.header[0] = len(self.code)
        self.header[1] = int(self.scrambled)
        lines = [f"{word:010x}" for word in self.header]
        for code, fixed, symbol, flags in zip(self.code, self.fixed, self.symbol, self.flags):
            word = flags | (symbol & 0x1FF) << 20 | fixed << 10 | code
            lines.append(f"{word:010x}")
        (OUT / f"{name}.hex").write_text("\n".join(lines) + "\n")


def content(**changes):
    """Unframed code groups and symbols of one lane, from the model's stream builder."""
    config = stream.StreamConfig(lanes=1, bpc=8, msa_line=0, lead_lines=1, idle_symbols=384, idle_interval=64)
    link = stream.build(config, **changes)
    codes, _ = code8b10b.encode_stream(link.scrambled[0])
    return codes, link.symbols[0]


def recode(symbols, sr_every):
    """Send SR in place of every sr_every-th BS, then scramble and encode as the transmitter does."""
    symbols = list(symbols)
    markers = [i for i, symbol in enumerate(symbols) if symbol == K28_5]
    for ordinal, index in enumerate(markers):
        if ordinal % sr_every == sr_every - 1:
            symbols[index] = K28_0
    codes, _ = code8b10b.encode_stream(scrambler.scramble(symbols))
    return codes, symbols


def comma_positions(bits):
    return [p for p in range(len(bits) - 6) if tuple(bits[p:p + 7]) in COMMAS]


def aligner(commas, start, modulus):
    """Lock and relock points of the specified comma aligner, offsets compared modulo 20 or 10."""
    events = []
    locked = None
    candidate = None
    count = 0
    for position in commas:
        if position < start:
            continue
        offset = position % modulus
        if locked is None or offset != locked:
            count = count + 1 if offset == candidate else 1
            candidate = offset
            if count == 4:
                events.append(("lock" if locked is None else "relock", position))
                locked = offset
                candidate = None
                count = 0
        else:
            candidate = None
            count = 0
    return events


def check_alignment(lane, starts, name):
    """The aligner locks once after each start, before its limit, under both readings of the offset."""
    commas = comma_positions(lane.bits())
    for start, limit in starts:
        for modulus in (20, 10):
            events = aligner(commas, 10 * start, modulus)
            ends = [s for s, _ in starts if s > start]
            end = 10 * min(ends) if ends else None
            events = [event for event in events if end is None or event[1] < end]
            if len(events) != 1 or events[0][1] >= 10 * limit:
                raise ValueError(f"{name}: aligner from {start} (mod {modulus}) gives {events}")


def check_framing(lane, name, spacing=60):
    for index, code in enumerate(lane.code):
        if code == stream.PM_CODE and not lane.flags[index] & PM_POSITION:
            raise ValueError(f"{name}: PM code at {index}")
    markers = [i for i, code in enumerate(lane.code) if code in MARKER_CODES]
    for first, second in zip(markers, markers[1:]):
        if second - first < spacing:
            raise ValueError(f"{name}: markers at {first} and {second}")


def code_at(bits, start):
    return sum(bits[start + i] << i for i in range(10))


def misaligned_comma(codes, index, value):
    """A comma off the code-group boundary that a changed code group would add."""
    def commas(window):
        bits = [(code >> i) & 1 for code in window for i in range(10)]
        return {p for p in comma_positions(bits) if p % 10}

    window = list(codes[max(index - 1, 0):index + 2])
    before = commas(window)
    window[min(index, 1)] = value
    return bool(commas(window) - before)


def choose_slips(lane, amounts, first, spacing):
    """Slip points whose misaligned code groups, queued when the aligner relocks, hold no marker."""
    bits = lane.bits()
    commas = [p for p in comma_positions(bits) if p % 10 == 0]
    slips = []
    index = first
    for amount in amounts:
        while True:
            after = [p for p in commas if p >= 10 * index]
            if len(after) < 6:
                raise ValueError("align: stream too short for the slips")
            relock = after[3] // 10
            near = after[0] < 10 * index + 40 or any(10 * index - 20 <= p < 10 * index for p in commas)
            queued = range(relock - SEARCH_WINDOW, relock + 1)
            if not near and all(code_at(bits, 10 * j - amount) not in MARKER_CODES for j in queued):
                break
            index += 37
        slips.append((index, amount))
        index = relock + spacing
    return slips


def harmless(codes, index, pattern):
    value = codes[index] ^ pattern
    return value != stream.PM_CODE and value not in MARKER_CODES and not misaligned_comma(codes, index, value)


def choose_fec_slip(lane, first, amount, margin=200):
    """A slip with FEC on whose misaligned code groups hold no PM up to margin symbols past the point
    where an aligner that ignored cfg_fec_en would relock. Returns the slip index and that end."""
    bits = lane.bits()
    index = first
    while 10 * index + 10000 < len(bits):
        start = 10 * index
        low = start - 8000
        received = bits[low:start] + bits[start - amount:start + 8000]
        commas = [low + p for p in comma_positions(received)]
        events = aligner(commas, low, 10)
        relocks = [position for kind, position in events if kind == "relock" and position >= start]
        if events and events[0][0] == "lock" and events[0][1] < start and relocks:
            end = relocks[0] // 10 + margin
            groups = [code_at(bits, 10 * j - amount) for j in range(index - 2, end + margin)]
            if stream.PM_CODE not in groups:
                return index, end
        index += 37
    raise ValueError("align: no FEC slip point found")


def random_pattern(generator, codes, index):
    while True:
        pattern = generator.randrange(1, 1024)
        if harmless(codes, index, pattern):
            return pattern


def with_patterns(generator, framed, places):
    errors = []
    for block, interleave, index in places:
        position = stream.fec_position(stream.FecError(block, interleave, index))
        errors.append(stream.FecError(block, interleave, index, random_pattern(generator, framed, position)))
    return errors


def solve(matrix, vector):
    """Gaussian elimination over GF(2^10)."""
    size = len(vector)
    rows = [list(row) + [value] for row, value in zip(matrix, vector)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = gf.inv(rows[column][column])
        rows[column] = [gf.mul(scale, value) for value in rows[column]]
        for r in range(size):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [value ^ gf.mul(factor, lead) for value, lead in zip(rows[r], rows[column])]
    return [row[size] for row in rows]


def closed_form_roots(syndrome):
    """Error locators X1, X2 as the solver finds them: X1 = Lambda1 z with z the root of z^2 + z = c
    whose bit 0 is clear, X2 = Lambda1 (z + 1)."""
    s0, s1, s2, s3 = syndrome
    determinant = gf.mul(s1, s1) ^ gf.mul(s0, s2)
    locator_1 = gf.mul(s0, s3) ^ gf.mul(s1, s2)
    locator_2 = gf.mul(s1, s3) ^ gf.mul(s2, s2)
    lambda_1 = gf.div(locator_1, determinant)
    constant = gf.div(gf.mul(locator_2, determinant), gf.mul(locator_1, locator_1))
    z = next(z for z in range(0, 1024, 2) if gf.mul(z, z) ^ z == constant)
    return gf.mul(lambda_1, z), gf.mul(lambda_1, z ^ 1)


def outside_locator(generator, framed, block, interleave, exponent, slot):
    """Four errors inside one codeword whose syndromes are those of two errors, one of them at the
    locator alpha^exponent beyond the 254 positions, found by the solver as root 1 or 2 (slot).
    The codeword is uncorrectable, and a position table that took that locator as inside would
    correct it."""
    outside = gf.alpha(exponent)
    while True:
        partner = gf.alpha(generator.randrange(rs.N))
        if (gf.div(outside, outside ^ partner) & 1 == 0) != (slot == 1):
            continue
        values = (generator.randrange(1, 1024), generator.randrange(1, 1024))
        syndrome = [gf.mul(values[0], gf.power(outside, k)) ^ gf.mul(values[1], gf.power(partner, k))
                    for k in range(rs.PARITY)]
        indices = generator.sample(range(rs.N), 4)
        locators = [gf.alpha(rs.N - 1 - index) for index in indices]
        patterns = solve([[gf.power(x, k) for x in locators] for k in range(rs.PARITY)], syndrome)
        errors = [stream.FecError(block, interleave, index, pattern) for index, pattern in zip(indices, patterns)]
        if 0 in patterns or not all(harmless(framed, stream.fec_position(e), e.pattern) for e in errors):
            continue
        word = [0] * rs.N
        for index, pattern in zip(indices, patterns):
            word[index] = pattern
        if rs.syndromes(word) != syndrome or not rs.decode(word).uncorrectable:
            raise ArithmeticError("outside locator: pattern does not give the intended syndromes")
        if closed_form_roots(syndrome)[slot - 1] != outside:
            raise ArithmeticError("outside locator: the solver would not find it in that slot")
        return errors


# first and last locator past the codeword and two between
OUTSIDE_EXPONENTS = (rs.N, 408, 640, gf.ORDER - 1)


def fec_error_plan(generator, framed, first_block):
    """Error sets for each codeword: pairs covering all 254 positions, single errors, three or more, and
    four errors that imply a locator outside the codeword."""
    blocks = len(framed) // stream.FEC_BLOCK
    places = []
    crafted = []
    for interleave in (0, 1):
        positions = list(range(rs.N))
        generator.shuffle(positions)
        sets = [positions[i:i + 2] for i in range(0, rs.N, 2)]
        sets += [[p] for p in (0, rs.K - 1, rs.K, rs.N - 1)]
        sets += [[generator.randrange(rs.N)] for _ in range(6)]
        sets += [generator.sample(range(rs.N), count) for count in (3, 3, 4, 5, 8)]
        sets += [[]]
        generator.shuffle(sets)
        outside = [(exponent, slot) for exponent in OUTSIDE_EXPONENTS for slot in (1, 2)]
        if first_block + len(sets) + len(outside) > blocks:
            raise ValueError("fec_errors: stream too short for the error plan")
        for offset, indices in enumerate(sets):
            places += [(first_block + offset, interleave, index) for index in indices]
        for offset, (exponent, slot) in enumerate(outside):
            block = first_block + len(sets) + offset
            crafted += outside_locator(generator, framed, block, interleave, exponent, slot)
    return with_patterns(generator, framed, places) + crafted


def mixed_errors(generator, framed, first_block):
    """Zero to three errors per codeword in turn."""
    places = []
    for block in range(first_block, len(framed) // stream.FEC_BLOCK):
        for interleave in (0, 1):
            count = (block + 2 * interleave) % 4
            places += [(block, interleave, index) for index in generator.sample(range(rs.N), count)]
    return with_patterns(generator, framed, places)


def fec_stream(name, vheight, errors=None, seed=1):
    while True:
        codes, symbols = content(hwidth=200, vheight=vheight, line_symbols=1000, fec=True, seed=seed)
        lane = LaneStream()
        plan = errors(random.Random(seed), stream.fec_frame(list(codes))) if errors else ()
        try:
            lane.fec(codes, symbols, plan)
            check_framing(lane, name)
            check_alignment(lane, [(0, 400)], name)
            return lane
        except (ValueError, ArithmeticError) as problem:
            print(f"{name}: seed {seed} rejected ({problem})")
            seed += 1
            if seed > 100:
                raise


def workload():
    return fec_stream("workload", vheight=4)


def fec_errors():
    return fec_stream("fec_errors", vheight=72, errors=lambda generator, framed: fec_error_plan(generator, framed, 2))


def latency():
    return fec_stream("latency", vheight=8, errors=lambda generator, framed: mixed_errors(generator, framed, 2))


def resets():
    """Two FEC streams back to back: the second starts with the idle pattern that follows a link reset."""
    seed = 1
    while True:
        first_codes, first_symbols = content(hwidth=200, vheight=3, line_symbols=1000, fec=True, seed=seed)
        second_codes, second_symbols = content(hwidth=200, vheight=4, line_symbols=1000, fec=True, seed=seed + 50)
        lane = LaneStream()
        try:
            lane.fec(first_codes, first_symbols)
            junction = len(lane)
            lane.fec(second_codes, second_symbols)
            check_framing(lane, "resets")
            check_alignment(lane, [(0, 400), (junction, junction + 400)], "resets")
            lane.header[8] = junction
            return lane
        except (ValueError, ArithmeticError) as problem:
            print(f"resets: seed {seed} rejected ({problem})")
            seed += 1
            if seed > 100:
                raise


def fec_switch():
    """FEC on, off, on, off with dropped symbols, and on again, switched where the receiver does it."""
    codes, symbols = content(hwidth=200, vheight=6, line_symbols=1000, seed=3)
    generator = random.Random(7)
    gap = 37
    sections = [("fec", 3), ("off", 0), ("fec", 3), ("off", gap), ("fec", 4)]
    lane = LaneStream()
    flips = []
    start = 0
    for kind, extra in sections:
        if kind == "fec":
            length = extra * stream.FEC_MESSAGE
            errors = mixed_errors(generator, stream.fec_frame(list(codes[start:start + length])), 0)
            lane.fec(codes[start:start + length], symbols[start:start + length], errors)
            flips.append(len(lane) - stream.FEC_BLOCK + 250)
        else:
            length = 2 * OFF_BLOCK + extra
            first = len(lane)
            lane.plain(codes[start:start + length], symbols[start:start + length])
            lane.lead_in(codes[:start + length])
            flips.append(first + OFF_BLOCK + 250)
        start += length
    if start > len(codes):
        raise ValueError("fec_switch: content too short")

    # the bench flips cfg_fec_en when it releases these symbols, mid-block before each switch
    for i, flip in enumerate(flips[:-1]):
        lane.header[2 + i] = flip
    check_framing(lane, "fec_switch")
    check_alignment(lane, [(0, 400)], "fec_switch")
    return lane


def align():
    _, symbols = content(hwidth=16, vheight=540, line_symbols=80)
    codes, symbols = recode(symbols, 4)
    lane = LaneStream()
    lane.plain(codes, symbols)
    check_framing(lane, "align")
    check_alignment(lane, [(0, 400)], "align")
    slips = choose_slips(lane, (3, 13, 7), 30000, 1500)
    for i, (index, amount) in enumerate(slips):
        lane.header[10 + i] = amount << 32 | index
    # the bench turns FEC on before this slip, so the aligner must hold its boundary through it
    index, end = choose_fec_slip(lane, slips[-1][0] + 3000, 3)
    lane.header[13] = 3 << 32 | index
    lane.header[14] = end
    if end + 4000 > len(lane):
        raise ValueError("align: stream too short after the FEC slip")
    return lane


def fifo():
    _, symbols = content(hwidth=48, vheight=28, line_symbols=256)
    codes, symbols = recode(symbols, 4)
    lane = LaneStream()
    lane.plain(codes, symbols)
    check_framing(lane, "fifo")
    check_alignment(lane, [(0, 400)], "fifo")
    return lane


def disparity(seed=11):
    """Code and disparity errors on data and control symbols, with SR in place of every fourth BS."""
    _, symbols = content(hwidth=48, vheight=20, line_symbols=256)
    codes, symbols = recode(symbols, 4)
    sent = scrambler.scramble(symbols)
    running = []
    rd = -1
    for code in codes:
        running.append(rd)
        rd = code8b10b.decode(code, rd)[4]

    generator = random.Random(seed)
    candidates = [i for i in range(1200, len(codes) - 1200) if symbols[i] not in (K28_5, K28_0)]
    controls = [i for i in candidates if symbols[i] & K_FLAG]
    errors = {}
    counts = {"code": 0, "disparity": 0, "control": 0}
    while counts["code"] < 24 or counts["disparity"] < 24:
        index = generator.choice(controls if generator.random() < 0.3 else candidates)
        if any(abs(index - other) < 3 for other in errors):
            continue
        code = codes[index]
        if generator.random() < 0.5:
            kind = "disparity"
            value = code8b10b.encode(sent[index], -running[index])[0]
            if value == code:
                continue
        else:
            kind = "code"
            value = code ^ generator.randrange(1, 1024)
            if code8b10b.is_valid(value):
                continue
        if counts[kind] == 24 or value == stream.PM_CODE or value in MARKER_CODES:
            continue
        if misaligned_comma(codes, index, value):
            continue
        counts[kind] += 1
        counts["control"] += bool(symbols[index] & K_FLAG)
        errors[index] = code ^ value

    lane = LaneStream()
    lane.plain(codes, symbols, errors)
    check_framing(lane, "disparity")
    check_alignment(lane, [(0, 400)], "disparity")
    print(f"disparity: {counts}")
    return lane


def sequence_slips(lane, starts, first, spacing, offset, count=2):
    """Slips inside a BS BF BF BS after which a locked aligner moves on the opening BS of a later
    sequence, with that BS first in its pair. The bench slips at the first word end at or after the
    symbol after the opening BS, with the stream's first bit at word bit offset."""
    bits = lane.bits()
    bs_codes = {code8b10b.encode(K28_5, rd)[0] for rd in (-1, 1)}
    opening = {start for start in starts if lane.code[start] in bs_codes}
    slips = []
    shift = 0
    index = first
    for _ in range(count):
        found = None
        for start in starts[:-3]:
            if start < index or start not in opening:
                continue
            slip_at = 10 * start + 10
            splice = slip_at + (-offset - shift - slip_at) % 20
            low = 10 * (start - 1200)
            for amount in range(1, 20):
                if amount == 10:
                    continue
                received = bits[low:splice] + bits[splice - amount:splice - amount + 6000]
                events = aligner(comma_positions(received), 0, 10)
                relocks = [position for kind, position in events if kind == "relock"]
                if not events or events[0][0] != "lock" or events[0][1] >= splice - low or not relocks:
                    continue
                position = relocks[0] + low - amount
                word_bit = (position + offset + shift + amount) % 20
                if position % 10 == 0 and position // 10 in opening and word_bit < 10:
                    found = (start + 1, amount, position // 10)
                    break
            if found:
                break
        if found is None:
            raise ValueError("marker: no slip moves the aligner on an opening BS first in its pair")
        slips.append(found[:2])
        shift += found[1]
        index = found[2] + spacing
    return slips


def marker():
    """FEC off with enhanced framing: every line starts with BS BF BF BS, every fourth with SR BF BF SR."""
    _, symbols = content(hwidth=48, vheight=140, line_symbols=256, enhanced_framing=True)
    starts = [i for i, symbol in enumerate(symbols)
              if symbol in (K28_5, K28_0) and not (symbols[i - 2:i] == [stream.BF, stream.BF]
                                                   and symbols[i - 3] in (K28_5, K28_0))]
    symbols = list(symbols)
    for ordinal, index in enumerate(starts):
        code = K28_0 if ordinal % 4 == 3 else K28_5
        symbols[index] = symbols[index + 3] = code
    codes, _ = code8b10b.encode_stream(scrambler.scramble(symbols))
    lane = LaneStream()
    lane.plain(codes, symbols)
    sequences = [i for i in starts if symbols[i + 1:i + 4] == [stream.BF, stream.BF, symbols[i]]]
    if sequences != starts or min(b - a for a, b in zip(starts, starts[1:])) < 60:
        raise ValueError("marker: lines do not start with whole sequences 60 symbols apart")
    # the commas of a sequence lie 30 bits apart, so only an aligner that compares by symbol phase locks
    events = aligner(comma_positions(lane.bits()), 0, 10)
    if len(events) != 1 or events[0][1] >= 4000:
        raise ValueError(f"marker: aligner gives {events}")
    # the searches and link resets of the run end before symbol 29000
    for number, (index, amount) in enumerate(sequence_slips(lane, starts, 30000, 1000, 7)):
        lane.header[10 + number] = amount << 32 | index
    return lane


def running_disparity(codes, rd=-1):
    """The transmitter's running disparity before each code group."""
    running = []
    for code in codes:
        running.append(rd)
        rd = code8b10b.decode(code, rd)[4]
    return running


# whether the transmitter's disparity must change across the FEC block that each hunt drops
HUNT_TURNS = (True, False, True, True)


def resume_stream(codes, symbols):
    running = running_disparity(codes)

    def turns(hunt):
        return running[hunt] != running[hunt + stream.FEC_MESSAGE]

    lane = LaneStream()
    lane.scrambled = False
    flips = []

    # An even number of FEC blocks in every section keeps the markers at one phase modulo 20 bits.
    start = 4 * stream.FEC_MESSAGE
    lane.fec(codes[:start], symbols[:start])
    flips.append(len(lane) - stream.FEC_BLOCK + 250)

    # 3 to 6 plain blocks, cfg_fec_en rising in the last, then two FEC blocks of which the hunt drops the first
    for turn in HUNT_TURNS:
        counts = [count for count in range(3, 7) if turns(start + count * OFF_BLOCK) == turn]
        if not counts:
            raise ValueError(f"no plain run of 3 to 6 blocks gives a hunt with turn {turn}")
        count = counts[0]
        first = len(lane)
        end = start + count * OFF_BLOCK
        lane.plain(codes[start:end], symbols[start:end])
        flips.append(first + (count - 1) * OFF_BLOCK + 250)
        start = end + 2 * stream.FEC_MESSAGE
        lane.fec(codes[end:start], symbols[end:start])
        flips.append(len(lane) - stream.FEC_BLOCK + 250)

    # A hunt that cfg_fec_en ends before any PM. The symbol released when the fall is registered may be
    # dropped or may start the FEC-off block, so the disparity must have changed before both.
    first = len(lane)
    hunt = start + 3 * OFF_BLOCK
    flips.append(first + 2 * OFF_BLOCK + 250)
    cut = next((i for i in range(hunt + 100, hunt + 450)
                if running[i] != running[hunt] and running[i + 1] != running[hunt]), None)
    if cut is None:
        raise ValueError("no place to end the hunt after a change of disparity")
    flips.append(first + cut - start)
    end = cut + 1 + 3 * OFF_BLOCK
    flips.append(first + cut + 1 - start + 2 * OFF_BLOCK + 250)
    lane.plain(codes[start:end], symbols[start:end])

    # back to FEC for good
    start = end + 2 * stream.FEC_MESSAGE
    if start > len(codes):
        raise ValueError("content too short")
    lane.fec(codes[end:start], symbols[end:start])

    for i, flip in enumerate(flips):
        lane.header[2 + i] = flip
    return lane


def fec_resume(seed=1):
    """FEC switched off for 3 to 6 plain blocks and on again, four times, with one disparity chain through
    every symbol, so each hunt drops a whole FEC block. Then a hunt that cfg_fec_en ends early."""
    while True:
        codes, symbols = content(hwidth=200, vheight=16, line_symbols=1000, fec=True, scramble=False, seed=seed)
        try:
            lane = resume_stream(codes, symbols)
            parity = [code for code, flags in zip(lane.code, lane.flags) if flags & PARITY]
            if set(parity) & MARKER_CODES:
                raise ValueError("a parity symbol takes a marker's code group")
            check_framing(lane, "fec_resume")
            check_alignment(lane, [(0, 400)], "fec_resume")
            return lane
        except ValueError as problem:
            print(f"fec_resume: seed {seed} rejected ({problem})")
            seed += 1
            if seed > 100:
                raise


# data symbols whose sub-blocks are both neutral, so they set no running disparity
NEUTRAL_SYMBOLS = (D(11, 2), D(5, 6), D(19, 1), D(26, 5))


def relock(seed=1):
    """FEC on, 256-symbol lines, no scrambling. Where the transmitter starts a block at positive disparity,
    M0 is a neutral data symbol, and M1 as well in every third such block."""
    while True:
        _, symbols = content(hwidth=48, vheight=150, line_symbols=256, fec=True, scramble=False, seed=seed)
        symbols = list(symbols)
        codes = []
        changed = []
        rd = -1
        for index in range(len(symbols)):
            if (index % stream.FEC_MESSAGE == 0 and rd > 0
                    and not (symbols[index] | symbols[index + 1]) & K_FLAG):
                for offset in range(2 if len(changed) % 3 == 2 else 1):
                    symbols[index + offset] = NEUTRAL_SYMBOLS[(len(changed) + offset) % len(NEUTRAL_SYMBOLS)]
                changed.append(index)
            code, rd = code8b10b.encode(symbols[index], rd)
            codes.append(code)

        lane = LaneStream()
        lane.scrambled = False
        try:
            lane.fec(codes, symbols)
            check_framing(lane, "relock")
            check_alignment(lane, [(0, 400)], "relock")
            print(f"relock: {len(changed)} of {len(codes) // stream.FEC_MESSAGE} blocks start with a neutral symbol")
            return lane
        except ValueError as problem:
            print(f"relock: seed {seed} rejected ({problem})")
            seed += 1
            if seed > 100:
                raise


def decode_table():
    lines = []
    for rd in (-1, 1):
        for code in range(1024):
            data, is_k, code_error, disparity_error, new_rd = code8b10b.decode(code, rd)
            word = data | is_k << 8 | code_error << 9 | disparity_error << 10 | (new_rd > 0) << 11
            lines.append(f"{word:03x}")
    (OUT / "decode_8b10b.hex").write_text("\n".join(lines) + "\n")


def key_bytes():
    lines = [f"{key:02x}" for key in scrambler.key_bytes(32)]
    (OUT / "scrambler_keys.hex").write_text("\n".join(lines) + "\n")


CASES = {"workload": workload, "fec_errors": fec_errors, "latency": latency, "resets": resets,
         "fec_switch": fec_switch, "align": align, "fifo": fifo, "disparity": disparity, "marker": marker,
         "fec_resume": fec_resume, "relock": relock}


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    decode_table()
    key_bytes()
    for name in sys.argv[1:] or CASES:
        lane = CASES[name]()
        lane.write(name)
        corrected = sum(1 for flags in lane.flags if flags & CORRECTED)
        uncorrectable = sum(1 for flags in lane.flags if flags & UNCORRECTABLE)
        print(f"{name}: {len(lane)} code groups, {corrected} corrected and {uncorrectable} uncorrectable codewords")


if __name__ == "__main__":
    main()
