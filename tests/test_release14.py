# Model tests of release 1.4
import importlib
from collections import deque

import pytest

from model_copy import ROOT, lay_model

MODEL_PATCHES = (sorted((ROOT / "eco" / "patches").glob("*.patch")) + [ROOT / "eco" / "release-1.2" / "70-model.patch"]
                 + sorted((ROOT / "eco" / "release-1.3").glob("*.patch"))
                 + sorted((ROOT / "eco" / "release-1.4").glob("*.patch")))

# The patched copy must exist, or every test here fails at collection.
MODEL_FOLDER = lay_model("model14", MODEL_PATCHES)
framing = importlib.import_module("model14.framing")
lane = importlib.import_module("model14.lane")
line_code = importlib.import_module("model14.line_code")
skp = importlib.import_module("model14.skp")
top = importlib.import_module("model14.top")

from model14.framing import (COM, EIOS, HDR_OS, IDL, OS_EIOS, OS_TS1, RATE_2G5, RATE_5G, RATE_8G,  # noqa: E402
                             RATE_16G, RATE_32G, SKP)


# Broken EIOS

EIOS_SYMBOLS = [(COM, True), (IDL, True), (IDL, True), (IDL, True)]


def stream_with_eios(offset, eios=None):
    """8b/10b data, an EIOS whose COM is symbol offset of its word, then data."""
    return (framing.data_symbols(range(0x30, 0x38 + offset)) + list(eios or EIOS_SYMBOLS)
            + framing.data_symbols(range(0x50, 0x58)))


def eios_word(words, offset):
    """Index of the word that holds the EIOS's first symbol."""
    return (8 + offset) // 4


def flipped_line(symbols, position, bit):
    """Decode symbols after one line bit of symbol position is flipped."""
    codes, _ = line_code.encode(symbols, -1)
    codes[position] ^= 1 << bit
    decoded, errors, _ = line_code.decode(codes, -1)
    return decoded, errors


# 8b/10b

@pytest.mark.parametrize("offset", range(4))
def test_eios_with_a_broken_com_8b10b(offset):
    clean = stream_with_eios(offset)
    reference = framing.words_from_symbols(clean)
    com = 8 + offset
    for bit in range(10):
        symbols, errors = flipped_line(clean, com, bit)
        assert symbols[com] != (COM, True) and errors >= 1
        words = framing.words_from_symbols(symbols)
        index = eios_word(words, offset)
        assert framing.tag_kind(words[index][0]) == EIOS, bit
        assert words == reference, bit
    print(f"COM in symbol {offset}: every one-bit flip of the COM still gives an EIOS, and the COM is written again")


@pytest.mark.parametrize("broken", [1, 2, 3])
def test_eios_with_a_broken_idl_8b10b(broken):
    for offset in range(4):
        eios = list(EIOS_SYMBOLS)
        eios[broken] = (0x4A, False)
        words = framing.words_from_symbols(stream_with_eios(offset, eios))
        index = eios_word(words, offset)
        assert framing.tag_kind(words[index][0]) == EIOS
        assert framing.unpack(words[index][1])[offset] == COM
    print(f"IDL {broken} broken: the word of the COM carries EIOS at every offset")


def test_idl_alone_is_no_eios():
    cases = {
        "one IDL after a COM": [(COM, True), (IDL, True), (0x4A, False), (0x4A, False)],
        "two IDL behind data": [(0x4A, False), (IDL, True), (IDL, True), (0x4A, False)],
        "two IDL, no COM": [(0x4A, False), (0x4A, False), (IDL, True), (IDL, True)],
    }
    for name, middle in cases.items():
        words = framing.words_from_symbols(stream_with_eios(0, middle))
        assert EIOS not in [framing.tag_kind(tag) for tag, _ in words], name
        assert framing.symbols_from_words(words)[8:12] == middle, name
    print("IDL without a COM or a second IDL leaves the words as they came")


def test_whole_eios_after_a_whole_one_keeps_its_symbols():
    symbols = framing.data_symbols(range(9)) + EIOS_SYMBOLS + EIOS_SYMBOLS + framing.data_symbols(range(7))
    words = framing.words_from_symbols(symbols)
    assert framing.symbols_from_words(words) == symbols[:4 * len(words)]
    assert [framing.tag_kind(tag) for tag, _ in words].count(EIOS) == 2


@pytest.mark.parametrize("rate", [RATE_2G5, RATE_5G])
def test_broken_com_leaves_as_a_whole_eios(rate):
    clean = stream_with_eios(2)
    clean_bits = framing.symbols_to_bits(clean)
    expected = lane.retime_bits(clean_bits, rate, 0, {})
    for bit in range(10):
        bits = list(clean_bits)
        bits[10 * 10 + bit] ^= 1
        assert lane.retime_bits(bits, rate, 0, {}) == expected, bit
    print("the transmit bits of a stream whose EIOS lost its COM equal those of the whole stream")


# 128b/130b

def eios_stream(block):
    data = framing.data_block(range(16))
    return [data, data, block, data]


@pytest.mark.parametrize("symbol_bit", range(8))
def test_eios_block_with_a_broken_symbol_0(symbol_bit):
    symbols = [OS_EIOS] * 16
    symbols[0] ^= 1 << symbol_bit
    block = (HDR_OS, symbols)
    assert framing.block_kind(block) == EIOS
    words = framing.words_from_blocks([block])
    assert [framing.tag_kind(tag) for tag, _ in words] == [EIOS] * 4
    assert framing.blocks_from_words(words) == [block]


@pytest.mark.parametrize("header", [0b00, 0b11])
def test_eios_block_with_a_damaged_header(header):
    block = (header, [OS_EIOS] * 16)
    assert framing.block_kind(block) == EIOS
    assert framing.block_kind((header, [OS_EIOS] * 3 + [0x67] + [OS_EIOS] * 12)) != EIOS
    print("an EIOS with an invalid header is still an EIOS, a damaged header and symbol both are not")


def test_other_ordered_sets_are_not_eios():
    assert framing.block_kind((HDR_OS, [OS_TS1, OS_EIOS, OS_EIOS, OS_EIOS] + [0x4A] * 12)) == framing.TS1
    assert framing.block_kind((HDR_OS, [0x67, OS_EIOS, 0x67, OS_EIOS] + [OS_EIOS] * 12)) == framing.OTHER_OS
    assert framing.block_kind(framing.data_block([OS_EIOS] * 16)) == framing.DATA


@pytest.mark.parametrize("line_bit", range(10))
def test_broken_eios_block_leaves_as_received(line_bit):
    clean = eios_stream(framing.eios_block())
    bits = framing.blocks_to_bits(clean, 3)
    start = 2 * 130
    bits[start + line_bit] ^= 1
    out = lane.retime_bits(bits, RATE_8G, 3, {})
    assert out == bits
    blocks = framing.bits_to_blocks(bits, 3)
    assert framing.block_kind(blocks[2]) == EIOS
    print(f"line bit {line_bit} of the EIOS flipped: an EIOS, forwarded as received")


# SKP symbols repaired in the top

# D0.0, which a line bit flipped in bit a of a SKP decodes to
BROKEN_SKP = (0x00, False)
# D0.5, the same for a COM
BROKEN_COM = (0xA0, False)


def lane_symbols(lane_number, length, lead):
    """Data, one SKP ordered set of length SKP symbols and data, on one lane."""
    data = [((0x20 + 8 * n + lane_number) & 0x7F, False) for n in range(lead)]
    tail = [((0x60 + 8 * n + lane_number) & 0x7F, False) for n in range(16)]
    return data + framing.skp_os(length) + tail


def block_rows(length, lead, damage=None, active=top.ALL_LANES):
    """Rows of eight lanes; damage is (lane, symbol of the set, broken symbol)."""
    lanes = []
    for i in range(top.LANES):
        symbols = lane_symbols(i, length, lead)
        if damage and damage[0] == i:
            symbols[lead + damage[1]] = damage[2]
        lanes.append(framing.words_from_symbols(symbols))
    return [[lanes[i][n] if active >> i & 1 else (0, 0) for i in range(top.LANES)] for n in range(len(lanes[0]))]


def forward(rows, active=top.ALL_LANES, rate=RATE_5G):
    """Write the rows into a buffer and read them back; returns the rows read and the read flags."""
    buffer = top.LaneAlignedBuffer(rate)
    out = []
    flags = []
    for row in rows:
        assert buffer.write(row, active)
        out.append(buffer.read(active))
        flags.append(buffer.going)
    return out, flags


def edited_lengths(rows, command, active=top.ALL_LANES):
    """Every active lane's words through its own SKP editor, with command held from the first word."""
    lengths = {}
    for i in range(top.LANES):
        if not active >> i & 1:
            continue
        words = [row[i] for row in rows] + [framing.IDLE_WORD]
        out, _ = lane.edit_stream(words, {0: command}, RATE_5G)
        symbols = framing.symbols_from_words(out)
        lengths[i] = (len(symbols), tuple(lane.skp_lengths_8b10b(symbols)))
    return lengths


def symbols_of(word):
    tag, data = word
    return tag & 0x8F, data


CASES = [(length, symbol) for length in range(1, 6) for symbol in range(length + 1)]


@pytest.mark.parametrize("length, symbol", CASES)
@pytest.mark.parametrize("damaged_lane", [0, 2, 7])
@pytest.mark.parametrize("lead", [1, 2, 3, 4])
def test_damaged_symbol_is_sent_as_the_other_lanes_send_it(length, symbol, damaged_lane, lead):
    broken = BROKEN_COM if symbol == 0 else BROKEN_SKP
    clean = block_rows(length, lead)
    rows, _ = forward(block_rows(length, lead, (damaged_lane, symbol, broken)))
    # The word kind stays as the lane found it, because only the symbols are repaired.
    assert [symbols_of(row[damaged_lane]) for row in rows] == [symbols_of(row[damaged_lane]) for row in clean]
    print(f"{length} SKP, symbol {symbol} broken on lane {damaged_lane}: repaired")


@pytest.mark.parametrize("length, symbol", CASES)
@pytest.mark.parametrize("damaged_lane", [0, 2, 7])
@pytest.mark.parametrize("command", [lane.REMOVE, lane.ADD])
def test_damaged_set_is_edited_alike_on_every_lane(length, symbol, damaged_lane, command):
    for broken in ([BROKEN_COM, (SKP, True)] if symbol == 0 else [BROKEN_SKP, (0x7C, True)]):
        rows, _ = forward(block_rows(length, 3, (damaged_lane, symbol, broken)))
        lengths = edited_lengths(rows, command)
        assert len(set(lengths.values())) == 1, lengths
        total, sets = lengths[0]
        allowed = length >= 2 if command == lane.REMOVE else length <= 4
        assert sets == (length + (0 if not allowed else (1 if command == lane.ADD else -1)),)
    print(f"{length} SKP, symbol {symbol} broken on lane {damaged_lane}: every lane sends {sets[0]} SKP")


def test_reference_lane_count_sees_the_repaired_set():
    rows = block_rows(1, 3, (0, 1, BROKEN_SKP))
    _, flags = forward(rows)
    _, clean_flags = forward(block_rows(1, 3))
    assert [f.parity_after for f in flags] == [f.parity_after for f in clean_flags]
    assert sum(len(f.starts) for f in flags) == 1
    print("the top counts the set whose only SKP lane 0 lost")


def test_two_lanes_are_not_repaired():
    active = 0x03
    rows = block_rows(3, 3, (1, 2, BROKEN_SKP), active)
    out, _ = forward(rows, active)
    assert out == rows
    print("two active lanes cannot outvote each other, so the row leaves as received")


def test_three_lanes_are_repaired():
    active = 0x07
    rows = block_rows(3, 3, (1, 2, BROKEN_SKP), active)
    out, _ = forward(rows, active)
    assert [[symbols_of(word) for word in row] for row in out] == \
        [[symbols_of(word) for word in row] for row in block_rows(3, 3, None, active)]
    print("three active lanes repair one")


def test_128b130b_rows_are_not_touched():
    words = framing.words_from_blocks([framing.data_block(list(range(16))), framing.skp_block()])
    rows = [[word] * top.LANES for word in words]
    rows[4][3] = (rows[4][3][0], 0x12345678)
    out, _ = forward(rows, rate=RATE_8G)
    assert out == rows
    print("a 128b/130b row leaves as written")


# The two blocks of a pair refill together

GT_S = {RATE_2G5: "2.5", RATE_5G: "5", RATE_8G: "8", RATE_16G: "16", RATE_32G: "32"}
LEADER = 0
FOLLOWER = 1
NAMES = ("leader", "follower")

# A short RELOCK_TIMEOUT keeps the waits of a rate hunt quick.
WAIT = 24

# peer_out flop and peer_in flop
PEER_LATENCY = 2


def lanes_with(**fields):
    return [top.LaneView(**fields) for _ in range(8)]


def answer(sequencer, **fields):
    """Lanes that follow the flush, lock and arm together."""
    if sequencer.state == top.RELOCK and sequencer.phase == "flush":
        return lanes_with(locked=True, rx_ready=False, tx_ready=False, **fields)
    return lanes_with(locked=True, armed=True, **fields)


def code_of(word):
    return (word >> 5) & 3


def drained(rate):
    return top.peer_word(0, 0, 0, 1, rate)


DRAINING = [top.peer_word(0, 0, 0, 0, RATE_2G5)] * 3


def block(role, rate, **settings):
    """A paired block of the given role forwarding at rate, its partner on peer_in_0."""
    if role == LEADER:
        settings.update(skp_leader=1, skp_paired=1)
    else:
        settings.update(skp_leader=0)
    sequencer = top.Sequencer(rate=rate, target_rate=rate, relock_timeout=WAIT, partner=0, **settings)
    for _ in range(200):
        if sequencer.state == top.REFILL:
            break
        sequencer.step(answer(sequencer))
    sequencer.step(answer(sequencer), reserved=64)
    assert sequencer.step(answer(sequencer), fill=8).state == top.FORWARD
    return sequencer


def to_idle(sequencer, requested, others):
    """Take a forwarding block through DRAIN into IDLE, with the other direction's words others."""
    eios = lanes_with(locked=True, armed=True, eios=True, tx_idle=False, requested_rate=requested)
    assert sequencer.step(eios, fill=8, peers=others).state == top.DRAIN
    sequencer.step(eios, fill=0, peers=others)
    idle = lanes_with(eios=True, tx_idle=True, rx_idle=True, requested_rate=requested)
    assert sequencer.step(idle, peers=others).state == top.IDLE
    return idle


def idle_at(role, previous, current):
    """A paired block in IDLE whose rate went from previous to current there."""
    sequencer = block(role, previous)
    others = [drained(current)] * 3 if current != previous else DRAINING
    idle = to_idle(sequencer, current, others)
    for _ in range(40):
        out = sequencer.step(idle, peers=others)
        if (out.state, out.phy_rate) == (top.IDLE, current):
            break
    assert (sequencer.state, sequencer.rate) == (top.IDLE, current)
    return sequencer


class Pair:
    """A leader and a follower, each seeing the other's peer_out PEER_LATENCY cycles late."""

    def __init__(self, leader, follower):
        self.blocks = (leader, follower)
        self.words = [deque([0] * PEER_LATENCY, maxlen=PEER_LATENCY) for _ in self.blocks]
        self.outs = [top.Outputs(state=sequencer.state, phy_rate=sequencer.rate) for sequencer in self.blocks]
        self.cycle = 0
        self.refills = ([], [])
        self.relocks = ([], [])
        self.code_rises = [0, 0]
        self.code_trace = ([], [])

    def step(self, lines):
        """lines(index, last_outputs) gives the lanes of each block for this cycle."""
        seen = [self.words[FOLLOWER][0], self.words[LEADER][0]]
        for index, sequencer in enumerate(self.blocks):
            before = self.outs[index]
            out = sequencer.step(lines(index, before), fill=8, reserved=64, peers=[seen[index]] + DRAINING[:2])
            if out.state == top.REFILL and before.state != top.REFILL:
                self.refills[index].append(self.cycle)
            if out.state == top.RELOCK and before.state in (top.REFILL, top.FORWARD):
                self.relocks[index].append(self.cycle)
            code = code_of(out.peer_out)
            if code == skp.RELOCK_CODE and (not self.code_trace[index] or self.code_trace[index][-1] != code):
                self.code_rises[index] += 1
            self.code_trace[index].append(code)
            self.words[index].append(out.peer_out)
            self.outs[index] = out
        self.cycle += 1

    def run(self, lines, cycles):
        for _ in range(cycles):
            self.step(lines)

    def forwarding(self):
        return all(out.state == top.FORWARD for out in self.outs)


def link(link_rate, idle_until=(0, 0), false_lock=False, dead=None):
    """Lanes of a link at link_rate. Block i's line is idle for its first idle_until[i] cycles,
    and dead maps a block to a lane that never locks."""
    cycles = [0, 0]

    def lines(index, last):
        cycles[index] += 1
        if cycles[index] <= idle_until[index]:
            return lanes_with(rx_idle=True)
        right = last.phy_rate == link_rate
        if last.state == top.RELOCK and last.flush:
            lanes = lanes_with(locked=right, rx_ready=False, tx_ready=False)
        else:
            lanes = lanes_with(locked=right or false_lock, armed=right)
        if dead is not None and index in dead:
            flushing = last.state == top.RELOCK and last.flush
            lanes[dead[index]] = top.LaneView(rx_ready=not flushing, tx_ready=not flushing)
        return lanes

    return lines


def report(pair, label):
    print(f"{label}: REFILL at leader {pair.refills[LEADER]}, follower {pair.refills[FOLLOWER]}; "
          f"relock code rises {pair.code_rises}; relocks from REFILL or FORWARD {list(pair.relocks)}")


# A block that finds the rate last

@pytest.mark.parametrize("hunter", [LEADER, FOLLOWER])
@pytest.mark.parametrize("false_lock", [False, True])
def test_block_that_hunts_brings_its_partner_along(hunter, false_lock):
    # Row E12: the hunter's line woke at 32 GT/s before the agreement, its partner took
    # 16 GT/s in IDLE, and the link leaves electrical idle at 16 GT/s.
    other = 1 - hunter
    blocks = [None, None]
    blocks[hunter] = idle_at(hunter, RATE_32G, RATE_32G)
    blocks[other] = idle_at(other, RATE_32G, RATE_16G)
    pair = Pair(*blocks)
    pair.run(link(RATE_16G, false_lock=false_lock), 12 * (2 * WAIT + 140))
    report(pair, f"{NAMES[hunter]} hunts, false locks {false_lock}")
    assert pair.forwarding() and all(out.phy_rate == RATE_16G for out in pair.outs)
    assert len(pair.refills[other]) == 2 and len(pair.refills[hunter]) == 1
    assert len(pair.relocks[other]) == 1 and pair.relocks[other][0] > pair.refills[other][0]
    assert abs(pair.refills[hunter][-1] - pair.refills[other][-1]) <= 4
    assert pair.code_rises == [1, 1]


@pytest.mark.parametrize("rate", [RATE_2G5, RATE_8G, RATE_32G])
@pytest.mark.parametrize("late", [LEADER, FOLLOWER])
def test_block_whose_line_wakes_late_brings_its_partner_along(rate, late):
    pair = Pair(idle_at(LEADER, rate, rate), idle_at(FOLLOWER, rate, rate))
    idle_until = [0, 0]
    idle_until[late] = 60
    pair.run(link(rate, idle_until), 300)
    report(pair, f"{GT_S[rate]} GT/s, the {NAMES[late]}'s line wakes 60 cycles late")
    assert pair.forwarding()
    assert len(pair.refills[1 - late]) == 2 and len(pair.refills[late]) == 1
    assert abs(pair.refills[LEADER][-1] - pair.refills[FOLLOWER][-1]) <= 4
    assert pair.code_rises == [1, 1]


def test_joint_wake_sends_no_code():
    pair = Pair(idle_at(LEADER, RATE_16G, RATE_16G), idle_at(FOLLOWER, RATE_16G, RATE_16G))
    pair.run(link(RATE_16G, (3, 0)), 200)
    report(pair, "both lines wake within 3 cycles")
    assert pair.forwarding()
    assert [len(refills) for refills in pair.refills] == [1, 1]
    assert pair.code_rises == [0, 0]


# The restart that rejoins

def test_rejoin_keeps_the_mask_and_raises_the_code_afresh():
    # The leader relocks through a lane reset and sends the code. The follower relocks
    # on it and refills, while the leader's lane 6 never locks and its lock wait runs to
    # the timeout. The leader then finds the follower forwarding.
    pair = Pair(block(LEADER, RATE_8G), block(FOLLOWER, RATE_8G))
    lines = link(RATE_8G, dead={LEADER: 6})

    def reset_lane(index, last):
        lanes = lines(index, last)
        if index == LEADER:
            lanes[2].rx_ready = False
        return lanes

    pair.step(reset_lane)
    assert pair.outs[LEADER].state == top.RELOCK
    pair.run(lines, 200)
    report(pair, "leader relocks alone with lane 6 dead")
    assert pair.forwarding()
    assert pair.blocks[LEADER].active == 0xBF
    codes = "".join(str(code) for code in pair.code_trace[LEADER])
    print(f"leader's code field: {codes}")
    assert "303" in codes
    assert pair.code_rises[LEADER] == 2
    assert len(pair.relocks[FOLLOWER]) == 2
    assert abs(pair.refills[LEADER][-1] - pair.refills[FOLLOWER][-1]) <= 4


def test_block_alone_never_rejoins():
    # A block alone refills on its own, whatever its partner port shows.
    sequencer = top.Sequencer(rate=RATE_8G, target_rate=RATE_8G, relock_timeout=WAIT, skp_leader=1, skp_paired=0)
    partner = top.peer_word(0, 0, 1, 0, RATE_8G)
    for cycle in range(200):
        out = sequencer.step(answer(sequencer), fill=8, reserved=64, peers=[partner] + DRAINING[:2])
        assert code_of(out.peer_out) == 0
        if out.state == top.REFILL:
            break
    print(f"block alone in REFILL after {cycle} cycles with its partner port showing relock_done")
    assert out.state == top.REFILL


def test_rejoin_holds_the_lock_wait_until_the_partner_relocks():
    # A scripted partner shows relock_done until cycle 60 and then relocks.
    sequencer = top.Sequencer(rate=RATE_16G, target_rate=RATE_16G, relock_timeout=400, skp_leader=0, partner=0)
    forwarding = top.peer_word(0, 0, 1, 0, RATE_16G)
    relocking = top.peer_word(0, skp.RELOCK_CODE, 0, 0, RATE_16G)
    phases = []
    codes = []
    for cycle in range(200):
        partner = forwarding if cycle < 60 else relocking
        out = sequencer.step(answer(sequencer), fill=8, reserved=64, peers=[partner] + DRAINING[:2])
        phases.append((out.state, sequencer.phase))
        codes.append(code_of(out.peer_out))
        if out.state == top.REFILL:
            break
    rejoin = codes.index(skp.RELOCK_CODE)
    held = [phase for state, phase in phases[rejoin:60]]
    print(f"code from cycle {rejoin}, lock wait held to cycle 60, REFILL in cycle {cycle}")
    assert out.state == top.REFILL and cycle > 60
    assert all(state == top.RELOCK for state, phase in phases[rejoin:60])
    assert held[-20:] == ["lock"] * 20
    assert codes[rejoin - 1] == 0 and set(codes[rejoin:cycle]) == {skp.RELOCK_CODE}
