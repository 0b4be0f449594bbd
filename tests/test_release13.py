# Model tests of release 1.3
import importlib
import itertools

import pytest

from model_copy import ROOT, lay_model

RELEASE_13 = ROOT / "eco" / "release-1.3"
MODEL_PATCHES = (sorted((ROOT / "eco" / "patches").glob("*.patch")) + [ROOT / "eco" / "release-1.2" / "70-model.patch"]
                 + sorted(RELEASE_13.glob("*.patch")))

# The patched copy must exist, or every test here fails at collection.
MODEL_FOLDER = lay_model("model13", MODEL_PATCHES)
framing = importlib.import_module("model13.framing")
lane = importlib.import_module("model13.lane")
scrambler = importlib.import_module("model13.scrambler")
skp = importlib.import_module("model13.skp")
top = importlib.import_module("model13.top")

from model13.framing import (COM, KIND_SKP, OS_SKP, RATE_2G5, RATE_5G, RATE_8G,  # noqa: E402
                             RATE_16G, RATE_32G, SKP)

ALL_RATES = (RATE_2G5, RATE_5G, RATE_8G, RATE_16G, RATE_32G)
GT_S = {RATE_2G5: "2.5", RATE_5G: "5", RATE_8G: "8", RATE_16G: "16", RATE_32G: "32"}

# A short RELOCK_TIMEOUT keeps the waits of a rate hunt quick.
WAIT = 24


# Lanes and peers

def lanes_with(**fields):
    return [top.LaneView(**fields) for _ in range(8)]


def answer(sequencer, **fields):
    """Lanes that follow the flush, lock and arm together."""
    if sequencer.state == top.RELOCK and sequencer.phase == "flush":
        return lanes_with(locked=True, rx_ready=False, tx_ready=False, **fields)
    return lanes_with(locked=True, armed=True, **fields)


def drained(rate):
    return top.peer_word(0, 0, 0, 1, rate)


# peers still in DRAIN
DRAINING = [top.peer_word(0, 0, 0, 0, RATE_2G5)] * 3


def target_of(out):
    return out.peer_out & 7


def drain_done_of(out):
    return (out.peer_out >> 3) & 1


def code_of(out):
    return (out.peer_out >> 5) & 3


def forwarding(rate=RATE_32G, **settings):
    sequencer = top.Sequencer(rate=rate, target_rate=rate, **settings)
    for _ in range(200):
        if sequencer.state == top.REFILL:
            break
        sequencer.step(answer(sequencer))
    sequencer.step(answer(sequencer), reserved=64)
    assert sequencer.step(answer(sequencer), fill=8).state == top.FORWARD
    return sequencer


def drain(sequencer, requested, peers=()):
    """Take a forwarding block through DRAIN to IDLE; returns the lanes of the idle line."""
    eios = lanes_with(locked=True, armed=True, eios=True, tx_idle=False, requested_rate=requested)
    assert sequencer.step(eios, fill=8, peers=peers).state == top.DRAIN
    sequencer.step(eios, fill=0, peers=peers)
    idle = lanes_with(eios=True, tx_idle=True, rx_idle=True, requested_rate=requested)
    assert sequencer.step(idle, peers=peers).state == top.IDLE
    return idle


# Lost line

def lose_lane(sequencer, lost, cycles, **fields):
    """Hold the lanes in lost unlocked in FORWARD; returns the mask after each cycle."""
    masks = []
    for _ in range(cycles):
        lanes = answer(sequencer)
        for i in lost:
            lanes[i] = top.LaneView(**fields)
        out = sequencer.step(lanes, fill=8)
        assert out.state == top.FORWARD and not out.flush
        masks.append(sequencer.active)
    return masks


@pytest.mark.parametrize("rate, wait", [(RATE_32G, 8), (RATE_8G, 8), (RATE_5G, 48), (RATE_2G5, 48)])
def test_lost_lane_leaves_the_mask_after_its_wait(rate, wait):
    sequencer = forwarding(rate)
    masks = lose_lane(sequencer, [2], wait + 4)
    print(f"{GT_S[rate]} GT/s: lane 2 in the mask for {masks.count(0xFF)} of {len(masks)} unlocked cycles")
    assert masks[:wait] == [0xFF] * wait
    assert masks[wait:] == [0xFB] * 4


@pytest.mark.parametrize("field", ["eios", "rx_idle"])
def test_eios_or_rx_idle_keeps_an_unlocked_lane(field):
    sequencer = forwarding(RATE_32G)
    assert lose_lane(sequencer, [2], 60, **{field: True}) == [0xFF] * 60
    print("an EIOS or rx_idle before the wait has passed clears the mark")
    lose_lane(sequencer, [2], 6)
    lose_lane(sequencer, [2], 1, **{field: True})
    assert lose_lane(sequencer, [2], 8) == [0xFF] * 8
    assert lose_lane(sequencer, [2], 1) == [0xFB]


def test_last_active_lane_never_leaves():
    sequencer = forwarding(RATE_32G)
    for i in range(7):
        lose_lane(sequencer, range(i + 1), 9)
    assert sequencer.active == 0x80
    assert lose_lane(sequencer, range(8), 20) == [0x80] * 20
    print("lanes lost all at once keep one lane in the mask")
    sequencer = forwarding(RATE_32G)
    assert lose_lane(sequencer, range(8), 20)[-1] != 0


def relocked_lane(sequencer, lane_number, ts):
    lanes = answer(sequencer)
    lanes[lane_number] = top.LaneView(locked=True, ts=ts)
    return sequencer.step(lanes, fill=8)


@pytest.mark.parametrize("left", [True, False])
@pytest.mark.parametrize("leader, paired, code", [(1, 1, skp.RELOCK_CODE), (0, 0, skp.RELOCK_CODE), (1, 0, 0)])
def test_lost_lane_restarts_the_block_at_its_first_ts(left, leader, paired, code):
    sequencer = forwarding(RATE_32G, skp_leader=leader, skp_paired=paired)
    lose_lane(sequencer, [5], 12 if left else 3)
    assert sequencer.active == (0xDF if left else 0xFF)
    print(f"lane 5 locked again {'outside' if left else 'inside'} the mask, no restart before its TS1 or TS2")
    for _ in range(30):
        out = relocked_lane(sequencer, 5, ts=False)
        assert out.state == top.FORWARD and not out.flush
    out = relocked_lane(sequencer, 5, ts=True)
    assert out.state == top.RELOCK and out.flush
    assert sequencer.active == 0xFF
    codes = {code_of(sequencer.step(answer(sequencer))) for _ in range(10)}
    assert codes == {code}


def test_stale_ts_of_a_lane_locked_inside_its_wait():
    # The lane still shows the TS1 of the training before FORWARD, since no flush has
    # cleared its sticky bit.
    sequencer = forwarding(RATE_5G)
    lose_lane(sequencer, [5], 3, ts=True)
    for _ in range(60):
        out = relocked_lane(sequencer, 5, ts=True)
        assert out.state == top.FORWARD and not out.flush
    print("lane 5 locked again inside its wait with a stale TS bit: no restart, out of the mask")
    assert sequencer.active == 0xDF
    assert relocked_lane(sequencer, 5, ts=False).state == top.FORWARD
    out = relocked_lane(sequencer, 5, ts=True)
    assert out.state == top.RELOCK and out.flush


def test_lost_lane_outside_forwarding_is_not_watched():
    sequencer = forwarding(RATE_32G)
    eios = lanes_with(locked=True, armed=True, eios=True, tx_idle=False)
    sequencer.step(eios, fill=8)
    assert sequencer.state == top.DRAIN
    lanes = lanes_with(locked=True, armed=True, eios=True, tx_idle=False)
    lanes[4] = top.LaneView(locked=False, tx_idle=False)
    for _ in range(60):
        sequencer.step(lanes, fill=8)
    assert sequencer.active == 0xFF
    lanes[4] = top.LaneView(locked=True, ts=True, tx_idle=False)
    assert sequencer.step(lanes, fill=8).state == top.DRAIN


# Restart from DRAIN

def reset_in_drain(rx_idle_fell):
    sequencer = forwarding(RATE_32G)
    eios = lanes_with(locked=True, armed=True, eios=True, tx_idle=False)
    sequencer.step(eios, fill=8)
    if rx_idle_fell:
        sequencer.step(lanes_with(locked=True, armed=True, eios=True, rx_idle=True, tx_idle=False), fill=8)
        sequencer.step(eios, fill=8)
    lanes = lanes_with(locked=True, armed=True, eios=True, tx_idle=False)
    lanes[3].rx_ready = False
    out = sequencer.step(lanes, fill=8)
    assert out.state == top.RELOCK and out.flush
    return sequencer


def run_relock(sequencer, cycles, **fields):
    """Lanes locked on the stream that ends; returns the cycle of REFILL or None."""
    for cycle in range(cycles):
        if sequencer.step(answer(sequencer, **fields)).state == top.REFILL:
            return cycle
    return None


def test_restart_from_drain_waits_for_the_line_to_wake():
    sequencer = reset_in_drain(rx_idle_fell=False)
    assert run_relock(sequencer, 200) is None
    assert sequencer.phase == "lock"
    print("still in the lock wait after 200 cycles; the line goes idle and wakes")
    run_relock(sequencer, 3, rx_idle=True)
    refill = run_relock(sequencer, 200)
    print(f"REFILL {refill} cycles after the wake")
    assert refill is not None


def test_restart_from_drain_after_a_wake_does_not_wait():
    assert run_relock(reset_in_drain(rx_idle_fell=True), 40) is not None


def test_restart_from_forward_does_not_wait():
    sequencer = forwarding(RATE_32G)
    lanes = answer(sequencer)
    lanes[3].rx_ready = False
    assert sequencer.step(lanes, fill=8).state == top.RELOCK
    assert run_relock(sequencer, 40) is not None


# Peer compare at IDLE entry

def test_peers_compared_with_the_target_latched_at_idle_entry():
    # The block last changed to 16 GT/s, and its lanes now ask for 8 GT/s.
    sequencer = forwarding(RATE_32G)
    sequencer.target_rate = RATE_16G
    idle = drain(sequencer, RATE_8G)
    stale = [drained(RATE_16G)] * 3
    for _ in range(10):
        out = sequencer.step(idle, peers=stale)
        assert out.state == top.IDLE and target_of(out) == RATE_8G
    print("peers showing the target before IDLE make no change; peers showing the new one do")
    out = sequencer.step(idle, peers=[drained(RATE_8G)] * 3)
    assert out.state == top.RATE_CHANGE
    assert sequencer.step(idle).phy_rate == RATE_8G


def test_peers_agreeing_at_idle_entry_change_the_rate():
    sequencer = forwarding(RATE_32G)
    peers = [drained(RATE_8G)] * 3
    idle = drain(sequencer, RATE_8G, peers=peers)
    states = [sequencer.step(idle, peers=peers).state for _ in range(3)]
    print(f"states after IDLE entry: {[top.STATE_NAMES[state] for state in states]}")
    assert top.RATE_CHANGE in states


# SKP count bit

def edited_set(words, skp_cmds):
    """Index of the run of SKP symbols that an edit changed, or None."""
    runs = []
    for commands in ({}, skp_cmds):
        symbols = framing.symbols_from_words(lane.edit_stream(words, commands, RATE_5G)[0])
        lengths = []
        for n, symbol in enumerate(symbols):
            if symbol == (SKP, True):
                if n == 0 or symbols[n - 1] != (SKP, True):
                    lengths.append(0)
                lengths[-1] += 1
        runs.append(lengths)
    return next((n for n, pair in enumerate(zip(*runs)) if pair[0] != pair[1]), None)


def count_commands(reference, command_row, edit):
    """skp_cmd of every word as the top sends it, from its count of the reference lane."""
    counter = skp.SetCounter(RATE_5G)
    commands = {}
    for row, word in enumerate(reference):
        parity = counter.row(word).parity
        commands[row] = parity << 2 | (edit if row == command_row else 0b11)
    return commands


def set_stream(sets, gap=7):
    """8b/10b data with a COM and two SKP after every gap data symbols."""
    symbols = []
    for index in range(sets):
        symbols += framing.data_symbols(range(index, index + gap)) + [(COM, True), (SKP, True), (SKP, True)]
    return symbols + framing.data_symbols(range(8))


def damaged(symbols, positions, byte=0x4A):
    symbols = list(symbols)
    for position in positions:
        symbols[position] = (byte, False)
    return symbols


def sets_at(symbols):
    return [n for n in range(1, len(symbols)) if symbols[n] == (SKP, True) and symbols[n - 1] == (COM, True)]


@pytest.mark.parametrize("edit", [0b001, 0b010])
def test_lane_takes_the_top_count_after_a_hidden_set(edit):
    clean = set_stream(12)
    starts = sets_at(clean)
    # the line hides the fourth set from the damaged lane
    hidden = damaged(clean, [starts[3], starts[3] + 1])
    reference = framing.words_from_symbols(clean)
    words = framing.words_from_symbols(hidden)
    first = starts[3] // 4 + 3
    for command_row in range(first, starts[-3] // 4):
        commands = count_commands(reference, command_row, edit)
        expected = edited_set(reference, commands)
        assert expected is not None
        assert edited_set(words, commands) == expected - 1, command_row
    print(f"the damaged lane edits the reference lane's set for commands from row {first}")


def test_lane_keeps_its_count_at_one_differing_row():
    # The first SKP of a set that starts in symbol 3 is lost, so the damaged lane
    # starts the set on symbol 0 of the next word and counts it a row later.
    clean = framing.data_symbols(range(6)) + [(COM, True), (SKP, True), (SKP, True), (SKP, True)]
    for index in range(8):
        clean += framing.data_symbols(range(index, index + 7)) + [(COM, True), (SKP, True), (SKP, True)]
    clean += framing.data_symbols(range(8))
    assert sets_at(clean)[0] == 7
    moved = damaged(clean, [7])
    reference = framing.words_from_symbols(clean)
    words = framing.words_from_symbols(moved)
    edited = set()
    for command_row in range(len(reference) - 4):
        commands = count_commands(reference, command_row, 0b010)
        expected = edited_set(reference, commands)
        assert edited_set(words, commands) == expected, command_row
        edited.add(expected)
    print(f"commands on every row edit the same set on both lanes, sets {sorted(edited - {None})}")
    assert {0, 1, 2} <= edited


def test_rows_without_an_edit_carry_the_count_bit():
    sequencer = forwarding(RATE_32G)
    commands = []
    for parity in (0, 1, 1, 0):
        out = sequencer.step(answer(sequencer), fill=8, row=skp.RowFlags(parity=parity))
        commands.append(out.lane_command)
    assert commands == [0b011, 0b111, 0b111, 0b011]
    assert sequencer.step(answer(sequencer), fill=8).lane_command == 0


def test_set_with_a_damaged_com_keeps_its_start():
    clean = set_stream(6)
    starts = sets_at(clean)
    broken = damaged(clean, [starts[2] - 1])
    for symbols in (clean, broken):
        counter = skp.SetCounter(RATE_5G)
        found = [(row, start) for row, word in enumerate(framing.words_from_symbols(symbols))
                 for start in counter.row(word).starts]
        assert [4 * row + start for row, start in found] == starts
    reference = framing.words_from_symbols(clean)
    for command_row in range(len(reference) - 4):
        commands = count_commands(reference, command_row, 0b001)
        assert edited_set(framing.words_from_symbols(broken), commands) == edited_set(reference, commands)


@pytest.mark.parametrize("header", [0b00, 0b11])
def test_skp_block_with_a_damaged_header(header):
    good = framing.skp_block(3)
    bad = (header, list(good[1]))
    assert framing.block_kind(bad) == KIND_SKP
    assert framing.block_kind((header, [OS_SKP] * 3 + [0x1E] * 13)) != KIND_SKP
    data = framing.data_block(range(16))
    outputs = []
    for block in (good, bad):
        lfsr = scrambler.Lfsr(3)
        assert framing.scramble_block(block, lfsr) == block
        outputs.append(framing.scramble_block(data, lfsr))
    print("the LFSR skips the SKP ordered set whatever its header")
    assert outputs[0] == outputs[1]


# Rate rule

def test_block_takes_the_lowest_target_of_drained_peers():
    sequencer = forwarding(RATE_2G5)
    idle = drain(sequencer, RATE_16G)
    print("one peer still draining: no target is taken")
    for _ in range(5):
        out = sequencer.step(idle, peers=[drained(RATE_32G), drained(RATE_8G), top.peer_word(0, 0, 1, 0, RATE_5G)])
        assert out.state == top.IDLE
    assert target_of(sequencer.step(idle, peers=DRAINING)) == RATE_16G
    targets = [target_of(sequencer.step(idle, peers=[drained(RATE_32G), drained(RATE_8G), drained(RATE_16G)]))
               for _ in range(4)]
    print(f"peers show 32, 8 and 16 GT/s: the target on peer_out goes {[GT_S[rate] for rate in targets]}")
    assert targets[-1] == RATE_8G and sequencer.state == top.IDLE
    assert sequencer.step(idle, peers=[drained(RATE_8G)] * 3).state == top.RATE_CHANGE
    rates = {sequencer.step(idle).phy_rate for _ in range(20)}
    assert rates == {RATE_8G}


def test_no_change_while_peers_differ():
    sequencer = forwarding(RATE_2G5)
    idle = drain(sequencer, RATE_8G)
    for _ in range(40):
        out = sequencer.step(idle, peers=[drained(RATE_8G), drained(RATE_16G), drained(RATE_8G)])
        assert out.state == top.IDLE and out.phy_rate == RATE_2G5


@pytest.mark.parametrize("when", ["DRAIN", "IDLE"])
def test_waking_line_relocks_at_the_current_rate(when):
    sequencer = forwarding(RATE_2G5)
    eios = lanes_with(locked=True, armed=True, eios=True, tx_idle=False, requested_rate=RATE_8G)
    sequencer.step(eios, fill=8, peers=DRAINING)
    sequencer.step(lanes_with(eios=True, rx_idle=True, tx_idle=False, requested_rate=RATE_8G), fill=0, peers=DRAINING)
    if when == "DRAIN":
        sequencer.step(lanes_with(eios=True, tx_idle=False, requested_rate=RATE_8G), peers=DRAINING)
    awake = lanes_with(eios=True, tx_idle=True, requested_rate=RATE_8G)
    if when == "DRAIN":
        assert sequencer.step(awake, peers=DRAINING).state == top.IDLE
    else:
        idle = lanes_with(eios=True, rx_idle=True, tx_idle=True, requested_rate=RATE_8G)
        assert sequencer.step(idle, peers=DRAINING).state == top.IDLE
        assert sequencer.step(idle, peers=DRAINING).state == top.IDLE
    # every peer shows the block's target in the cycle of the wake
    out = sequencer.step(awake, peers=[drained(RATE_8G)] * 3)
    print(f"rx_idle fell in {when}: next state {top.STATE_NAMES[out.state]} at {GT_S[out.phy_rate]} GT/s")
    assert out.state == top.RELOCK and out.phy_rate == RATE_2G5
    assert run_relock(sequencer, 40) is not None
    assert sequencer.rate == RATE_2G5


# Rate hunt

def line(last, link_rate, idle=False, false_lock=False):
    """Lanes of a link at link_rate, seen by a block whose last outputs were last."""
    if idle:
        return lanes_with(rx_idle=True)
    right = last.phy_rate == link_rate
    if last.state == top.RELOCK and last.flush:
        return lanes_with(locked=right, rx_ready=False, tx_ready=False)
    return lanes_with(locked=right or false_lock, armed=right)


def woken(previous, current, **settings):
    """A block that changed from previous to current in IDLE and whose line has just woken.

    Returns the block and its last outputs.
    """
    sequencer = forwarding(previous, relock_timeout=WAIT, **settings)
    peers = [drained(current)] * 3
    idle = drain(sequencer, current, peers=peers)
    for _ in range(40):
        out = sequencer.step(idle, peers=peers)
        if out.state == top.IDLE and out.phy_rate == current:
            break
    assert (out.state, out.phy_rate) == (top.IDLE, current)
    out = sequencer.step(lanes_with(), peers=DRAINING)
    assert out.state == top.RELOCK
    return sequencer, out


def hunt(sequencer, out, link_rate, cycles=3000, false_lock=False, idle_cycles=()):
    """Run the block against the link until it forwards; returns the rates of its hunt steps."""
    steps = []
    for cycle in range(cycles):
        before = out.state
        out = sequencer.step(line(out, link_rate, cycle in idle_cycles, false_lock), fill=8, reserved=64)
        if out.state == top.RATE_CHANGE and before == top.RELOCK:
            steps.append(sequencer.target_rate)
        if out.state == top.FORWARD:
            return steps, out
    return steps, out


@pytest.mark.parametrize("previous, current, link_rate, order", [
    (RATE_5G, RATE_2G5, RATE_8G, [RATE_5G, RATE_8G]),
    (RATE_32G, RATE_16G, RATE_8G, [RATE_32G, RATE_2G5, RATE_5G, RATE_8G]),
    (RATE_2G5, RATE_8G, RATE_32G, [RATE_2G5, RATE_5G, RATE_16G, RATE_32G]),
    (RATE_8G, RATE_32G, RATE_2G5, [RATE_8G, RATE_2G5]),
    (RATE_16G, RATE_2G5, RATE_5G, [RATE_16G, RATE_5G]),
])
def test_hunt_order(previous, current, link_rate, order):
    sequencer, out = woken(previous, current)
    steps, out = hunt(sequencer, out, link_rate)
    print(f"{GT_S[previous]} to {GT_S[current]} GT/s, link at {GT_S[link_rate]} GT/s: "
          f"hunt {[GT_S[rate] for rate in steps]}")
    assert steps == order
    assert out.state == top.FORWARD and out.phy_rate == link_rate


def test_hunt_reaches_every_link_rate():
    # Each of the four other rates is tried at most once, so five waits reach the link's rate.
    for previous, current, link_rate in itertools.product(ALL_RATES, repeat=3):
        if previous == current:
            continue
        for false_lock in (False, True):
            sequencer, out = woken(previous, current)
            steps, out = hunt(sequencer, out, link_rate, false_lock=false_lock)
            assert out.state == top.FORWARD and out.phy_rate == link_rate, (previous, current, link_rate)
            assert len(steps) == len(set(steps)) <= 4 and current not in steps
    print("every link rate reached from every change, also with false locks")


def test_hunt_starts_again_once_all_rates_are_tried():
    sequencer, out = woken(RATE_32G, RATE_16G)
    steps, out = hunt(sequencer, out, link_rate=None, cycles=12 * (2 * WAIT + 140))
    print(f"no lane ever locks: hunt {[GT_S[rate] for rate in steps]}")
    assert steps[:10] == [RATE_32G, RATE_2G5, RATE_5G, RATE_8G, RATE_8G,
                          RATE_32G, RATE_2G5, RATE_5G, RATE_16G, RATE_16G]


def test_false_lock_hunts_from_the_arm_wait():
    sequencer, out = woken(RATE_5G, RATE_2G5)
    steps, out = hunt(sequencer, out, RATE_8G, false_lock=True)
    assert steps == [RATE_5G, RATE_8G] and out.phy_rate == RATE_8G


def hunt_change(sequencer, out):
    """Outputs of the first RATE_CHANGE of a hunt to a link at 8 GT/s."""
    outputs = []
    for _ in range(400):
        out = sequencer.step(line(out, RATE_8G), fill=8, reserved=64)
        if out.state == top.RATE_CHANGE:
            outputs.append(out)
        elif outputs:
            return outputs, out
    raise AssertionError("no hunt step")


def test_hunt_rate_change_holds_the_flush():
    sequencer, out = woken(RATE_5G, RATE_2G5, skp_leader=0)
    outputs, after = hunt_change(sequencer, out)
    assert all(out.flush and out.gates == 0x1FF for out in outputs)
    assert {drain_done_of(out) for out in outputs} == {0}
    print("peer_out shows the current rate and no drain_done")
    assert target_of(outputs[0]) == RATE_2G5
    assert [target_of(out) for out in outputs[1:]] == [out.phy_rate for out in outputs[:-1]]
    assert outputs[-1].phy_rate == RATE_5G
    assert after.state == top.RELOCK and after.phy_rate == RATE_5G


@pytest.mark.xfail(strict=True, raises=AssertionError, reason="the model's hunt RATE_CHANGE lasts 127 cycles")
def test_hunt_rate_change_lasts_128_cycles():
    sequencer, out = woken(RATE_5G, RATE_2G5)
    outputs, _ = hunt_change(sequencer, out)
    print(f"STATE reads 3 for {len(outputs)} cycles")
    assert len(outputs) == 128


def test_relock_code_goes_on_through_a_hunt():
    # A lane reset in FORWARD, then an electrical idle, and the link back at 8 GT/s
    sequencer = forwarding(RATE_2G5, skp_leader=0, relock_timeout=WAIT)
    lanes = answer(sequencer)
    lanes[1].tx_ready = False
    out = sequencer.step(lanes, fill=8)
    assert out.state == top.RELOCK
    codes = set()
    for cycle in range(3000):
        out = sequencer.step(line(out, RATE_8G, idle=10 <= cycle < 20), fill=8, reserved=64)
        if out.state == top.RATE_CHANGE:
            codes.add(code_of(out))
        if out.state == top.FORWARD:
            break
    print(f"forwarding at {GT_S[out.phy_rate]} GT/s, codes in the hunt's RATE_CHANGE {codes}")
    assert out.phy_rate == RATE_8G
    assert codes == {skp.RELOCK_CODE}


def test_no_hunt_without_an_idle_since_forwarding():
    sequencer = forwarding(RATE_8G, relock_timeout=WAIT)
    lanes = answer(sequencer)
    lanes[1].tx_ready = False
    out = sequencer.step(lanes, fill=8)
    steps, out = hunt(sequencer, out, RATE_16G, cycles=20 * WAIT)
    print(f"restart from FORWARD on a link that never locks: state {top.STATE_NAMES[out.state]}")
    assert steps == [] and out.phy_rate == RATE_8G


def test_idle_line_in_a_wait_ends_the_hunt():
    # The link goes idle in the RATE_CHANGE of the first step and comes back at
    # 2.5 GT/s, which the hunt has already tried.
    sequencer, out = woken(RATE_5G, RATE_2G5)
    steps, out = hunt(sequencer, out, RATE_8G, cycles=WAIT + 10)
    assert steps == [RATE_5G] and out.state == top.RATE_CHANGE
    steps, out = hunt(sequencer, out, RATE_2G5, idle_cycles=range(40))
    print(f"link back at 2.5 GT/s: hunt {[GT_S[rate] for rate in steps]} and forwarding at {GT_S[out.phy_rate]} GT/s")
    assert steps == [RATE_2G5]
    assert out.state == top.FORWARD and out.phy_rate == RATE_2G5
