# Model tests of release 1.5: both blocks of a pair forward from one marker
import importlib
from collections import deque

import pytest

from model_copy import ROOT, lay_model

MODEL_PATCHES = (sorted((ROOT / "eco" / "patches").glob("*.patch")) + [ROOT / "eco" / "release-1.2" / "70-model.patch"]
                 + sorted((ROOT / "eco" / "release-1.3").glob("*.patch"))
                 + sorted((ROOT / "eco" / "release-1.4").glob("*.patch"))
                 + sorted((ROOT / "eco" / "release-1.5").glob("*.patch")))

# The patched copy must exist, or every test here fails at collection.
MODEL_FOLDER = lay_model("model15p", MODEL_PATCHES)
skp = importlib.import_module("model15p.skp")
top = importlib.import_module("model15p.top")

from model15p.framing import RATE_2G5, RATE_8G, RATE_16G, RATE_32G  # noqa: E402

GT_S = {RATE_2G5: "2.5", RATE_8G: "8", RATE_16G: "16", RATE_32G: "32"}
LEADER = 0
FOLLOWER = 1
NAMES = ("leader", "follower")
CORE_NS = 1 / 1.125

# peer_out flop and peer_in flop
PEER_LATENCY = 2

# Cycles from a marker at the lane to its armed bit at the sequencer, and the
# EIEOS that a lane whose receive side was reset locks on, cycles ahead of
# the marker that follows it. A lane takes a marker only if its flush ended
# at least READY_LEAD cycles before it.
ARM_DELAY = 5
EIEOS_AHEAD = 1
READY_LEAD = 1


def marker_interval(rate):
    """Core cycles between markers: 33 blocks of training at 128b/130b, and 562 symbols
    at 8b/10b, less than half of the shortest SKP interval."""
    gt_s = float(GT_S[rate])
    bits = 562 * 10 if rate == RATE_2G5 else 33 * 130
    return round(bits / gt_s / CORE_NS)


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


def block(role, rate):
    """A paired block of the given role forwarding at rate, its partner on peer_in_0."""
    settings = dict(skp_leader=1, skp_paired=1) if role == LEADER else dict(skp_leader=0)
    sequencer = top.Sequencer(rate=rate, target_rate=rate, partner=0, **settings)
    for _ in range(200):
        if sequencer.state == top.REFILL:
            break
        sequencer.step(answer(sequencer))
    sequencer.step(answer(sequencer), reserved=64)
    assert sequencer.step(answer(sequencer), fill=8).state == top.FORWARD
    return sequencer


def idle_at(role, previous, current):
    """A paired block in IDLE whose rate went from previous to current there."""
    sequencer = block(role, previous)
    others = [drained(current)] * 3 if current != previous else DRAINING
    eios = lanes_with(locked=True, armed=True, eios=True, tx_idle=False, requested_rate=current)
    assert sequencer.step(eios, fill=8, peers=others).state == top.DRAIN
    sequencer.step(eios, fill=0, peers=others)
    idle = lanes_with(eios=True, tx_idle=True, rx_idle=True, requested_rate=current)
    for _ in range(40):
        out = sequencer.step(idle, peers=others)
        if (out.state, out.phy_rate) == (top.IDLE, current):
            break
    assert (sequencer.state, sequencer.rate) == (top.IDLE, current)
    return sequencer


class MarkedLine:
    """The lanes of both blocks on a link that carries a marker every interval cycles.

    Block b's lanes see marker j in cycle phase + skew[b] + j * interval. A block's lanes
    take the first marker at least READY_LEAD cycles after their flush ended and show it
    armed ARM_DELAY cycles later. A lane whose receive side is reset reports rx_ready = 0
    for one cycle and is then unlocked until the EIEOS ahead of the next marker.
    """

    def __init__(self, interval, skew=(0, 0), phase=0, wake=None):
        self.interval = interval
        self.skew = skew
        self.phase = phase
        self.wake = wake
        self.ready_since = [None, None]
        self.taken = [None, None]
        self.forwarded_from = [None, None]
        self.resets = {}
        self.locks = {}

    def marker(self, index, number):
        return self.phase + self.skew[index] + number * self.interval

    def next_marker(self, index, cycle):
        number = 0
        while self.marker(index, number) < cycle:
            number += 1
        return number

    def reset(self, index, lane, cycle):
        self.resets[(index, lane)] = cycle
        self.locks[(index, lane)] = (cycle, self.marker(index, self.next_marker(index, cycle + EIEOS_AHEAD + 1)) - EIEOS_AHEAD)

    def lock_late(self, index, lane, number):
        """Keep a lane unlocked until the EIEOS ahead of marker number."""
        self.locks[(index, lane)] = (0, self.marker(index, number) - EIEOS_AHEAD)

    def lines(self, index, last, cycle):
        if self.wake is not None and cycle < self.wake[index]:
            return lanes_with(rx_idle=True, tx_idle=True, eios=True)
        if last.state == top.RELOCK and last.flush:
            self.ready_since[index] = None
            self.taken[index] = None
            lanes = lanes_with(locked=True, rx_ready=False, tx_ready=False)
        else:
            if self.ready_since[index] is None:
                self.ready_since[index] = cycle
                self.taken[index] = self.next_marker(index, cycle + READY_LEAD)
            armed = cycle >= self.marker(index, self.taken[index]) + ARM_DELAY
            if armed and last.state == top.RELOCK:
                self.forwarded_from[index] = self.taken[index]
            lanes = lanes_with(locked=True, armed=armed)
        for (reset_block, lane), (unlocked_from, locked_from) in self.locks.items():
            if reset_block == index and unlocked_from <= cycle < locked_from:
                lanes[lane].locked = False
                lanes[lane].armed = False
        for (reset_block, lane), reset_cycle in self.resets.items():
            if reset_block == index and cycle == reset_cycle:
                lanes[lane].rx_ready = False
        return lanes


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
        self.codes = [0, 0]

    def step(self, line):
        seen = [self.words[FOLLOWER][0], self.words[LEADER][0]]
        for index, sequencer in enumerate(self.blocks):
            before = self.outs[index]
            lanes = line.lines(index, before, self.cycle)
            out = sequencer.step(lanes, fill=8, reserved=64, peers=[seen[index]] + DRAINING[:2])
            if out.state == top.REFILL and before.state != top.REFILL:
                self.refills[index].append(self.cycle)
            if out.state == top.RELOCK and before.state in (top.REFILL, top.FORWARD):
                self.relocks[index].append(self.cycle)
            code = code_of(out.peer_out)
            if code == skp.RELOCK_CODE and self.codes[index] != code:
                self.code_rises[index] += 1
            self.codes[index] = code
            self.words[index].append(out.peer_out)
            self.outs[index] = out
        self.cycle += 1

    def run(self, line, cycles):
        for _ in range(cycles):
            self.step(line)

    def forwarding(self):
        return all(out.state == top.FORWARD for out in self.outs)


def report(pair, line, label):
    print(f"{label}: markers {line.forwarded_from}, REFILL at leader {pair.refills[LEADER]}, "
          f"follower {pair.refills[FOLLOWER]}; code rises {pair.code_rises}")


# The rule at the sequencer

@pytest.mark.parametrize("rate", [RATE_2G5, RATE_8G, RATE_16G, RATE_32G])
def test_partner_forwarding_a_window_before_the_first_arm_is_rejoined(rate):
    # The partner's relock_done shows from cycle shown on, after this block's flush has
    # ended, and the block's lanes arm in cycle ARMED.
    window = skp.match_cycles(rate)
    armed_cycle = window + 60
    outcomes = {}
    for shown in range(armed_cycle - window - 3, armed_cycle + 2):
        sequencer = top.Sequencer(rate=rate, target_rate=rate, skp_leader=0, partner=0)
        for cycle in range(armed_cycle + 40):
            partner = top.peer_word(0, 0, int(cycle >= shown), 0, rate)
            if sequencer.state == top.RELOCK and sequencer.phase == "flush":
                lanes = lanes_with(locked=True, rx_ready=False, tx_ready=False)
            else:
                lanes = lanes_with(locked=True, armed=cycle >= armed_cycle)
            out = sequencer.step(lanes, fill=8, reserved=64, peers=[partner] + DRAINING[:2])
            if cycle == 40:
                assert sequencer.phase == "arm", "the flush must end long before the partner refills"
            if out.state == top.REFILL or code_of(out.peer_out) == skp.RELOCK_CODE:
                break
        rejoined = code_of(out.peer_out) == skp.RELOCK_CODE
        outcomes[armed_cycle - shown] = rejoined
        assert rejoined == (armed_cycle - shown >= window), f"partner forwarding {armed_cycle - shown} cycles"
    least = min(age for age, rejoined in outcomes.items() if rejoined)
    print(f"{GT_S[rate]} GT/s: rejoins when the partner has shown relock_done for {least} cycles or more "
          f"at the first arm, of {min(outcomes)} to {max(outcomes)} tried, window {window}")


# A lane reset in FORWARD

@pytest.mark.parametrize("rate", [RATE_2G5, RATE_8G, RATE_16G, RATE_32G])
@pytest.mark.parametrize("reset_block", [LEADER, FOLLOWER])
def test_lane_reset_leaves_both_blocks_on_one_marker(rate, reset_block):
    # One lane's receive side is reset in FORWARD and locks again on the EIEOS ahead
    # of the next marker, while the partner relocks on the code at once. The reset
    # falls at every phase of the marker interval.
    interval = marker_interval(rate)
    other = 1 - reset_block
    steps = range(0, interval, interval // 24)
    splits = []
    rejoins = 0
    for offset in steps:
        pair = Pair(block(LEADER, rate), block(FOLLOWER, rate))
        line = MarkedLine(interval, phase=interval)
        reset_cycle = 2 * interval + offset
        line.reset(reset_block, 4, reset_cycle)
        pair.run(line, reset_cycle + 4 * interval)
        assert pair.forwarding(), f"reset at {offset}: not forwarding"
        if line.forwarded_from[LEADER] != line.forwarded_from[FOLLOWER]:
            splits.append(offset)
            report(pair, line, f"reset at {offset}")
        assert pair.code_rises[reset_block] in (1, 2) and pair.code_rises[other] in (1, 2)
        rejoins += pair.code_rises[reset_block] - 1
    print(f"{GT_S[rate]} GT/s, {NAMES[reset_block]} lane 4 reset at {len(steps)} phases: "
          f"{len(splits)} split, {rejoins} rejoins")
    assert not splits


def test_reset_lane_locking_just_before_the_partners_marker():
    # The case found on the bench at 32 GT/s: the follower's lane locks on the EIEOS
    # right ahead of the marker on which the leader arms.
    interval = marker_interval(RATE_32G)
    pair = Pair(block(LEADER, RATE_32G), block(FOLLOWER, RATE_32G))
    line = MarkedLine(interval, phase=interval)
    reset_cycle = 3 * interval - 20
    line.reset(FOLLOWER, 4, reset_cycle)
    pair.run(line, reset_cycle + 6 * interval)
    report(pair, line, "follower lane 4 reset 20 cycles before a marker")
    assert pair.forwarding()
    assert line.forwarded_from[LEADER] == line.forwarded_from[FOLLOWER]
    assert pair.code_rises == [2, 2], "the follower rejoins once, and the leader answers each code"
    assert len(pair.relocks[LEADER]) == 2 and not pair.relocks[FOLLOWER][1:]
    assert abs(pair.refills[LEADER][-1] - pair.refills[FOLLOWER][-1]) <= 4


# A joint wake

@pytest.mark.parametrize("late", [LEADER, FOLLOWER])
def test_joint_wake_with_one_block_a_marker_late(late):
    # Both lines wake in one cycle after a rate change in IDLE, and one of the late
    # block's lanes locks only on the EIEOS ahead of the marker on which its partner arms.
    interval = marker_interval(RATE_16G)
    pair = Pair(idle_at(LEADER, RATE_32G, RATE_16G), idle_at(FOLLOWER, RATE_32G, RATE_16G))
    line = MarkedLine(interval, phase=40, wake=(10, 10))
    line.lock_late(late, 2, 0)
    pair.run(line, 6 * interval)
    report(pair, line, f"the {NAMES[late]} locks a marker late")
    assert pair.forwarding()
    assert line.forwarded_from[LEADER] == line.forwarded_from[FOLLOWER]
    assert pair.code_rises == [1, 1]


@pytest.mark.parametrize("skew", range(-9, 10, 3))
def test_joint_wake_within_the_skew_needs_no_rejoin(skew):
    # The follower's lanes see each marker skew cycles after the leader's, up to 9 cycles
    # (8 ns, more than the 6.3 ns that can pass the arming check at 32 GT/s), and the
    # two lines wake up to 8 cycles apart.
    interval = marker_interval(RATE_32G)
    for wake in range(0, 9, 2):
        pair = Pair(idle_at(LEADER, RATE_32G, RATE_32G), idle_at(FOLLOWER, RATE_32G, RATE_32G))
        line = MarkedLine(interval, skew=(0, skew) if skew > 0 else (-skew, 0), phase=60, wake=(10, 10 + wake))
        pair.run(line, 4 * interval)
        assert pair.forwarding()
        assert line.forwarded_from[LEADER] == line.forwarded_from[FOLLOWER]
        assert pair.code_rises == [0, 0], f"skew {skew}, wake {wake}: no code expected"
        assert abs(pair.refills[LEADER][-1] - pair.refills[FOLLOWER][-1]) <= abs(skew) + 1
    print(f"skew {skew} cycles: both blocks refill from one marker without a code at every wake")
