# Model tests of release 1.3
import importlib

import pytest

from model_copy import ROOT, lay_model

RELEASE_13 = ROOT / "eco" / "release-1.3"
MODEL_PATCHES = (sorted((ROOT / "eco" / "patches").glob("*.patch")) + [ROOT / "eco" / "release-1.2" / "70-model.patch"]
                 + sorted(RELEASE_13.glob("*.patch")))

# Take the rate rule from held/ while it is kept out of the applied patches.
if not (RELEASE_13 / "180-rate-rule.patch").exists():
    MODEL_PATCHES.append(RELEASE_13 / "held" / "180-rate-rule.patch")

# The patched copy must exist, or every test here fails at collection.
MODEL_FOLDER = lay_model("model13", MODEL_PATCHES)
skp = importlib.import_module("model13.skp")
top = importlib.import_module("model13.top")

from model13.framing import RATE_2G5, RATE_5G, RATE_8G, RATE_16G, RATE_32G  # noqa: E402

GT_S = {RATE_2G5: "2.5", RATE_5G: "5", RATE_8G: "8", RATE_16G: "16", RATE_32G: "32"}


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


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="the model compares the peers in the first cycle of IDLE")
def test_idle_lasts_two_cycles_at_least():
    sequencer = forwarding(RATE_32G)
    peers = [drained(RATE_8G)] * 3
    idle = drain(sequencer, RATE_8G, peers=peers)
    assert sequencer.step(idle, peers=peers).state == top.IDLE
