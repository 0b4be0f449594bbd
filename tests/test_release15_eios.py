# Model tests of release 1.5: an EIOS behind another set in its word
import importlib

import pytest

from model_copy import ROOT, lay_model

MODEL_PATCHES = (sorted((ROOT / "eco" / "patches").glob("*.patch")) + [ROOT / "eco" / "release-1.2" / "70-model.patch"]
                 + sorted((ROOT / "eco" / "release-1.3").glob("*.patch"))
                 + sorted((ROOT / "eco" / "release-1.4").glob("*.patch"))
                 + sorted((ROOT / "eco" / "release-1.5").glob("*.patch")))

# The patched copy must exist, or every test here fails at collection.
MODEL_FOLDER = lay_model("model15e", MODEL_PATCHES)
framing = importlib.import_module("model15e.framing")
lane = importlib.import_module("model15e.lane")
line_code = importlib.import_module("model15e.line_code")

from model15e.framing import COM, EIOS, IDL, RATE_2G5, RATE_5G  # noqa: E402

EIOS_SYMBOLS = [(COM, True), (IDL, True), (IDL, True), (IDL, True)]

# TS1 symbols ahead of the set, so that the set's COM is symbol offset of word 2
LEAD = 8


def stream(offset, preceding, eios=None, count=1):
    """TS1 symbols, the set preceding with its COM in symbol offset of a word, EIOS and data."""
    lead = [(framing.TS1_ID, False)] * (LEAD + offset)
    return lead + list(preceding) + list(eios or EIOS_SYMBOLS) * count + framing.data_symbols(range(0x50, 0x58))


def eios_com(offset, preceding):
    return LEAD + offset + len(preceding)


def kinds(words):
    return [framing.tag_kind(tag) for tag, _ in words]


def flipped_line(symbols, position, bit):
    """Decode symbols after one line bit of symbol position is flipped."""
    codes, _ = line_code.encode(symbols, -1)
    codes[position] ^= 1 << bit
    decoded, errors, _ = line_code.decode(codes, -1)
    return decoded, errors


# Every place of a SKP set of one to five SKP ahead of the EIOS
SKP_CASES = [(length, offset) for length in range(1, 6) for offset in range(4)]


def shares_word(length, offset):
    return offset + 1 + length < 4


# 8b/10b

@pytest.mark.parametrize("length, offset", SKP_CASES)
def test_eios_behind_a_skp_set(length, offset):
    preceding = framing.skp_os(length)
    symbols = stream(offset, preceding)
    words = framing.words_from_symbols(symbols)
    com = eios_com(offset, preceding)
    assert kinds(words)[com // 4] == EIOS
    assert kinds(words).count(EIOS) == 1
    assert framing.symbols_from_words(words) == symbols[:4 * len(words)]
    where = "in the word of the SKP set" if shares_word(length, offset) else "in a word of its own"
    print(f"{length} SKP, set COM in symbol {offset}: the EIOS COM in symbol {com % 4} {where} gives kind EIOS")


@pytest.mark.parametrize("length, offset", [case for case in SKP_CASES if shares_word(*case)])
def test_eios_with_a_broken_com_behind_a_skp_set(length, offset):
    preceding = framing.skp_os(length)
    clean = stream(offset, preceding)
    reference = framing.words_from_symbols(clean)
    com = eios_com(offset, preceding)
    for bit in range(10):
        symbols, errors = flipped_line(clean, com, bit)
        assert symbols[com] != (COM, True) and errors >= 1
        words = framing.words_from_symbols(symbols)
        assert kinds(words)[com // 4] == EIOS, bit
        assert words == reference, bit
    print(f"{length} SKP, set COM in symbol {offset}: every one-bit flip of the EIOS COM still gives an EIOS, "
          f"and the COM is written again")


@pytest.mark.parametrize("broken", [1, 2, 3])
def test_eios_with_a_broken_idl_behind_a_skp_set(broken):
    for length, offset in SKP_CASES:
        eios = list(EIOS_SYMBOLS)
        eios[broken] = (0x4A, False)
        preceding = framing.skp_os(length)
        words = framing.words_from_symbols(stream(offset, preceding, eios))
        com = eios_com(offset, preceding)
        assert kinds(words)[com // 4] == EIOS, (length, offset)
        assert framing.unpack(words[com // 4][1])[com % 4] == COM
    print(f"IDL {broken} broken: the word of the EIOS COM carries EIOS behind every SKP set")


def test_second_eios_at_5g():
    preceding = framing.skp_os(1)
    for offset in range(2):
        words = framing.words_from_symbols(stream(offset, preceding, count=2))
        com = eios_com(offset, preceding)
        assert kinds(words)[com // 4] == EIOS
        assert kinds(words).count(EIOS) == 2
    print("both EIOS of the 5 GT/s sequence carry EIOS, the first in the word of the SKP set")


def test_symbol_inside_an_eios_is_left_as_it_came():
    # An EIOS with its second IDL broken, then IDL symbols on the idle line. The
    # broken IDL has three IDL behind it but lies inside the EIOS found at the COM.
    eios = [(COM, True), (IDL, True), (0x4A, False), (IDL, True)]
    symbols = [(framing.TS1_ID, False)] * LEAD + eios + [(IDL, True)] * 2 + framing.data_symbols(range(6))
    words = framing.words_from_symbols(symbols)
    assert kinds(words)[2] == EIOS
    assert framing.symbols_from_words(words) == symbols[:4 * len(words)]
    print("the broken IDL of an EIOS is not written as a COM")


@pytest.mark.parametrize("length", [1, 2])
@pytest.mark.parametrize("command", [lane.ADD, lane.REMOVE])
def test_skp_set_that_shares_the_eios_word_takes_its_edit(length, command):
    preceding = framing.skp_os(length)
    for offset in range(4 - 1 - length):
        symbols = stream(offset, preceding)
        out = lane.retime_8b10b(symbols, {0: command})
        allowed = length >= 2 if command == lane.REMOVE else length <= 4
        change = 0 if not allowed else (1 if command == lane.ADD else -1)
        assert lane.skp_lengths_8b10b(out) == [length + change], offset
        com = eios_com(offset, preceding) + change
        assert out[com:com + 4] == EIOS_SYMBOLS, offset
    print(f"{length} SKP in the EIOS word, {'add' if command == lane.ADD else 'remove'}: the set is edited")


@pytest.mark.parametrize("rate", [RATE_2G5, RATE_5G])
@pytest.mark.parametrize("length", [1, 2])
def test_broken_com_behind_a_skp_set_leaves_as_a_whole_eios(rate, length):
    preceding = framing.skp_os(length)
    offset = 0
    clean = stream(offset, preceding)
    clean_bits = framing.symbols_to_bits(clean)
    expected = lane.retime_bits(clean_bits, rate, 0, {})
    com = eios_com(offset, preceding)
    for bit in range(10):
        bits = list(clean_bits)
        bits[10 * com + bit] ^= 1
        assert lane.retime_bits(bits, rate, 0, {}) == expected, bit
    print(f"{length} SKP ahead: the transmit bits of a stream whose EIOS lost its COM equal those of the whole stream")


# 128b/130b

@pytest.mark.parametrize("groups", range(1, 6))
def test_eios_block_behind_a_skp_block(groups):
    # Every block is a set of its own, so the EIOS never shares a word with another set.
    blocks = [framing.skp_block(groups), framing.eios_block(), framing.data_block(list(range(16)))]
    words = framing.words_from_blocks(blocks)
    assert kinds(words)[groups + 1:groups + 5] == [EIOS] * 4
    assert kinds(words).count(EIOS) == 4
    print(f"SKP block of {4 * groups} SKP symbols: the four words of the EIOS block carry EIOS")
