"""ANSI 8b/10b code with running disparity.

A symbol is an int: a data byte 0..255, or 0x100 | byte for a K code (K28.5 is 0x1BC).
A code group is a 10-bit int with bit 0 = a (first on the wire), bits 0..5 = abcdei, 6..9 = fghj.
Running disparity is -1 or +1.
"""

K_FLAG = 0x100


def K(x, y):
    return K_FLAG | (y << 5) | x


def D(x, y):
    return (y << 5) | x


K28_0 = K(28, 0)
K28_1 = K(28, 1)
K28_2 = K(28, 2)
K28_3 = K(28, 3)
K28_4 = K(28, 4)
K28_5 = K(28, 5)
K28_6 = K(28, 6)
K28_7 = K(28, 7)
K23_7 = K(23, 7)
K27_7 = K(27, 7)
K29_7 = K(29, 7)
K30_7 = K(30, 7)
K_CODES = (K28_0, K28_1, K28_2, K28_3, K28_4, K28_5, K28_6, K28_7, K23_7, K27_7, K29_7, K30_7)


def bits(text):
    """Code group from its written form, first character first on the wire ('001111 1010')."""
    text = text.replace(" ", "")
    return sum(int(character) << i for i, character in enumerate(text))


def text(code, width=10):
    digits = "".join(str((code >> i) & 1) for i in range(width))
    return digits[:6] + " " + digits[6:] if width == 10 else digits


# abcdei for RD-, indexed by EDCBA
SIX = [bits(t) for t in (
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011")]
SIX_K28 = bits("001111")

# fghj for RD-, indexed by HGF
FOUR = [bits(t) for t in ("1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110")]
FOUR_A7 = bits("0111")
FOUR_K = [bits(t) for t in ("1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111")]


def _ones(value, width):
    return bin(value & ((1 << width) - 1)).count("1")


def _disparity(value, width):
    return 2 * _ones(value, width) - width


def _sub_block_rd(value, width, rd):
    """Running disparity at the end of a sub-block, computed from the received bits."""
    disparity = _disparity(value, width)
    if disparity > 0:
        return 1
    if disparity < 0:
        return -1
    if width == 6 and value == bits("000111") or width == 4 and value == bits("0011"):
        return 1
    if width == 6 and value == bits("111000") or width == 4 and value == bits("1100"):
        return -1
    return rd


def encode(symbol, rd):
    """Return (code group, new running disparity)."""
    is_k = bool(symbol & K_FLAG)
    x = symbol & 0x1F
    y = (symbol >> 5) & 0x7
    if is_k and symbol not in K_CODES:
        raise ValueError(f"K{x}.{y} is not a valid control code")

    six = SIX_K28 if is_k and x == 28 else SIX[x]
    if rd > 0 and (_disparity(six, 6) != 0 or (x == 7 and not is_k)):
        six ^= 0x3F
    rd = _sub_block_rd(six, 6, rd)

    if is_k:
        four = FOUR_K[y]
        complement = rd > 0
    else:
        four = FOUR[y]
        if y == 7 and (rd < 0 and x in (17, 18, 20) or rd > 0 and x in (11, 13, 14)):
            four = FOUR_A7
        complement = rd > 0 and (_disparity(four, 4) != 0 or y == 3)
    if complement:
        four ^= 0xF
    rd = _sub_block_rd(four, 4, rd)
    return six | (four << 6), rd


def encode_stream(symbols, rd=-1):
    codes = []
    for symbol in symbols:
        code, rd = encode(symbol, rd)
        codes.append(code)
    return codes, rd


_TABLE = {-1: {}, 1: {}}
for _rd in (-1, 1):
    for _symbol in list(range(256)) + list(K_CODES):
        _code, _ = encode(_symbol, _rd)
        _TABLE[_rd][_code] = _symbol
for _code in set(_TABLE[-1]) & set(_TABLE[1]):
    if _TABLE[-1][_code] != _TABLE[1][_code]:
        raise ValueError(f"code group {text(_code)} decodes two ways")


def decode(code, rd):
    """Return (byte, is_k, code_error, disparity_error, new_rd).

    A code group that is no valid group in either column is a code error and gives byte 0,
    is_k False. A valid group from the other column is a disparity error and still decodes.
    The new running disparity always follows from the received sub-blocks.
    """
    code_error = False
    disparity_error = False
    if code in _TABLE[rd]:
        symbol = _TABLE[rd][code]
    elif code in _TABLE[-rd]:
        symbol = _TABLE[-rd][code]
        disparity_error = True
    else:
        symbol = 0
        code_error = True
    new_rd = _sub_block_rd(code & 0x3F, 6, rd)
    new_rd = _sub_block_rd(code >> 6, 4, new_rd)
    return symbol & 0xFF, bool(symbol & K_FLAG), code_error, disparity_error, new_rd


def sets_disparity(code):
    """Whether the running disparity after the code group follows from its own sub-blocks alone."""
    six, four = code & 0x3F, code >> 6
    return _sub_block_rd(four, 4, _sub_block_rd(six, 6, 1)) == _sub_block_rd(four, 4, _sub_block_rd(six, 6, -1))


def is_valid(code):
    return code in _TABLE[-1] or code in _TABLE[1]
