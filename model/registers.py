# Register map

ID_VALUE = 0x52544D01

ID = 0x000
CONTROL = 0x004
WATERMARK = 0x008
RELOCK_TIMEOUT = 0x00C
STATE = 0x010
LANE_LOCK = 0x014
SKP_COUNT = 0x018
ERRORS = 0x01C
LANE_STATUS = 0x020

RESET = {
    CONTROL: 0x00000001,
    WATERMARK: 0x00000204,
    RELOCK_TIMEOUT: 0x00010000,
    ERRORS: 0x00000000,
}

WRITE_MASK = {
    CONTROL: 0x000000FF,
    WATERMARK: 0x00000F3F,
    RELOCK_TIMEOUT: 0x000FFFFF,
}

ERRORS_MASK = 0x01FFFFFF


class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = dict(RESET)
        # hardware view, refreshed by the top every cycle
        self.state = 4
        self.rate = 0
        self.active = 0xFF
        self.fill = 0
        self.locked = 0
        self.rx_idle = 0
        self.tx_idle = 0
        self.removed = 0
        self.added = 0
        self.lane_status = [0] * 8

    # Fields

    @property
    def skp_leader(self):
        return self.values[CONTROL] & 1

    @property
    def partner(self):
        return (self.values[CONTROL] >> 1) & 3

    @property
    def lane_half(self):
        return (self.values[CONTROL] >> 3) & 1

    @property
    def rate_override(self):
        control = self.values[CONTROL]
        return (control >> 5) & 7 if control & 0x10 else None

    @property
    def watermark(self):
        return self.values[WATERMARK] & 0x3F

    @property
    def hysteresis(self):
        return (self.values[WATERMARK] >> 8) & 0xF

    @property
    def relock_timeout(self):
        return self.values[RELOCK_TIMEOUT] & 0xFFFFF

    # Access

    def read(self, address):
        address &= 0xFFC
        if address == ID:
            return ID_VALUE
        if address in (CONTROL, WATERMARK, RELOCK_TIMEOUT, ERRORS):
            return self.values[address]
        if address == STATE:
            return (self.state & 7) | (self.rate & 7) << 8 | self.active << 16 | (self.fill & 0x7F) << 24
        if address == LANE_LOCK:
            return self.locked | self.rx_idle << 8 | self.tx_idle << 16
        if address == SKP_COUNT:
            return (self.removed & 0xFFFF) | (self.added & 0xFFFF) << 16
        if LANE_STATUS <= address < LANE_STATUS + 32:
            return self.lane_status[(address - LANE_STATUS) // 4] & 0xFFFF
        return 0

    def cycle(self, write=None, error_sets=0):
        """One core cycle: an optional (address, data) write and the error bits set by hardware.

        A hardware set and a write-one-to-clear of the same ERRORS bit in one
        cycle leave the bit set.
        """
        errors = self.values[ERRORS]
        if write is not None:
            address, data = write
            address &= 0xFFC
            if address in WRITE_MASK:
                self.values[address] = data & WRITE_MASK[address]
            elif address == ERRORS:
                errors &= ~data
        self.values[ERRORS] = (errors | error_sets) & ERRORS_MASK
