# 128b/130b scrambler
"""Lane LFSR of the 128b/130b code, G(X) = X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1.

The LFSR is kept in Galois form: state bit i is the coefficient of X^i, and
one step multiplies the state by X modulo G(X). The key bit for a line bit is
state bit 22 before the step. Eight steps are taken for each symbol, least
significant data bit first.
"""

WIDTH = 23
MASK = (1 << WIDTH) - 1

# X^23 mod G(X): X^21 + X^16 + X^8 + X^5 + X^2 + 1
FEEDBACK = (1 << 21) | (1 << 16) | (1 << 8) | (1 << 5) | (1 << 2) | 1

SEEDS = (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB, 0x010F12, 0x19CFC9, 0x0277CE, 0x1BB807)


def seed_for_lane(lane_number):
    return SEEDS[lane_number % 8]


def step(state):
    """One bit: return (key_bit, next_state)."""
    key = (state >> 22) & 1
    state = (state << 1) & MASK
    if key:
        state ^= FEEDBACK
    return key, state


class Lfsr:
    def __init__(self, lane_number=0):
        self.lane_number = lane_number
        self.state = seed_for_lane(lane_number)

    def reseed(self):
        self.state = seed_for_lane(self.lane_number)

    def key_byte(self):
        """Advance eight steps and return the key bits as a byte, bit 0 first."""
        key = 0
        for i in range(8):
            bit, self.state = step(self.state)
            key |= bit << i
        return key

    def advance(self, symbols):
        for _ in range(symbols):
            self.key_byte()
