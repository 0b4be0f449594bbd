# Ordered sets, blocks and lane words
"""Symbols, ordered sets and 128b/130b blocks, lane words with their tags, and
line bits at both encodings.

An 8b/10b stream is a list of symbols (byte, is_control). A 128b/130b stream
is a list of blocks (header, symbols), where header bit 0 is the first bit on
the wire. A lane word is a pair (tag, data) with symbol n in data bits
8n+7:8n.
"""

from . import line_code
from .line_code import COM, EIE, FTS, IDL, SKP
from .scrambler import Lfsr

# rate codes
RATE_2G5, RATE_5G, RATE_8G, RATE_16G, RATE_32G = range(5)

# word kinds
DATA, KIND_SKP, EIOS, EIEOS, TS1, TS2, OTHER_OS, IDLE = range(8)

# sync headers, bit 0 first on the wire
HDR_DATA = 0b10
HDR_OS = 0b01

# 128b/130b ordered-set symbols
OS_TS1 = 0x1E
OS_TS2 = 0x2D
OS_SKP = 0xAA
OS_SKP_END = 0xE1
OS_SKP_END_CTL = 0x78
OS_EIOS = 0x66
OS_FTS = 0x55
OS_SDS = 0xE1

TS1_ID = 0x4A
TS2_ID = 0x45
PAD = 0xF7

IDLE_WORD = (0x80 | (IDLE << 4), 0)


def is_8b10b(rate):
    return rate <= RATE_5G


# Rate identifier

def rate_identifier(highest_rate, speed_change=False):
    """Data rate identifier symbol with every rate up to highest_rate."""
    value = 0
    for code in range(min(highest_rate, RATE_32G) + 1):
        value |= 1 << (code + 1)
    if speed_change:
        value |= 0x80
    return value


def requested_rate(identifier, current_rate):
    """Rate code that a TS1/TS2 asks for, or current_rate without speed change."""
    if not identifier & 0x80:
        return current_rate
    for code in range(RATE_32G, -1, -1):
        if identifier & (1 << (code + 1)):
            return code
    return current_rate


# 8b/10b ordered sets

def skp_os(count=3):
    return [(COM, True)] + [(SKP, True)] * count


def eios_8b10b():
    return [(COM, True), (IDL, True), (IDL, True), (IDL, True)]


def eieos_8b10b():
    return [(COM, True)] + [(EIE, True)] * 14 + [(0x4A, False)]


def fts_os():
    return [(COM, True), (FTS, True), (FTS, True), (FTS, True)]


def ts_8b10b(second=False, rate_id=0x02, link=None, lane=None, n_fts=0x20, control=0):
    def number(value):
        return (PAD, True) if value is None else (value, False)

    identifier = TS2_ID if second else TS1_ID
    head = [(COM, True), number(link), number(lane), (n_fts, False), (rate_id, False), (control, False)]
    return head + [(identifier, False)] * 10


def data_symbols(values):
    return [(value & 0xFF, False) for value in values]


def kind_8b10b(symbols, index):
    """Kind of the ordered set whose COM is at index, or DATA."""
    if symbols[index] != (COM, True) or index + 1 >= len(symbols):
        return DATA
    following = symbols[index + 1]
    if following == (SKP, True):
        return KIND_SKP
    if following == (IDL, True):
        return EIOS
    if following == (EIE, True):
        return EIEOS
    if following == (FTS, True):
        return OTHER_OS
    if index + 6 < len(symbols):
        if symbols[index + 6] == (TS1_ID, False):
            return TS1
        if symbols[index + 6] == (TS2_ID, False):
            return TS2
    return OTHER_OS


def skp_set_starts_8b10b(symbols):
    return [i for i in range(len(symbols) - 1)
            if symbols[i] == (COM, True) and symbols[i + 1] == (SKP, True)]


# 128b/130b blocks

def data_block(values):
    assert len(values) == 16
    return (HDR_DATA, [value & 0xFF for value in values])


def skp_block(groups=3, end=OS_SKP_END, tail=(0, 0, 0)):
    """SKP ordered set of 4 * groups SKP symbols, SKP_END and three more."""
    assert 1 <= groups <= 5
    return (HDR_OS, [OS_SKP] * (4 * groups) + [end] + list(tail))


def eios_block():
    return (HDR_OS, [OS_EIOS] * 16)


def eieos_block(rate=RATE_8G):
    run = {RATE_8G: 1, RATE_16G: 2}.get(rate, 4)
    return (HDR_OS, [0x00 if (i // run) % 2 == 0 else 0xFF for i in range(16)])


def ts_block(second=False, rate_id=0x0E, link=PAD, lane=PAD, n_fts=0x20, control=0):
    identifier = TS2_ID if second else TS1_ID
    first = OS_TS2 if second else OS_TS1
    return (HDR_OS, [first, link, lane, n_fts, rate_id, control] + [identifier] * 10)


def block_kind(block):
    header, symbols = block
    if header == HDR_DATA:
        return DATA
    first = symbols[0]
    if first == OS_SKP:
        return KIND_SKP
    if first == OS_EIOS:
        return EIOS
    if first == 0x00:
        return EIEOS
    if first == OS_TS1:
        return TS1
    if first == OS_TS2:
        return TS2
    return OTHER_OS


# Lane words

def _pack(symbols):
    data = 0
    for n, byte in enumerate(symbols):
        data |= byte << (8 * n)
    return data


def unpack(data):
    return [(data >> (8 * n)) & 0xFF for n in range(4)]


def make_tag(kind, low, valid=True):
    return (0x80 if valid else 0) | (kind << 4) | low


def tag_kind(tag):
    return (tag >> 4) & 7


def tag_valid(tag):
    return bool(tag >> 7)


def words_from_symbols(symbols):
    """Pack an 8b/10b symbol stream into lane words. A partial tail is dropped."""
    words = []
    for start in range(0, len(symbols) - 3, 4):
        group = symbols[start:start + 4]
        kind = DATA
        for n in range(4):
            found = kind_8b10b(symbols, start + n)
            if found != DATA:
                kind = found
                break
        flags = sum(int(control) << n for n, (_, control) in enumerate(group))
        words.append((make_tag(kind, flags), _pack([byte for byte, _ in group])))
    return words


def symbols_from_words(words):
    symbols = []
    for tag, data in words:
        if not tag_valid(tag) or tag_kind(tag) == IDLE:
            continue
        for n, byte in enumerate(unpack(data)):
            symbols.append((byte, bool((tag >> n) & 1)))
    return symbols


def words_from_blocks(blocks):
    words = []
    for block in blocks:
        header, symbols = block
        kind = block_kind(block)
        for start in range(0, len(symbols), 4):
            low = (8 if start == 0 else 0) | header
            words.append((make_tag(kind, low), _pack(symbols[start:start + 4])))
    return words


def blocks_from_words(words):
    blocks = []
    for tag, data in words:
        if not tag_valid(tag) or tag_kind(tag) == IDLE:
            continue
        if tag & 8:
            blocks.append((tag & 3, []))
        blocks[-1][1].extend(unpack(data))
    return blocks


# Scrambling

def scramble_block(block, lfsr):
    """Scramble or descramble one block in place of the line; XOR is its own inverse."""
    header, symbols = block
    kind = block_kind(block)
    if header == HDR_OS and kind == KIND_SKP:
        return (header, list(symbols))
    out = []
    for index, symbol in enumerate(symbols):
        key = lfsr.key_byte()
        scrambled = header == HDR_DATA or (kind in (TS1, TS2) and index >= 1)
        out.append(symbol ^ key if scrambled else symbol)
    if header == HDR_OS and kind == EIEOS:
        lfsr.reseed()
    return (header, out)


# Line bits

def blocks_to_bits(blocks, lane_number):
    lfsr = Lfsr(lane_number)
    bits = []
    for block in blocks:
        header, symbols = scramble_block(block, lfsr)
        bits += [header & 1, header >> 1]
        for symbol in symbols:
            bits += [(symbol >> i) & 1 for i in range(8)]
    return bits


def bits_to_blocks(bits, lane_number):
    """Parse aligned line bits into descrambled blocks, following SKP sets of any length."""
    lfsr = Lfsr(lane_number)
    blocks = []
    position = 0

    def symbol_at(offset):
        return sum(bits[offset + i] << i for i in range(8))

    while position + 130 <= len(bits):
        header = bits[position] | (bits[position + 1] << 1)
        position += 2
        raw = []
        if header == HDR_OS and symbol_at(position) == OS_SKP:
            while True:
                group = [symbol_at(position + 8 * i) for i in range(4)]
                raw += group
                position += 32
                if group[0] in (OS_SKP_END, OS_SKP_END_CTL):
                    break
        else:
            raw = [symbol_at(position + 8 * i) for i in range(16)]
            position += 128
        blocks.append(scramble_block((header, raw), lfsr))
    return blocks


def symbols_to_bits(symbols, rd=-1):
    codes, _ = line_code.encode(symbols, rd)
    return line_code.codes_to_bits(codes)


def bits_to_phy_words(bits):
    """Group line bits into 32-bit PHY words, bit 0 first, zero-padded at the end."""
    words = []
    for start in range(0, len(bits), 32):
        chunk = bits[start:start + 32]
        words.append(sum(bit << i for i, bit in enumerate(chunk)))
    return words


def phy_words_to_bits(words):
    return [(word >> i) & 1 for word in words for i in range(32)]
