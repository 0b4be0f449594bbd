# Lane transmit side: SKP editor and credits

from . import framing
from .framing import (COM, IDL, SKP, DATA, IDLE, KIND_SKP, OS_SKP,
                      make_tag, tag_kind, tag_valid, unpack)
from .line_code import decode, encode
from .top import CREDITS

NONE, REMOVE, ADD = 0, 1, 2
SKP_WORD = 0xAAAAAAAA


def _floor4(value):
    return value // 4


class SkpEditor:
    """Takes words and SKP commands from the top and writes the transmit FIFO.

    push() returns the words written and the change in owed credits caused by
    edits (+1 a credit returned at once, -1 a credit withheld).
    """

    def __init__(self, rate):
        self.code_8b10b = framing.is_8b10b(rate)
        self.flush()

    def flush(self):
        self.command = None
        self.count_bit = 0
        self.net_symbols = 0
        self.removed = 0
        self.added = 0
        # 128b/130b set in progress
        self.set_action = NONE
        self.set_words = 0
        self.set_tag = 0
        self.in_set = False
        # 8b/10b symbol queue and pending SKP run
        self.queue = []
        self.run = None

    # Commands

    def latch(self, skp_cmd):
        count, add, remove = (skp_cmd >> 2) & 1, (skp_cmd >> 1) & 1, skp_cmd & 1
        if add != remove:
            self.command = (count, ADD if add else REMOVE)

    def _match_set(self):
        action = NONE
        if self.command is not None and self.command[0] == self.count_bit:
            action = self.command[1]
            self.command = None
        self.count_bit ^= 1
        return action

    # Words

    def push(self, word, skp_cmd=0):
        self.latch(skp_cmd)
        tag, data = word
        if not tag_valid(tag):
            return [], 1
        if self.code_8b10b:
            return self._push_8b10b(tag, data)
        return self._push_128b130b(tag, data)

    def _push_128b130b(self, tag, data):
        out = []
        credit = 0
        kind = tag_kind(tag)
        block_start = bool(tag & 8)
        if block_start:
            self.in_set = kind == KIND_SKP
            if self.in_set:
                self.set_action = self._match_set()
                self.set_words = 1
                self.set_tag = tag & ~8
                out.append((tag, data))
                return out, credit
        if not self.in_set:
            out.append((tag, data))
            return out, credit

        first_symbol = data & 0xFF
        if first_symbol in (framing.OS_SKP_END, framing.OS_SKP_END_CTL):
            # all SKP words of a set are equal, so an added one goes before SKP_END
            if self.set_action == ADD and self.set_words <= 4:
                out.append((self.set_tag, SKP_WORD))
                self.added += 1
                credit -= 1
            out.append((tag, data))
            self.in_set = False
            return out, credit
        if self.set_action == REMOVE and self.set_words == 1 and data == SKP_WORD:
            self.set_action = NONE
            self.removed += 1
            self.set_words += 1
            return out, 1
        self.set_words += 1
        out.append((tag, data))
        return out, credit

    def _push_8b10b(self, tag, data):
        if tag_kind(tag) == IDLE:
            return self._finish_8b10b(), 0
        credit_before = _floor4(self.net_symbols)
        for n, byte in enumerate(unpack(data)):
            self._symbol((byte, bool((tag >> n) & 1)))
        return self._drain_queue(), _floor4(self.net_symbols) - credit_before

    def _symbol(self, symbol):
        if self.run is not None:
            if symbol == (SKP, True):
                self.run["count"] += 1
                return
            if self.run["count"] == 0:
                self.queue.append((COM, True))
                self.run = None
            else:
                self._close_run()
        if symbol == (COM, True):
            self.run = {"count": 0}
            return
        self.queue.append(symbol)

    def _close_run(self):
        count = self.run["count"]
        action = self._match_set()
        if action == REMOVE and count >= 2:
            count -= 1
            self.net_symbols += 1
            self.removed += 1
        elif action == ADD and count <= 4:
            count += 1
            self.net_symbols -= 1
            self.added += 1
        self.queue += [(COM, True)] + [(SKP, True)] * count
        self.run = None

    def _drain_queue(self):
        out = []
        while len(self.queue) >= 4:
            group, self.queue = self.queue[:4], self.queue[4:]
            out.append(_word_8b10b(group))
        return out

    def _finish_8b10b(self):
        if self.run is not None:
            if self.run["count"]:
                self._close_run()
            else:
                self.queue.append((COM, True))
                self.run = None
        pad = (-len(self.queue)) % 4
        self.queue += [(IDL, True)] * pad
        self.net_symbols -= pad
        out = self._drain_queue()
        out.append(framing.IDLE_WORD)
        return out

    def held_symbols(self):
        """Symbols written by the top but not yet in the transmit FIFO."""
        pending = 0 if self.run is None else 1 + self.run["count"]
        return len(self.queue) + pending


def _word_8b10b(group):
    # The transmit path needs only the K flags, so repacked words carry kind DATA.
    flags = sum(int(control) << n for n, (_, control) in enumerate(group))
    kind = DATA
    data = sum(byte << (8 * n) for n, (byte, _) in enumerate(group))
    return (make_tag(kind, flags), data)


class CreditLoop:
    """One lane's credits between the top and the transmit FIFO."""

    START = CREDITS

    def __init__(self, rate):
        self.editor = SkpEditor(rate)
        self.top_credits = self.START
        self.fifo = []
        self.owed = 0

    def send(self, word, skp_cmd=0):
        assert self.top_credits > 0, "row read without a credit"
        self.top_credits -= 1
        out, credit = self.editor.push(word, skp_cmd)
        self.fifo += out
        self.owed += credit

    def transmit(self):
        """The transmit path reads one word."""
        if not self.fifo:
            return None
        self.owed += 1
        return self.fifo.pop(0)

    def return_credit(self):
        """One tx_credit pulse."""
        if self.owed > 0:
            self.owed -= 1
            self.top_credits += 1

    def held_words(self):
        return len(self.fifo) + -(-self.editor.held_symbols() // 4)

    def total(self):
        return self.top_credits + self.owed + self.held_words()


class TimedCreditLoop(CreditLoop):
    """The credit loop cycle by cycle, with the registers between top and lane.

    A row read spends a credit and the word passes the macro, the top flop and
    the lane flop before the editor writes it. A credit that the lane issues
    passes its tx_credit flop and the top flop before the top can spend it.
    """

    FORWARD_STAGES = 3
    RETURN_STAGES = 2
    EDIT_CREDIT_LAG = 2

    def __init__(self, rate):
        super().__init__(rate)
        self.forward = [None] * self.FORWARD_STAGES
        self.returning = [False] * self.RETURN_STAGES
        self.lagging = [0] * self.EDIT_CREDIT_LAG

    def tick(self, read, skp_cmd=0, word=None, transmit=False):
        """One core cycle. read spends a credit on word; transmit reads the FIFO."""
        self.owed += self.lagging[-1]
        self.lagging = [0] + self.lagging[:-1]

        arriving = self.forward[-1]
        self.forward = [None] + self.forward[:-1]
        if arriving is not None:
            out, credit = self.editor.push(*arriving)
            self.fifo += out
            # At 128b/130b the RTL writes the edited word at once but passes the
            # edit's credit through two more flops, so the sum is off by one meanwhile.
            if tag_valid(arriving[0][0]) and not self.editor.code_8b10b:
                self.lagging[0] = credit
            else:
                self.owed += credit
        if read:
            assert self.top_credits > 0, "row read without a credit"
            self.top_credits -= 1
            self.forward[0] = (word, skp_cmd)

        if self.returning[-1]:
            self.top_credits += 1
        issue = self.owed > 0
        self.owed -= int(issue)
        self.returning = [issue] + self.returning[:-1]

        if transmit and self.fifo:
            self.fifo.pop(0)
            self.owed += 1

    def in_flight(self):
        return sum(stage is not None for stage in self.forward) + sum(self.returning)

    def lagging_credit(self):
        """Edit credits decided but not yet in the owed balance."""
        return sum(self.lagging)

    def total(self):
        return super().total() + self.in_flight()


def edit_stream(words, commands, rate):
    """Run a word stream through the editor. commands maps word index to skp_cmd."""
    editor = SkpEditor(rate)
    out = []
    for index, word in enumerate(words):
        written, _ = editor.push(word, commands.get(index, 0))
        out += written
    return out, editor


def commands_for_sets(words, decisions, rate):
    """Place one command per decided set on the set's first word.

    decisions maps the index of an SKP set (0 for the first) to ADD or REMOVE.
    """
    commands = {}
    set_index = 0
    code_8b10b = framing.is_8b10b(rate)
    for index, (tag, _) in enumerate(words):
        starts = tag_kind(tag) == KIND_SKP and (code_8b10b or tag & 8)
        if starts:
            action = decisions.get(set_index, NONE)
            if action != NONE:
                commands[index] = ((set_index & 1) << 2) | (2 if action == ADD else 1)
            set_index += 1
    return commands


def retime_8b10b(symbols, decisions):
    """Transmit symbols for a receive stream that starts at its alignment marker."""
    words = framing.words_from_symbols(symbols)
    out, editor = edit_stream(words + [framing.IDLE_WORD], commands_for_sets(words, decisions, 0), 0)
    return framing.symbols_from_words(out)


def retime_128b130b(blocks, decisions):
    words = framing.words_from_blocks(blocks)
    out, _ = edit_stream(words, commands_for_sets(words, decisions, framing.RATE_8G), framing.RATE_8G)
    return framing.blocks_from_words(out)


def retime_bits(rx_bits, rate, lane_number, decisions):
    """Line bits in, line bits out, for an aligned stream that starts at a marker.

    At 8b/10b the receive bits start on a symbol boundary and the output is
    encoded from negative disparity. At 128b/130b the receive bits start on the
    first block after an EIEOS, so both scramblers start at the lane's seed.
    """
    if framing.is_8b10b(rate):
        codes = [sum(rx_bits[i + j] << j for j in range(10)) for i in range(0, len(rx_bits) - 9, 10)]
        symbols, _, _ = decode(codes, -1)
        out = retime_8b10b(symbols, decisions)
        tx_codes, _ = encode(out, -1)
        return [(code >> j) & 1 for code in tx_codes for j in range(10)]
    blocks = framing.bits_to_blocks(rx_bits, lane_number)
    return framing.blocks_to_bits(retime_128b130b(blocks, decisions), lane_number)


def skp_lengths_8b10b(symbols):
    lengths = []
    for start in framing.skp_set_starts_8b10b(symbols):
        count = 0
        while start + 1 + count < len(symbols) and symbols[start + 1 + count] == (SKP, True):
            count += 1
        lengths.append(count)
    return lengths


def skp_lengths_128b130b(blocks):
    return [len(symbols) for header, symbols in blocks
            if header == framing.HDR_OS and symbols[0] == OS_SKP]
