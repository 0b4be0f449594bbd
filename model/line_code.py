# 8b/10b line code
"""8b/10b encoding and decoding with running disparity.

A 10-bit code is an int whose bit 0 is code bit 'a', the first bit on the
wire. Running disparity is -1 or +1. A symbol is a pair (byte, is_control).
"""

# 5b/6b codes, abcdei, at negative running disparity
_CODE_6B = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
_CODE_6B_K28 = "001111"

# 3b/4b codes, fghj, at negative running disparity
_CODE_4B_DATA = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
_CODE_4B_ALT7 = "0111"
_CODE_4B_CONTROL = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]

CONTROL_SYMBOLS = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)

COM = 0xBC
SKP = 0x1C
IDL = 0x7C
FTS = 0x3C
EIE = 0xFC


def _bits(text):
    return [int(c) for c in text]


def _invert(bits):
    return [1 - b for b in bits]


def _disparity(bits):
    return 2 * sum(bits) - len(bits)


def _block_for_rd(bits, rd):
    # The tables hold the code for negative disparity. Unbalanced blocks and
    # the two balanced exceptions (000111 and 0011 forms) flip at positive.
    special = "".join(map(str, bits)) in ("111000", "1100")
    if rd > 0 and (_disparity(bits) != 0 or special):
        return _invert(bits)
    return bits


def _next_rd(bits, rd):
    d = _disparity(bits)
    if d > 0:
        return 1
    if d < 0:
        return -1
    return rd


def _to_int(bits):
    value = 0
    for i, b in enumerate(bits):
        value |= b << i
    return value


def encode_symbol(byte, control, rd):
    """Return (code, new_rd) for one symbol."""
    x = byte & 0x1F
    y = byte >> 5
    if control:
        if byte not in CONTROL_SYMBOLS:
            raise ValueError(f"K{x}.{y} is not a control symbol")
        six = _bits(_CODE_6B_K28 if x == 28 else _CODE_6B[x])
    else:
        six = _bits(_CODE_6B[x])
    six = _block_for_rd(six, rd)
    rd = _next_rd(six, rd)

    # pick the 4b block for the disparity left by the 6b block
    if control:
        four = _bits(_CODE_4B_CONTROL[y])
        if rd > 0:
            four = _invert(four)
    else:
        alternate = y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14)))
        four = _bits(_CODE_4B_ALT7 if alternate else _CODE_4B_DATA[y])
        four = _block_for_rd(four, rd)
    rd = _next_rd(four, rd)
    return _to_int(six + four), rd


def _build_decode_table():
    table = {}
    for rd in (-1, 1):
        for byte in range(256):
            code, _ = encode_symbol(byte, False, rd)
            table[(rd, code)] = (byte, False)
        for byte in CONTROL_SYMBOLS:
            code, _ = encode_symbol(byte, True, rd)
            table[(rd, code)] = (byte, True)
    return table


_DECODE = _build_decode_table()


def _code_rd(code, rd):
    six = [(code >> i) & 1 for i in range(6)]
    four = [(code >> i) & 1 for i in range(6, 10)]
    return _next_rd(four, _next_rd(six, rd))


def decode_symbol(code, rd):
    """Return (byte, control, new_rd, code_error, disparity_error)."""
    new_rd = _code_rd(code, rd)
    if (rd, code) in _DECODE:
        byte, control = _DECODE[(rd, code)]
        return byte, control, new_rd, False, False
    if (-rd, code) in _DECODE:
        byte, control = _DECODE[(-rd, code)]
        return byte, control, new_rd, False, True
    return 0, False, new_rd, True, False


def encode(symbols, rd=-1):
    """Encode a list of (byte, control); return (codes, final_rd)."""
    codes = []
    for byte, control in symbols:
        code, rd = encode_symbol(byte, control, rd)
        codes.append(code)
    return codes, rd


def decode(codes, rd=-1):
    """Decode a list of codes; return (symbols, errors, final_rd)."""
    symbols = []
    errors = 0
    for code in codes:
        byte, control, rd, code_error, disparity_error = decode_symbol(code, rd)
        symbols.append((byte, control))
        errors += int(code_error or disparity_error)
    return symbols, errors, rd


def codes_to_bits(codes):
    return [(code >> i) & 1 for code in codes for i in range(10)]


def bits_to_codes(bits):
    return [_to_int(bits[i:i + 10]) for i in range(0, len(bits) - 9, 10)]


def find_comma(bits):
    """First bit offset of a K28.5 code of either disparity, or None."""
    targets = {encode_symbol(COM, True, -1)[0], encode_symbol(COM, True, 1)[0]}
    for offset in range(len(bits) - 9):
        if _to_int(bits[offset:offset + 10]) in targets:
            return offset
    return None
