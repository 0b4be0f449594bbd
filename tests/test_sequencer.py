# Sequencer tests of release 1.2
import collections
import importlib
import random

import pytest

from model_copy import ROOT, lay_model

MODEL_PATCHES = sorted((ROOT / "eco" / "patches").glob("*.patch")) + [ROOT / "eco" / "release-1.2" / "70-model.patch"]

# The patched copy must exist, or every test here fails at collection.
MODEL_FOLDER = lay_model("model12", MODEL_PATCHES)
framing = importlib.import_module("model12.framing")
lane = importlib.import_module("model12.lane")
registers = importlib.import_module("model12.registers")
skp = importlib.import_module("model12.skp")
top = importlib.import_module("model12.top")

from model12.framing import (COM, DATA, HDR_DATA, RATE_2G5, RATE_5G, RATE_8G, RATE_16G,  # noqa: E402
                             RATE_32G, SKP)

ALL_RATES = (RATE_2G5, RATE_5G, RATE_8G, RATE_16G, RATE_32G)
ENCODINGS = (RATE_5G, RATE_32G)

# The fill rule decides first in FORWARD cycle 49, after three windows of 16 cycles.
FIRST_DECISION = 49


# Streams

def words_128b130b(starts, length, groups=None):
    """One-word data blocks with a SKP ordered set of groups[n] + 1 words at start n."""
    words = [(framing.make_tag(DATA, 8 | HDR_DATA), n) for n in range(length)]
    for index, position in enumerate(starts):
        count = groups[index] if groups else 1
        words[position:position + count + 1] = framing.words_from_blocks([framing.skp_block(count)])
    return words[:length]


def words_8b10b(starts, length, counts=None):
    """Data symbols with a COM before each start and counts[n] SKP from start n on."""
    symbols = framing.data_symbols([n % 0x70 for n in range(4 * length)])
    for index, position in enumerate(starts):
        count = counts[index] if counts else 1
        symbols[position - 1] = (COM, True)
        symbols[position:position + count] = [(SKP, True)] * count
    return framing.words_from_symbols(symbols[:4 * length])


def stream(rate, starts, length, counts=None):
    if framing.is_8b10b(rate):
        return words_8b10b(starts, length, counts)
    return words_128b130b(starts, length, counts)


def set_lengths(rate, words):
    if framing.is_8b10b(rate):
        return lane.skp_lengths_8b10b(framing.symbols_from_words(words))
    return lane.skp_lengths_128b130b(framing.blocks_from_words(words))


def edited_sets(rate, words, commands):
    """Index and change of every set that the lanes edit for commands by word."""
    out, _ = lane.edit_stream(words + [framing.IDLE_WORD], commands, rate)
    before = set_lengths(rate, words)
    after = set_lengths(rate, out)
    assert len(before) == len(after)
    return {n: after[n] - before[n] for n in range(len(before)) if after[n] != before[n]}


def expected_rows(starts, per_row, gap, length):
    """Eligible and threshold rows from the specification's definition."""
    eligible = {start // per_row for index, start in enumerate(starts)
                if index and start - starts[index - 1] >= gap}
    threshold = set()
    for index, start in enumerate(starts):
        last = start + gap - 1
        following = starts[index + 1] if index + 1 < len(starts) else None
        if last < length * per_row and (following is None or following > last):
            threshold.add(last // per_row)
    return eligible, threshold


def found_rows(rate, words):
    finder = skp.SetFinder(rate)
    flags = [finder.row(word) for word in words]
    return ({n for n, row in enumerate(flags) if row.eligible},
            {n for n, row in enumerate(flags) if row.threshold})


def random_starts(rng, gap, length, closest):
    starts = [rng.randrange(closest, 3 * closest + 8)]
    choices = [gap - 1, gap, gap + 1, closest, closest + 1, 5, 2 * gap]
    while True:
        step = rng.choice(choices) if rng.random() < 0.7 else rng.randrange(closest, 2 * gap)
        if starts[-1] + step + 8 >= length:
            return starts
        starts.append(starts[-1] + step)


# Set starts and their parity

def test_starts_128b130b():
    words = words_128b130b([3, 9, 11], 16)
    counter = skp.SetCounter(RATE_32G)
    flags = [counter.row(word) for word in words]
    assert [n for n, row in enumerate(flags) if row.starts] == [3, 9, 11]
    assert all(row.takes for row in flags if row.starts)
    assert [flags[n].parity for n in (3, 9, 11, 15)] == [0, 1, 0, 1]


def test_two_starts_in_a_word():
    # COM SKP COM SKP in one word holds two sets of opposite parity
    symbols = framing.data_symbols([1, 2, 3, 4]) + [(COM, True), (SKP, True)] * 2 + framing.data_symbols(range(8))
    words = framing.words_from_symbols(symbols)
    counter = skp.SetCounter(RATE_2G5)
    flags = [counter.row(word) for word in words]
    assert flags[1].starts == (1, 3) and flags[1].takes
    assert flags[1].parity == 0 and flags[2].parity == 0
    print("the command with the word takes the first set of its parity")
    assert edited_sets(RATE_2G5, words, {1: 0b010}) == {0: 1}
    assert edited_sets(RATE_2G5, words, {1: 0b110}) == {1: 1}


def test_start_in_symbol_0():
    # the COM in symbol 3 puts the start in symbol 0 of the next word
    symbols = (framing.data_symbols([1, 2, 3]) + [(COM, True), (SKP, True), (SKP, True)]
               + framing.data_symbols(range(6)) + [(COM, True), (SKP, True), (SKP, True)]
               + framing.data_symbols(range(5)) + [(COM, True), (SKP, True), (SKP, True)] + framing.data_symbols(range(8)))
    words = framing.words_from_symbols(symbols)
    counter = skp.SetCounter(RATE_5G)
    flags = [counter.row(word) for word in words]
    assert flags[1].starts == (0,) and not flags[1].takes
    print("a command held before the word takes the start, one with the word takes the set after next")
    assert edited_sets(RATE_5G, words, {0: 0b010}) == {0: 1}
    assert edited_sets(RATE_5G, words, {1: 0b010}) == {2: 1}


def test_marker_and_flush_clear_the_last_symbol():
    symbols = framing.data_symbols([1, 2, 3]) + [(COM, True), (SKP, True)] + framing.data_symbols(range(3))
    words = framing.words_from_symbols(symbols)
    counter = skp.SetCounter(RATE_2G5)
    counter.row(words[0])
    counter.marker()
    assert counter.row(words[1]).starts == ()
    finder = skp.SetFinder(RATE_2G5)
    finder.row(words[0])
    finder.clear()
    assert finder.row(words[1]).starts == ()


@pytest.mark.parametrize("seed", range(4))
def test_count_bit_names_the_lanes_set(seed):
    # The set that the top expects a command to edit is the one that the lane edits.
    rng = random.Random(seed)
    for trial in range(60):
        symbols = framing.data_symbols(range(rng.randrange(1, 6)))
        counts = []
        while len(symbols) < 120:
            counts.append(rng.randint(1, 4))
            symbols += [(COM, True)] + [(SKP, True)] * counts[-1] + framing.data_symbols(range(rng.choice([0, 0, 1, 2, 3, 5])))
        words = framing.words_from_symbols(symbols + framing.data_symbols(range(8)))
        counter = skp.SetCounter(RATE_5G)
        flags = [counter.row(word) for word in words]
        before = [sum(len(row.starts) for row in flags[:n]) for n in range(len(flags))]
        row = rng.randrange(len(words) - 12)
        if flags[row].starts and not flags[row].takes:
            expected = before[row] + 2
        else:
            expected = before[row]
        command = flags[row].parity << 2 | 0b010
        edits = edited_sets(RATE_5G, words, {row: command})
        assert edits == ({expected: 1} if expected < len(counts) else {}), (trial, row, flags[row])


@pytest.mark.parametrize("rate", ENCODINGS)
def test_decision_done_when_its_set_is_read(rate):
    # A block alone sends its command with the next row. It is free again once
    # the flags of the row that holds the edited set reach the sequencer, two
    # cycles after that row went to the lanes.
    rng = random.Random(rate)
    for trial in range(20):
        per_row = 4 if framing.is_8b10b(rate) else 1
        starts = random_starts(rng, 8, 60 * per_row, 2 if framing.is_8b10b(rate) else 4)
        words = stream(rate, starts, 60, [2] * len(starts))
        control = skp.SkpControl()
        warm(control, rate, cycles=FIRST_DECISION - 1)
        buffer = top.LaneAlignedBuffer(rate)
        first_row = rng.randrange(0, 24)
        command_row = freed = None
        for cycle in range(100):
            index = cycle - first_row
            row = None
            if 0 <= index < len(words):
                buffer.write([words[index]] * 8, top.ALL_LANES)
                buffer.read(top.ALL_LANES)
                row = buffer.going
            out = control.step(row, 0, rate, True, True, fill=0, spare_credits=16)
            if out.command and command_row is None:
                command_row, command = index, out.command
            if command_row is not None and freed is None and not control.outstanding:
                freed = index
        edits = edited_sets(rate, words, {command_row: command})
        assert len(edits) == 1 and list(edits.values()) == [1 if framing.is_8b10b(rate) else 4]
        edited = list(edits)[0]
        edited_row = sorted(starts)[edited] // per_row
        assert freed == edited_row + 2, (trial, command_row, edited_row, freed)


# Eligible sets and threshold rows

@pytest.mark.parametrize("rate", ENCODINGS)
def test_eligible_and_threshold_rows(rate):
    per_row = 4 if framing.is_8b10b(rate) else 1
    gap = skp.GAP_SYMBOLS if framing.is_8b10b(rate) else skp.GAP_WORDS
    length = 6 * gap // per_row
    # a gap of G, then G-1 (E8), G from there, a close set and a long gap
    starts = [10, 10 + gap, 10 + 2 * gap - 1, 10 + 3 * gap - 1, 10 + 3 * gap + 1, 10 + 4 * gap + 30]
    eligible, threshold = found_rows(rate, stream(rate, starts, length))
    assert eligible == {starts[1] // per_row, starts[3] // per_row, starts[5] // per_row}
    assert threshold == {(starts[n] + gap - 1) // per_row for n in (0, 2, 4, 5)}
    assert (starts[1] + gap - 1) // per_row not in threshold


@pytest.mark.parametrize("seed", range(6))
@pytest.mark.parametrize("rate", ENCODINGS)
def test_rows_follow_the_definition(rate, seed):
    rng = random.Random(100 * seed + rate)
    per_row = 4 if framing.is_8b10b(rate) else 1
    gap = skp.GAP_SYMBOLS if framing.is_8b10b(rate) else skp.GAP_WORDS
    length = 8 * gap // per_row
    starts = random_starts(rng, gap, length * per_row, 2)
    assert found_rows(rate, stream(rate, starts, length)) == expected_rows(starts, per_row, gap, length)


def test_eligible_start_in_symbol_0_follows_its_threshold_row():
    gap = skp.GAP_SYMBOLS
    starts = [9, 9 + gap, 9 + 2 * gap + 3]
    words = words_8b10b(starts, 3 * gap // 4)
    eligible, threshold = found_rows(RATE_5G, words)
    assert starts[1] % 4 == 1 and starts[2] % 4 == 0
    assert eligible == {starts[1] // 4, starts[2] // 4}
    assert (starts[1] + gap - 1) // 4 == starts[2] // 4 - 1 and (starts[1] + gap - 1) // 4 in threshold


# Marks, matches and commits

def warm(control, rate, cycles=FIRST_DECISION + 1, **kwargs):
    """Run FORWARD without rows until the fill rule has settled."""
    for _ in range(cycles):
        control.step(None, 0, rate, True, True, **kwargs)


def leader_run(rate, mark_at, cycles=None, partner_relocked=True, fill=40, rows=None, paired=True, seen=True):
    """A paired leader reads an eligible set at cycle 0; the partner's mark is seen at mark_at.

    With seen, the partner has also marked once before, too early to match the set.
    """
    window = skp.match_cycles(rate)
    control = skp.SkpControl()
    warm(control, rate, fill=fill, spare_credits=0, paired=paired)
    rows = rows or {0: skp.RowFlags(starts=(1,), takes=True, eligible=True)}
    marks = {mark_at} if isinstance(mark_at, int) else set(mark_at or ())
    if seen:
        marks.add(-window - 4)
    events = collections.defaultdict(list)
    for cycle in range(-window - 4, cycles or window + 24):
        partner = top.peer_word(int(cycle in marks), 0, int(partner_relocked), 0, rate)
        out = control.step(rows.get(cycle), partner, rate, True, True, fill=fill, spare_credits=0, paired=paired)
        for name in ("mark", "commit", "skp_unmatched"):
            if getattr(out, name):
                events[name].append(cycle)
    return events


@pytest.mark.parametrize("rate", ALL_RATES)
def test_match_window_bounds(rate):
    window = skp.match_cycles(rate)
    assert window == {RATE_2G5: 160, RATE_5G: 160, RATE_8G: 96, RATE_16G: 48, RATE_32G: 24}[rate]
    for mark_at in (-window, -1, 0, 1, window):
        events = leader_run(rate, mark_at)
        assert events["commit"] == [max(mark_at, skp.DECIDE_CYCLES)], mark_at
        assert events["skp_unmatched"] == []
    print("marks one cycle outside the window leave the set unmatched")
    for mark_at in (-window - 1, window + 1):
        events = leader_run(rate, mark_at)
        assert events["commit"] == [], mark_at
        assert events["skp_unmatched"] == [window], mark_at


def test_commit_waits_for_k_cycles():
    assert skp.DECIDE_CYCLES == 16
    events = leader_run(RATE_32G, -3)
    assert events["mark"] == [0]
    assert events["commit"] == [16]


def test_commit_needs_a_wish_of_the_fill_rule():
    # 4 rows with every credit in use hold exactly the target
    assert leader_run(RATE_32G, -3, fill=4)["commit"] == []
    assert leader_run(RATE_32G, -3, fill=5)["commit"] == [16]


def test_match_keeps_the_mark():
    rows = {0: skp.RowFlags(starts=(1,), eligible=True), 10: skp.RowFlags(starts=(1,), eligible=True)}
    events = leader_run(RATE_32G, -5, rows=rows)
    assert events["commit"] == [10 + skp.DECIDE_CYCLES]


def test_no_commit_after_the_threshold_row():
    rows = {0: skp.RowFlags(starts=(1,), eligible=True), 12: skp.RowFlags(threshold=True)}
    assert leader_run(RATE_32G, 14, rows=rows)["commit"] == []


def test_block_alone_never_marks_a_match():
    events = leader_run(RATE_32G, 30, paired=False)
    assert events["skp_unmatched"] == []
    assert events["mark"] == [0]


# Follower

def follower_run(commits, rows=None, cycles=80):
    """A follower reads an eligible set at 10 and its threshold row at 50."""
    control = skp.SkpControl()
    rows = rows or {10: skp.RowFlags(starts=(2,), eligible=True, parity=1),
                    50: skp.RowFlags(threshold=True, parity=0)}
    late, commands = [], []
    for cycle in range(cycles):
        partner = top.peer_word(0, commits.get(cycle, 0), 1, 0, RATE_32G)
        out = control.step(rows.get(cycle), partner, RATE_32G, True, True, leader=False)
        if out.skp_late:
            late.append(cycle)
        if out.command:
            commands.append((cycle, out.command))
    return late, commands


def test_follower_places_a_commit_between_set_and_threshold():
    for cycle in (11, 30, 49):
        assert follower_run({cycle: skp.ADD}) == ([], [(50, 0b010)])
    assert follower_run({20: skp.REMOVE}) == ([], [(50, 0b001)])


def test_follower_drops_a_late_commit():
    for cycle in (5, 10, 50, 51):
        assert follower_run({cycle: skp.ADD}) == ([cycle], []), cycle


def test_newer_commit_replaces_the_held_one():
    assert follower_run({20: skp.ADD, 30: skp.REMOVE}) == ([], [(50, 0b001)])


def test_follower_takes_no_commit_from_the_relock_code():
    assert follower_run({cycle: skp.RELOCK_CODE for cycle in range(5, 60)}) == ([], [])


# Two blocks reading one stream

class Block:
    """One block's buffer, SKP logic and lane editor, reading rows delay cycles after they arrive."""

    def __init__(self, rate, leader, delay):
        self.rate = rate
        self.leader = leader
        self.delay = delay
        self.buffer = top.LaneAlignedBuffer(rate)
        self.control = skp.SkpControl()
        self.editor = lane.SkpEditor(rate)
        self.written = []
        self.late = 0

    def cycle(self, cycle, words, period, partner):
        row = None
        arrived = cycle - self.delay
        if arrived >= 0 and arrived % period == 0 and arrived // period < len(words):
            self.buffer.write([words[arrived // period]] * 8, top.ALL_LANES)
            row_words = self.buffer.read(top.ALL_LANES)
            row = self.buffer.going
        # 40 rows and every credit in use make 56 words held, so the leader removes whenever it can
        out = self.control.step(row, partner, self.rate, True, True, fill=40, spare_credits=0,
                                leader=self.leader, paired=self.leader)
        if row is not None:
            written, _ = self.editor.push(row_words[0], out.command)
            self.written += written
        self.late += out.skp_late
        return top.peer_word(int(out.mark), out.commit, 1, 0, self.rate)


@pytest.mark.parametrize("rate, offset", [(RATE_32G, -10), (RATE_32G, 0), (RATE_32G, 10),
                                          (RATE_5G, -60), (RATE_5G, 60)])
def test_pair_edits_the_same_sets(rate, offset):
    rng = random.Random(rate * 100 + offset)
    period = 9 if framing.is_8b10b(rate) else 1
    per_row = 4 if framing.is_8b10b(rate) else 1
    gap = skp.GAP_SYMBOLS if framing.is_8b10b(rate) else skp.GAP_WORDS
    length = 12 * gap // per_row
    starts = [12]
    while starts[-1] + 3 * gap < length * per_row:
        starts.append(starts[-1] + rng.choice([gap + 5, gap + 20, 5, 2 * gap]))
    words = stream(rate, starts, length, [3] * len(starts))
    leader = Block(rate, True, 100)
    follower = Block(rate, False, 100 + offset)
    links = [collections.deque([0, 0]), collections.deque([0, 0])]
    for cycle in range(length * period + 400):
        leader_word = leader.cycle(cycle, words, period, links[1][0])
        follower_word = follower.cycle(cycle, words, period, links[0][0])
        links[0].append(leader_word)
        links[0].popleft()
        links[1].append(follower_word)
        links[1].popleft()
    for block in (leader, follower):
        block.written += block.editor.push(framing.IDLE_WORD)[0]
    print(f"follower {offset:+d} cycles, {len(starts)} sets")
    original = set_lengths(rate, words)
    led = set_lengths(rate, leader.written)
    followed = set_lengths(rate, follower.written)
    assert led == followed
    edited = [n for n in range(len(original)) if led[n] != original[n]]
    eligible, _ = expected_rows(starts, per_row, gap, length)
    assert len(edited) >= 3
    assert all(starts[n] // per_row in eligible for n in edited)
    assert all(led[n] == original[n] - (1 if framing.is_8b10b(rate) else 4) for n in edited)
    assert leader.late == 0 and follower.late == 0


# REFILL and the first decision

def test_refill_targets():
    assert skp.LOOP_ROWS == {RATE_2G5: 0, RATE_5G: 1, RATE_8G: 3, RATE_16G: 6, RATE_32G: 11}
    # the reserved rate codes 5 to 7 leave out no rows
    assert [skp.refill_target(4, rate) for rate in range(8)] == [20, 19, 17, 14, 9, 20, 20, 20]


def lanes_with(**fields):
    return [top.LaneView(**fields) for _ in range(8)]


def answer(sequencer, **fields):
    """Lanes that follow the flush, lock and arm together."""
    if sequencer.state == top.RELOCK and sequencer.phase == "flush":
        return lanes_with(locked=True, rx_ready=False, tx_ready=False, **fields)
    return lanes_with(locked=True, armed=True, **fields)


def bring_to_refill(sequencer, **kwargs):
    for _ in range(200):
        if sequencer.state == top.REFILL:
            return
        sequencer.step(answer(sequencer), **kwargs)
    raise AssertionError("never reached REFILL")


@pytest.mark.parametrize("rate", ALL_RATES)
def test_refill_stops_at_its_promise(rate):
    sequencer = top.Sequencer(rate=rate)
    bring_to_refill(sequencer)
    target = skp.refill_target(sequencer.watermark, rate)
    for reserved in range(target + 1):
        out = sequencer.step(answer(sequencer), reserved=reserved)
        assert out.state == top.REFILL
        assert out.pop_enable == (reserved < target), reserved
    out = sequencer.step(answer(sequencer), reserved=target)
    assert out.state == top.FORWARD


def test_refill_level_follows_the_watermark_a_cycle_late():
    sequencer = top.Sequencer(rate=RATE_32G)
    bring_to_refill(sequencer)
    assert skp.refill_target(sequencer.watermark, RATE_32G) == 9
    sequencer.watermark = 2
    print("watermark 4 to 2 with 8 rows reserved: the level drops from 9 to 7 a cycle later")
    states = []
    for _ in range(3):
        out = sequencer.step(answer(sequencer), reserved=8)
        states.append((out.state, out.pop_enable))
    assert states == [(top.REFILL, True), (top.REFILL, False), (top.FORWARD, False)]


def test_eios_ends_refill_early():
    sequencer = top.Sequencer()
    bring_to_refill(sequencer)
    out = sequencer.step(answer(sequencer, eios=True), reserved=0)
    assert out.state == top.FORWARD


# words per core cycle of one lane, 0.985 words/ns at 32 GT/s
WORD_RATE = {RATE_2G5: 0.0556, RATE_5G: 0.111, RATE_8G: 0.219, RATE_16G: 0.4375, RATE_32G: 0.875}


def refill_run(rate, phase):
    """A bring-up with rows arriving at the line rate, started phase cycles late.

    Reads start a cycle after the sequencer allows them. A read word reaches the
    transmit FIFO 4 cycles later and can leave 2.5 transmit cycles after that,
    one word a transmit cycle. Its credit is back at the top 6 cycles after it
    leaves, and the sequencer sees the top's credits 2 cycles late. Returns
    the decisions with their cycle in FORWARD and the fill that the sequencer saw.
    """
    sequencer = top.Sequencer(rate=rate)
    bring_to_refill(sequencer)
    period = 1 / WORD_RATE[rate]
    arrived = 0.0
    waiting = fill = 0
    credits = top.CREDITS
    pops = collections.deque([0] * 4)
    to_fifo = collections.deque([0] * 4)
    returning = collections.deque([0] * 6)
    seen = collections.deque([credits] * 2)
    fifo = []
    next_transmit = None
    reads_allowed = False
    forward_at = None
    decisions = []
    cycle = 0
    while forward_at is None or cycle < forward_at + 4 * skp.WINDOW_CYCLES:
        # receive words, land pops and credits
        if cycle >= phase:
            arrived += WORD_RATE[rate]
        if arrived >= 1:
            arrived -= 1
            waiting += 1
        fill += pops.popleft()
        if to_fifo.popleft():
            fifo.append(cycle + 2.5 * period)
        credits += returning.popleft()
        seen.append(credits)

        out = sequencer.step(answer(sequencer), fill=fill, reserved=fill + sum(pops), spare_credits=seen.popleft())
        if out.state == top.FORWARD and forward_at is None:
            forward_at = cycle
        if out.skp_decision:
            decisions.append((cycle - forward_at, out.skp_decision, fill))

        # pop, read and transmit
        pop = out.pop_enable and waiting > 0
        waiting -= pop
        pops.append(int(pop))
        read = reads_allowed and fill > 0 and credits > 0
        reads_allowed = out.read_rows
        fill -= read
        credits -= read
        to_fifo.append(int(read))
        if next_transmit is None and fifo and fifo[0] <= cycle:
            next_transmit = cycle
        sent = next_transmit is not None and cycle >= next_transmit and fifo and fifo[0] <= cycle
        if next_transmit is not None and cycle >= next_transmit:
            next_transmit += period
        if sent:
            fifo.pop(0)
        returning.append(int(sent))
        cycle += 1
    return decisions


@pytest.mark.parametrize("rate", ALL_RATES)
def test_first_decision_waits_for_three_windows(rate):
    for phase in range(skp.WINDOW_CYCLES):
        decisions = refill_run(rate, phase)
        assert decisions, phase
        # refill_run counts from the cycle that ends REFILL, one before FORWARD
        assert decisions[0][0] >= FIRST_DECISION + 1, (phase, decisions[0])


@pytest.mark.parametrize("rate", ALL_RATES)
def test_no_add_at_the_watermark_after_refill(rate):
    # Below 32 GT/s the 16 credits are spent before the first one returns, so
    # the credits in use after REFILL are all 16 and an add needs a fill below
    # the watermark. At 32 GT/s the second window can still read spare credits.
    watermark = top.Sequencer().watermark
    wrong = []
    for phase in range(skp.WINDOW_CYCLES):
        for cycle, decision, fill in refill_run(rate, phase)[:1]:
            if decision == skp.ADD and fill >= watermark:
                wrong.append((phase, cycle, fill))
    print(f"rate {rate}: adds at or above the watermark (phase, cycle, fill): {wrong}")
    assert wrong == []


@pytest.mark.parametrize("rate", ALL_RATES)
def test_forwarding_settles_near_the_watermark(rate):
    watermark = top.Sequencer().watermark
    fills = sorted({refill_run(rate, phase)[0][2] for phase in range(skp.WINDOW_CYCLES)})
    print(f"rate {rate}: rows held at the first decision {fills}, watermark {watermark}")
    assert watermark <= fills[0] and fills[-1] <= watermark + 3


def forward_after_refill(rate, refill_cycles):
    """A sequencer whose next step is its first in FORWARD, after refill_cycles in REFILL."""
    sequencer = top.Sequencer(rate=rate)
    bring_to_refill(sequencer)
    for _ in range(refill_cycles):
        sequencer.step(answer(sequencer), reserved=0)
    sequencer.step(answer(sequencer), reserved=64)
    assert sequencer.step(answer(sequencer), reserved=64).state == top.FORWARD
    return sequencer


@pytest.mark.parametrize("rate", ALL_RATES)
def test_first_decision_removes_above_the_target(rate):
    # The first two windows still see spare credits, the third sees every
    # credit in use, and the fill is 2 rows above the watermark.
    for refill_cycles in range(skp.WINDOW_CYCLES):
        sequencer = forward_after_refill(rate, refill_cycles)
        decisions = []
        for cycle in range(4 * skp.WINDOW_CYCLES):
            spare = max(top.CREDITS - cycle, 3) if cycle < 2 * skp.WINDOW_CYCLES else 0
            out = sequencer.step(answer(sequencer), fill=sequencer.watermark + 2, spare_credits=spare)
            if out.skp_decision:
                decisions.append(out.skp_decision)
        assert decisions[:1] == [skp.REMOVE], refill_cycles


@pytest.mark.parametrize("fill, decision", [(0, skp.ADD), (40, skp.REMOVE)])
def test_first_decision_after_three_windows(fill, decision):
    # The windows start with FORWARD, so the length of REFILL does not matter.
    for refill_cycles in range(skp.WINDOW_CYCLES):
        sequencer = forward_after_refill(RATE_32G, refill_cycles)
        decided = []
        for cycle in range(FIRST_DECISION + 8):
            out = sequencer.step(answer(sequencer), fill=fill, spare_credits=0)
            assert out.state == top.FORWARD
            if out.skp_decision:
                decided.append((cycle, out.skp_decision))
        assert decided[:1] == [(FIRST_DECISION, decision)], refill_cycles
    print(f"first decision in FORWARD cycle {FIRST_DECISION} after each REFILL length")


# Relock code

RELOCK_WORD = top.peer_word(0, skp.RELOCK_CODE, 0, 0, 0)


def forwarding(leader=1, paired=1, rate=RATE_32G):
    sequencer = top.Sequencer(rate=rate, skp_leader=leader, skp_paired=paired)
    bring_to_refill(sequencer)
    sequencer.step(answer(sequencer), reserved=64)
    assert sequencer.step(answer(sequencer), fill=8).state == top.FORWARD
    return sequencer


def reset_lane(sequencer, **fields):
    lanes = lanes_with(locked=True, armed=True, **fields)
    lanes[3].rx_ready = False
    return sequencer.step(lanes, fill=8)


def code_of(out):
    return (out.peer_out >> 5) & 3


def relock_done_of(out):
    return (out.peer_out >> 4) & 1


def relock_words(sequencer):
    """Code and relock_done of every peer word until the registered state leaves RELOCK."""
    words = []
    while True:
        registered = sequencer.state
        out = sequencer.step(answer(sequencer))
        words.append((code_of(out), relock_done_of(out)))
        if registered != top.RELOCK:
            return words


def enter_drain(sequencer):
    assert sequencer.step(lanes_with(locked=True, armed=True, eios=True, tx_idle=False), fill=8).state == top.DRAIN


@pytest.mark.parametrize("state", ["REFILL", "FORWARD"])
def test_lane_reset_sends_the_code(state):
    if state == "REFILL":
        sequencer = top.Sequencer(skp_leader=0)
        bring_to_refill(sequencer)
    else:
        sequencer = forwarding()
    out = reset_lane(sequencer)
    assert out.state == top.RELOCK and out.flush and code_of(out) == 0
    # the code follows the registered state, as relock_done does
    words = relock_words(sequencer)
    print(f"code sent for {len(words) - 1} cycles")
    assert len(words) > 10
    assert words[:-1] == [(skp.RELOCK_CODE, 0)] * (len(words) - 1)
    assert words[-1] == (0, 1)


@pytest.mark.parametrize("leader", [1, 0])
def test_lane_reset_in_drain_sends_no_code(leader):
    sequencer = forwarding(leader=leader)
    enter_drain(sequencer)
    out = reset_lane(sequencer)
    assert out.state == top.RELOCK and out.flush
    words = relock_words(sequencer)
    print(f"RELOCK for {len(words) - 1} cycles without the code")
    assert len(words) > 10
    assert words == [(0, 0)] * (len(words) - 1) + [(0, 1)]


@pytest.mark.parametrize("state", ["FORWARD", "DRAIN"])
def test_second_reset_in_relock_keeps_the_code_as_it_was(state):
    sequencer = forwarding()
    if state == "DRAIN":
        enter_drain(sequencer)
    reset_lane(sequencer)
    sent = skp.RELOCK_CODE if state == "FORWARD" else 0
    codes = set()
    while sequencer.phase != "arm":
        codes.add(code_of(sequencer.step(answer(sequencer))))
    out = reset_lane(sequencer)
    assert out.state == top.RELOCK and sequencer.phase == "flush"
    codes.add(code_of(out))
    words = relock_words(sequencer)
    print(f"second flush in RELOCK, {len(words) - 1} cycles more in RELOCK")
    assert codes == {sent}
    assert words == [(sent, 0)] * (len(words) - 1) + [(0, 1)]


def test_block_alone_sends_no_code():
    sequencer = forwarding(leader=1, paired=0)
    reset_lane(sequencer)
    assert all(code_of(sequencer.step(answer(sequencer))) == 0 for _ in range(30))


def test_relock_from_idle_sends_no_code():
    sequencer = forwarding()
    eios = lanes_with(locked=True, armed=True, eios=True, tx_idle=False, requested_rate=RATE_32G)
    sequencer.step(eios, fill=8)
    sequencer.step(eios, fill=0)
    idle = lanes_with(eios=True, tx_idle=True, rx_idle=True, requested_rate=RATE_32G)
    assert sequencer.step(idle).state == top.IDLE
    out = sequencer.step(lanes_with(tx_idle=True))
    assert out.state == top.RELOCK
    assert all(code_of(sequencer.step(answer(sequencer))) == 0 for _ in range(30))


@pytest.mark.parametrize("state", ["REFILL", "FORWARD"])
def test_code_is_obeyed_on_its_rising_edge(state):
    sequencer = forwarding(leader=0) if state == "FORWARD" else top.Sequencer(skp_leader=0)
    if state == "REFILL":
        bring_to_refill(sequencer)
    sequencer.step(answer(sequencer), fill=8, peers=[0, 0, 0])
    out = sequencer.step(answer(sequencer), fill=8, peers=[RELOCK_WORD, 0, 0])
    assert out.state == top.RELOCK and out.flush
    assert (code_of(out), relock_done_of(out)) == (0, 1) and not out.skp_late
    out = sequencer.step(answer(sequencer), peers=[RELOCK_WORD, 0, 0])
    assert (code_of(out), relock_done_of(out)) == (skp.RELOCK_CODE, 0)


def test_code_held_from_before_is_ignored():
    sequencer = top.Sequencer(skp_leader=0)
    for _ in range(200):
        if sequencer.state == top.FORWARD:
            break
        sequencer.step(answer(sequencer), reserved=64, peers=[RELOCK_WORD, 0, 0])
    assert sequencer.state == top.FORWARD
    out = sequencer.step(answer(sequencer), fill=8, peers=[RELOCK_WORD, 0, 0])
    assert out.state == top.FORWARD


def test_code_ignored_by_a_block_alone():
    sequencer = forwarding(leader=1, paired=0)
    sequencer.step(answer(sequencer), fill=8, peers=[0, 0, 0])
    assert sequencer.step(answer(sequencer), fill=8, peers=[RELOCK_WORD, 0, 0]).state == top.FORWARD


@pytest.mark.parametrize("state", ["RELOCK", "DRAIN", "IDLE", "RATE_CHANGE"])
def test_code_ignored_outside_refill_and_forward(state):
    sequencer = forwarding(leader=0)
    requested = RATE_8G if state == "RATE_CHANGE" else RATE_32G
    eios = lanes_with(locked=True, armed=True, eios=True, tx_idle=False, requested_rate=requested)
    idle = lanes_with(eios=True, tx_idle=True, rx_idle=True, requested_rate=requested)
    if state == "RELOCK":
        reset_lane(sequencer)
        while sequencer.phase != "arm":
            sequencer.step(answer(sequencer))
        lanes = lanes_with(locked=True)
    elif state == "DRAIN":
        sequencer.step(eios, fill=8)
        lanes = eios
    else:
        sequencer.step(eios, fill=8)
        sequencer.step(eios, fill=0)
        assert sequencer.step(idle).state == top.IDLE
        lanes = idle
        if state == "RATE_CHANGE":
            agree = top.peer_word(0, 0, 0, 1, RATE_8G)
            assert sequencer.step(idle, peers=[agree] * 3).state == top.RATE_CHANGE
    before = (sequencer.state, sequencer.phase)
    sequencer.step(lanes, peers=[0, 0, 0])
    out = sequencer.step(lanes, peers=[RELOCK_WORD | top.peer_word(0, 0, 0, 1, requested)] * 3)
    assert (out.state, sequencer.phase) == before and not out.flush


def test_both_blocks_relock_once():
    blocks = [forwarding(leader=1, paired=1), forwarding(leader=0)]
    links = [collections.deque([0, 0]), collections.deque([0, 0])]
    restarts = [0, 0]
    states = [[], []]
    for cycle in range(120):
        outs = []
        for index, sequencer in enumerate(blocks):
            before = sequencer.state
            if cycle == 5 and index == 0:
                lanes = lanes_with(locked=True, armed=True)
                lanes[2].tx_ready = False
            else:
                lanes = answer(sequencer)
            out = sequencer.step(lanes, fill=8, reserved=64, peers=[links[1 - index][0], 0, 0])
            restarts[index] += before != top.RELOCK and out.state == top.RELOCK
            states[index].append(out.state)
            assert not out.skp_late
            outs.append(out.peer_out)
        for index in (0, 1):
            links[index].append(outs[index])
            links[index].popleft()
    print(f"leader back in FORWARD at {states[0].index(top.FORWARD, 6)}, follower at {states[1].index(top.FORWARD, 8)}")
    assert restarts == [1, 1]
    assert states[0][-1] == states[1][-1] == top.FORWARD
    # The leader's code leaves in the cycle after its reset and takes two
    # cycles to reach the follower's sequencer.
    assert states[0].index(top.RELOCK) == 5 and states[1].index(top.RELOCK) == 8


# ERRORS.skp_unmatched and the register masks

def test_unmatched_needs_the_partner_relocked():
    window = skp.match_cycles(RATE_32G)
    assert leader_run(RATE_32G, window + 1)["skp_unmatched"] == [window]
    assert leader_run(RATE_32G, window + 1, partner_relocked=False)["skp_unmatched"] == []


def test_unmatched_waits_for_the_first_mark_of_the_partner():
    # The first set is given up before the partner has marked, the second
    # after its first mark, which comes too late to match either.
    window = skp.match_cycles(RATE_32G)
    second = 2 * window + 10
    rows = {0: skp.RowFlags(starts=(1,), eligible=True), second: skp.RowFlags(starts=(1,), eligible=True)}
    events = leader_run(RATE_32G, window + 5, rows=rows, cycles=second + window + 8, seen=False)
    print(f"marks {events['mark']}, unmatched {events['skp_unmatched']}")
    assert events["mark"] == [0, second]
    assert events["skp_unmatched"] == [second + window]


def test_unmatched_never_set_by_a_follower():
    control = skp.SkpControl()
    for cycle in range(100):
        row = skp.RowFlags(starts=(1,), eligible=True) if cycle == 30 else None
        partner = top.peer_word(int(cycle == 0), 0, 1, 0, RATE_32G)
        assert not control.step(row, partner, RATE_32G, True, True, leader=False).skp_unmatched


def port_run(mark_port, reset_at=None):
    """A paired leader whose mark leaves on peer_out in cycle 41; mark_port is the partner's port.

    The partner has also marked once in cycle 1, too early to match.
    """
    window = skp.match_cycles(RATE_32G)
    sequencer = forwarding(leader=1, paired=1)
    events = collections.defaultdict(list)
    for cycle in range(1, 40 + 2 * window):
        # the port's word of the cycle before is the one that the sequencer sees
        seen = top.peer_word(int(cycle - 1 in (1, mark_port)), 0, 1, 0, RATE_32G)
        row = skp.RowFlags(starts=(1,), eligible=True) if cycle == 40 else None
        lanes = answer(sequencer)
        if cycle == reset_at:
            lanes[5].rx_ready = False
        out = sequencer.step(lanes, fill=40, spare_credits=0, row=row, peers=[seen, 0, 0])
        # peer_out leaves from a flop, so the port shows it a cycle later
        if out.peer_out >> 7:
            events["mark"].append(cycle + 1)
        if code_of(out) in (skp.REMOVE, skp.ADD):
            events["commit"].append(cycle + 1)
        if out.error_sets:
            events["unmatched"].append(cycle)
    return events


def test_window_at_the_ports():
    # A mark on the partner's port from t - M - 2 to t + M - 2 matches the set
    # whose mark leaves in cycle t, and otherwise the set is given up in t + M - 1.
    window = skp.match_cycles(RATE_32G)
    mark = 41
    assert port_run(None)["mark"] == [mark]
    for port in (mark - window - 2, mark + window - 2):
        events = port_run(port)
        assert events["commit"] and events["unmatched"] == [], port
    for port in (mark - window - 3, mark + window - 1):
        events = port_run(port)
        assert events["commit"] == [] and events["unmatched"] == [mark + window - 1], port


def test_flush_ends_the_window_quietly():
    assert port_run(None, reset_at=50)["unmatched"] == []


def test_unmatched_reaches_errors():
    sequencer = forwarding(leader=1, paired=1)
    regs = registers.RegisterFile()
    seen = []
    for cycle in range(80):
        row = skp.RowFlags(starts=(1,), eligible=True) if cycle == 30 else None
        partner = top.peer_word(int(cycle == 0), 0, 1, 0, RATE_32G)
        out = sequencer.step(answer(sequencer), fill=8, row=row, peers=[partner, 0, 0])
        regs.cycle(error_sets=out.error_sets)
        if out.error_sets:
            seen.append((cycle, out.error_sets))
    assert seen == [(30 + skp.match_cycles(RATE_32G), registers.SKP_UNMATCHED)]
    assert regs.read(registers.ERRORS) == 1 << 26


def test_unmatched_waits_for_a_mark_after_the_flush():
    # The partner marks, and a lane reset then flushes the leader. The first set
    # after the relock is given up quietly, and the next one, after a new mark, is reported.
    window = skp.match_cycles(RATE_32G)
    relocked = top.peer_word(0, 0, 1, 0, RATE_32G)
    marked = top.peer_word(1, 0, 1, 0, RATE_32G)
    sequencer = forwarding(leader=1, paired=1)
    sequencer.step(answer(sequencer), fill=8, peers=[marked, 0, 0])
    reset_lane(sequencer)
    while sequencer.state != top.FORWARD:
        sequencer.step(answer(sequencer), reserved=64, peers=[relocked, 0, 0])
    first, mark, second = 2, window + 10, 2 * window + 20
    rows = {first: skp.RowFlags(starts=(1,), eligible=True), second: skp.RowFlags(starts=(1,), eligible=True)}
    unmatched = []
    for cycle in range(second + window + 8):
        partner = marked if cycle == mark else relocked
        out = sequencer.step(answer(sequencer), fill=8, row=rows.get(cycle), peers=[partner, 0, 0])
        if out.skp_unmatched:
            unmatched.append(cycle)
    print(f"sets given up unmatched in cycles {first + window} and {second + window}, reported {unmatched}")
    assert unmatched == [second + window]


def test_errors_bit_26_is_write_one_to_clear():
    regs = registers.RegisterFile()
    regs.cycle(error_sets=registers.SKP_UNMATCHED | registers.SKP_LATE)
    regs.cycle(write=(registers.ERRORS, 1 << 26))
    assert regs.read(registers.ERRORS) == 1 << 25
    regs.cycle(write=(registers.ERRORS, 1 << 26), error_sets=registers.SKP_UNMATCHED)
    assert regs.read(registers.ERRORS) == 3 << 25
    regs.cycle(error_sets=1 << 27)
    assert regs.read(registers.ERRORS) == 3 << 25


def test_control_and_errors_masks():
    assert registers.ERRORS_MASK == 0x07FFFFFF
    assert registers.WRITE_MASK[registers.CONTROL] == 0x1FF
    regs = registers.RegisterFile()
    regs.cycle(write=(registers.CONTROL, 0xFFFFFFFF))
    assert regs.read(registers.CONTROL) == 0x1FF
    assert (regs.skp_leader, regs.skp_paired, regs.partner) == (1, 1, 3)
    regs.cycle(write=(registers.CONTROL, 0x0FE))
    assert (regs.skp_leader, regs.skp_paired, regs.partner) == (0, 0, 3)
