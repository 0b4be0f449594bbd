# Model tests of release 1.5: SKP repair at an even split of the active lanes
import importlib

import pytest

from model_copy import ROOT, lay_model

MODEL_PATCHES = (sorted((ROOT / "eco" / "patches").glob("*.patch")) + [ROOT / "eco" / "release-1.2" / "70-model.patch"]
                 + sorted((ROOT / "eco" / "release-1.3").glob("*.patch"))
                 + sorted((ROOT / "eco" / "release-1.4").glob("*.patch"))
                 + sorted((ROOT / "eco" / "release-1.5").glob("*.patch")))

# The patched copy must exist, or every test here fails at collection.
MODEL_FOLDER = lay_model("model15s", MODEL_PATCHES)
framing = importlib.import_module("model15s.framing")
lane = importlib.import_module("model15s.lane")
line_code = importlib.import_module("model15s.line_code")
top = importlib.import_module("model15s.top")

from model15s.framing import COM, IDLE_WORD, RATE_5G, SKP  # noqa: E402


def flipped(symbol):
    """Every symbol that one flipped line bit makes of symbol, at either running disparity."""
    made = set()
    for rd in (-1, 1):
        for bit in range(10):
            codes, _ = line_code.encode([symbol], rd)
            decoded, _, _ = line_code.decode([codes[0] ^ 1 << bit], rd)
            made.add(decoded[0])
    made.discard(symbol)
    return sorted(made)


# The lane's decoder also reads a COM with its last line bit flipped as a SKP
# (K28.0 with a disparity error), which the table decoder of the model does not.
BROKEN_SKP = flipped((SKP, True))
BROKEN_COM = flipped((COM, True)) + [(SKP, True)]

TWO_LANES = 0x03


def lane_symbols(lane_number, length, lead, tail=None):
    """Data, one SKP ordered set of length SKP symbols, then tail or data, on one lane."""
    data = [((0x20 + 8 * n + lane_number) & 0x7F, False) for n in range(4 + lead)]
    if tail is None:
        tail = [((0x60 + 8 * n + lane_number) & 0x7F, False) for n in range(16)]
    return data + framing.skp_os(length) + list(tail)


def block_rows(length, lead, damage=(), active=TWO_LANES, tail=None):
    """Rows of eight lanes; damage holds (lane, symbol counted from the COM, symbol made)."""
    lanes = []
    for i in range(top.LANES):
        symbols = lane_symbols(i, length, lead, tail)
        for damaged_lane, position, made in damage:
            if damaged_lane == i:
                symbols[4 + lead + position] = made
        lanes.append(framing.words_from_symbols(symbols))
    return [[lanes[i][n] if active >> i & 1 else (0, 0) for i in range(top.LANES)] for n in range(len(lanes[0]))]


def forward(rows, active=TWO_LANES):
    """Write the rows into a buffer at 5 GT/s and read them back; returns the rows read and the read flags."""
    buffer = top.LaneAlignedBuffer(RATE_5G)
    out = []
    flags = []
    for row in rows:
        assert buffer.write(row, active)
        out.append(buffer.read(active))
        flags.append(buffer.going)
    return out, flags


def edited(rows, command, active=TWO_LANES):
    """Every active lane's symbols through its own SKP editor, with command held from the first word."""
    sent = {}
    for i in range(top.LANES):
        if active >> i & 1:
            words = [row[i] for row in rows] + [IDLE_WORD]
            out, _ = lane.edit_stream(words, {0: command}, RATE_5G)
            sent[i] = framing.symbols_from_words(out)
    return sent


def symbols_of(rows, active=TWO_LANES):
    """The symbols of each active lane, without the word kinds, which the repair leaves as the lane found them."""
    return [[(tag & 0x8F, data) if active >> i & 1 else None for i, (tag, data) in enumerate(row)] for row in rows]


def expected_skp(length, command):
    if command == lane.REMOVE:
        return length - 1 if length >= 2 else length
    return length + 1 if length <= 4 else length


CASES = [(length, position) for length in range(1, 6) for position in range(length + 1)]


# Two active lanes

@pytest.mark.parametrize("length, position", CASES)
@pytest.mark.parametrize("damaged_lane", [0, 1])
@pytest.mark.parametrize("lead", [0, 1, 2, 3])
@pytest.mark.parametrize("command", [lane.REMOVE, lane.ADD])
def test_two_lanes_edit_a_damaged_set_alike(length, position, damaged_lane, lead, command):
    clean = edited(block_rows(length, lead), command)
    broken = BROKEN_COM if position == 0 else BROKEN_SKP
    for made in broken:
        rows, _ = forward(block_rows(length, lead, [(damaged_lane, position, made)]))
        sent = edited(rows, command)
        assert len(sent[0]) == len(sent[1]) == len(clean[0]), made
        for i in sent:
            assert sent[i].count((SKP, True)) == expected_skp(length, command), (i, made)
            differ = [n for n in range(len(sent[i])) if sent[i][n] != clean[i][n]]
            # A COM against any other symbol than SKP moves no start, so it is sent as received.
            if i == damaged_lane and position == 0 and made != (SKP, True):
                assert differ == [4 + lead], (i, made)
            else:
                assert differ == [], (i, made)
    print(f"x2, {length} SKP, symbol {position} broken on lane {damaged_lane}, lead {lead}: "
          f"{len(broken)} damaged symbols, every lane sends {expected_skp(length, command)} SKP")


@pytest.mark.parametrize("length", range(1, 6))
def test_reference_lane_count_follows_the_repair(length):
    _, clean = forward(block_rows(length, 2))
    for position, made in [(0, (SKP, True))] + [(p, BROKEN_SKP[0]) for p in range(1, length + 1)]:
        _, flags = forward(block_rows(length, 2, [(0, position, made)]))
        assert [f.parity_after for f in flags] == [f.parity_after for f in clean], position
        assert [f.starts for f in flags] == [f.starts for f in clean], position
    print(f"{length} SKP: the top counts the set where lane 0 lost the COM or any SKP")


@pytest.mark.parametrize("lead", range(4))
def test_com_that_reads_as_skp_is_repaired(lead):
    clean = block_rows(4, lead)
    for damaged_lane in (0, 1):
        out, _ = forward(block_rows(4, lead, [(damaged_lane, 0, (SKP, True))]))
        assert symbols_of(out) == symbols_of(clean), damaged_lane
    print(f"lead {lead}: a COM read as SKP on one of two lanes leaves as COM")


# Any number of active lanes

SPLITS = [
    (0x01, ()),
    (0x03, (1,)),
    (0x0C, (2,)),
    (0x81, (0,)),
    (0x0F, (0, 3)),
    (0xF0, (5, 6)),
    (0xFF, (1, 2, 4, 7)),
]


@pytest.mark.parametrize("active, damaged", SPLITS)
@pytest.mark.parametrize("length, position", CASES)
@pytest.mark.parametrize("command", [lane.REMOVE, lane.ADD])
def test_even_split_is_decided_toward_the_set(active, damaged, length, position, command):
    made = (SKP, True) if position == 0 else BROKEN_SKP[-1]
    clean = block_rows(length, 1, active=active)
    out, _ = forward(block_rows(length, 1, [(i, position, made) for i in damaged], active), active)
    assert symbols_of(out, active) == symbols_of(clean, active)
    sent = edited(out, command, active)
    assert len({(len(s), s.count((SKP, True))) for s in sent.values()}) == 1
    print(f"active {active:02x}, {length} SKP, symbol {position} broken on lanes {damaged}: repaired")


def test_one_lane_is_left_as_received():
    rows = block_rows(3, 1, [(0, 2, BROKEN_SKP[0])], 0x01)
    out, _ = forward(rows, 0x01)
    assert out == rows
    print("x1: a lane alone has no other lane to repair it from")


@pytest.mark.parametrize("active", [0x07, 0xFF])
def test_one_damaged_lane_of_many_is_outvoted(active):
    clean = block_rows(3, 1, active=active)
    out, _ = forward(block_rows(3, 1, [(1, 2, BROKEN_SKP[0])], active), active)
    assert symbols_of(out, active) == symbols_of(clean, active)
    print(f"active {active:02x}: the majority repairs one lane as before")


# SKP symbols that a line error made outside a set

@pytest.mark.parametrize("active, damaged", [(0x03, 1), (0x03, 0), (0x0F, 2)])
@pytest.mark.parametrize("position", [-3, -2, 7, 12])
def test_skp_made_in_data_stays_on_its_lane(active, damaged, position):
    rows = block_rows(2, 1, [(damaged, position, (SKP, True))], active)
    out, _ = forward(rows, active)
    assert out == rows
    print(f"active {active:02x}: a SKP made at {position} symbols from the COM on lane {damaged} is not copied")


@pytest.mark.parametrize("length", range(1, 6))
@pytest.mark.parametrize("damaged_lane", [0, 1])
@pytest.mark.parametrize("command", [lane.REMOVE, lane.ADD])
def test_skp_made_after_a_set_is_copied(length, damaged_lane, command):
    out, _ = forward(block_rows(length, 2, [(damaged_lane, length + 1, (SKP, True))]))
    for i in (0, 1):
        assert framing.symbols_from_words([row[i] for row in out])[6 + length + 1] == (SKP, True)
    sent = edited(out, command)
    assert len(sent[0]) == len(sent[1])
    assert sent[0].count((SKP, True)) == sent[1].count((SKP, True)) == expected_skp(length + 1, command)
    print(f"{length} SKP and a SKP made after it on lane {damaged_lane}: both lanes send "
          f"{expected_skp(length + 1, command)} SKP")


@pytest.mark.parametrize("length", range(1, 6))
@pytest.mark.parametrize("damaged_lane", [0, 1])
def test_com_of_the_next_set_read_as_skp(length, damaged_lane):
    tail = framing.skp_os(2) + framing.data_symbols(range(0x40, 0x50))
    clean = block_rows(length, 3, tail=tail)
    out, _ = forward(block_rows(length, 3, [(damaged_lane, length + 1, (SKP, True))], tail=tail))
    assert symbols_of(out) == symbols_of(clean)
    print(f"{length} SKP and a set behind it whose COM reads as SKP on lane {damaged_lane}: repaired")


def with_symbol_0(word, symbol):
    tag, data = word
    byte, control = symbol
    return (tag & ~1 | int(control), data & ~0xFF | byte)


def test_marker_clears_the_last_symbol():
    # The set ends in symbol 3 of word 1, so an even split at symbol 0 of word 2 is decided by it.
    rows = block_rows(3, 0)
    rows[2] = [with_symbol_0(rows[2][0], (SKP, True)), with_symbol_0(rows[2][1], (0x00, False))] + rows[2][2:]
    out, _ = forward(rows)
    assert out[2][1] == with_symbol_0(rows[2][1], (SKP, True))
    rows.insert(2, [IDLE_WORD if TWO_LANES >> i & 1 else (0, 0) for i in range(top.LANES)])
    out, _ = forward(rows)
    assert out[3] == rows[3]
    print("an even split at symbol 0 follows the last row's symbol 3, and an IDLE marker clears it")
