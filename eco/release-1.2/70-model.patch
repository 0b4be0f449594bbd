diff -ruN a/model/lane.py b/model/lane.py
--- a/model/lane.py	2026-12-21 19:21:57.238962505 +0000
+++ b/model/lane.py	2026-12-21 19:21:57.508241006 +0000
@@ -27,6 +27,7 @@
 
     def flush(self):
         self.command = None
+        self.earlier = None
         self.count_bit = 0
         self.net_symbols = 0
         self.removed = 0
@@ -47,17 +48,21 @@
         if add != remove:
             self.command = (count, ADD if add else REMOVE)
 
-    def _match_set(self):
+    def _match_set(self, symbol=None):
+        # A start in symbol 0 can take only the command held before its word.
+        command = self.earlier if symbol == 0 else self.command
         action = NONE
-        if self.command is not None and self.command[0] == self.count_bit:
-            action = self.command[1]
-            self.command = None
+        if command is not None and command[0] == self.count_bit:
+            action = command[1]
+            if self.command is command:
+                self.command = None
         self.count_bit ^= 1
         return action
 
     # Words
 
     def push(self, word, skp_cmd=0):
+        self.earlier = self.command
         self.latch(skp_cmd)
         tag, data = word
         if not tag_valid(tag):
@@ -107,12 +112,14 @@
             return self._finish_8b10b(), 0
         credit_before = _floor4(self.net_symbols)
         for n, byte in enumerate(unpack(data)):
-            self._symbol((byte, bool((tag >> n) & 1)))
+            self._symbol((byte, bool((tag >> n) & 1)), n)
         return self._drain_queue(), _floor4(self.net_symbols) - credit_before
 
-    def _symbol(self, symbol):
+    def _symbol(self, symbol, position):
         if self.run is not None:
             if symbol == (SKP, True):
+                if self.run["count"] == 0:
+                    self.run["action"] = self._match_set(position)
                 self.run["count"] += 1
                 return
             if self.run["count"] == 0:
@@ -127,7 +134,7 @@
 
     def _close_run(self):
         count = self.run["count"]
-        action = self._match_set()
+        action = self.run["action"]
         if action == REMOVE and count >= 2:
             count -= 1
             self.net_symbols += 1
diff -ruN a/model/registers.py b/model/registers.py
--- a/model/registers.py	2026-12-21 19:21:57.479642709 +0000
+++ b/model/registers.py	2026-12-21 19:21:57.508465739 +0000
@@ -25,7 +25,10 @@
     RELOCK_TIMEOUT: 0x000FFFFF,
 }
 
-ERRORS_MASK = 0x03FFFFFF
+ERRORS_MASK = 0x07FFFFFF
+BUFFER_OVERFLOW = 1 << 24
+SKP_LATE = 1 << 25
+SKP_UNMATCHED = 1 << 26
 
 
 class RegisterFile:
@@ -57,6 +60,10 @@
         return (self.values[CONTROL] >> 1) & 3
 
     @property
+    def skp_paired(self):
+        return (self.values[CONTROL] >> 8) & 1
+
+    @property
     def lane_half(self):
         return (self.values[CONTROL] >> 3) & 1
 
diff -ruN a/model/skp.py b/model/skp.py
--- a/model/skp.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/skp.py	2026-12-21 19:26:00.519200561 +0000
@@ -0,0 +1,337 @@
+# SKP sets and decisions
+
+from dataclasses import dataclass
+
+from .framing import (COM, IDLE, KIND_SKP, RATE_2G5, RATE_5G, RATE_8G, RATE_16G, RATE_32G, SKP,
+                      is_8b10b, tag_kind, tag_valid, unpack)
+
+REMOVE, ADD, RELOCK_CODE = 1, 2, 3
+
+GAP_SYMBOLS = 256
+GAP_WORDS = 64
+DECIDE_CYCLES = 16
+WINDOW_CYCLES = 16
+AGE_LIMIT = 255
+
+# The windows restart with FORWARD and the fill rule waits for the third to end.
+# The first can hold the 16 reads that spend the credits, and at 32 GT/s the
+# second still reads low while the pops take the words gained during REFILL.
+SETTLE_WINDOWS = 3
+
+# The read side's flags of a row reach the sequencer two cycles after the row
+# goes to the lanes, because the compares are registered beside the macros.
+FLAG_CYCLES = 2
+
+MATCH_CYCLES = {RATE_2G5: 160, RATE_5G: 160, RATE_8G: 96, RATE_16G: 48, RATE_32G: 24}
+
+# Rows that arrive while the first credit goes round the loop, at the word rate
+# of each rate. At 32 GT/s the first credit can be spent 11 cycles after the
+# first read (9.6 rows), and one row more waits for the slowest lane's credit.
+LOOP_ROWS = {RATE_2G5: 0, RATE_5G: 1, RATE_8G: 3, RATE_16G: 6, RATE_32G: 11}
+
+
+def _rate_code(rate):
+    # Codes above 32 GT/s run as 32 GT/s, as the lanes' requested rate does.
+    return min(rate, RATE_32G)
+
+
+def match_cycles(rate):
+    return MATCH_CYCLES[_rate_code(rate)]
+
+
+def refill_target(watermark, rate, credits=16):
+    """Rows popped or written at which REFILL stops popping."""
+    # Reserved rate codes leave out no rows.
+    return watermark + credits - LOOP_ROWS.get(rate, 0)
+
+
+def word_starts(word, rate, after_com):
+    """Set starts in one reference word, and whether its last symbol is a COM.
+
+    A start is the word of a SKP block at 128b/130b and a SKP symbol after a COM
+    at 8b/10b, where symbol 0 follows symbol 3 of the last valid word.
+    """
+    tag, data = word
+    if not tag_valid(tag):
+        return (), after_com
+    if tag_kind(tag) == IDLE:
+        return (), False
+    if not is_8b10b(rate):
+        return ((0,) if tag_kind(tag) == KIND_SKP and tag & 8 else ()), False
+    starts = []
+    previous_com = after_com
+    for n, byte in enumerate(unpack(data)):
+        symbol = (byte, bool((tag >> n) & 1))
+        if previous_com and symbol == (SKP, True):
+            starts.append(n)
+        previous_com = symbol == (COM, True)
+    return tuple(starts), previous_com
+
+
+@dataclass
+class RowFlags:
+    """What the sequencer learns of the row that goes to the lanes."""
+    starts: tuple = ()
+    takes: bool = False
+    parity: int = 0
+    eligible: bool = False
+    threshold: bool = False
+
+    @property
+    def parity_after(self):
+        return self.parity ^ (len(self.starts) & 1)
+
+
+class SetFinder:
+    """Eligible sets and threshold rows of the reference lane, as rows are written."""
+
+    def __init__(self, rate):
+        self.rate = rate
+        self.clear()
+
+    def clear(self):
+        self.after_com = False
+        self.start_seen = False
+        # G less the distance from the last start to the first symbol or word of the row
+        self.gap_left = 0
+
+    def row(self, word):
+        starts, after_com = word_starts(word, self.rate, self.after_com)
+        valid = tag_valid(word[0])
+        eligible = threshold = False
+
+        # find the flags of the row
+        if is_8b10b(self.rate):
+            if starts:
+                eligible = self.start_seen and self.gap_left <= starts[0]
+            last_symbol = self.gap_left - 1
+            if valid and self.start_seen and 0 <= last_symbol <= 3:
+                threshold = not any(start <= last_symbol for start in starts)
+        else:
+            eligible = bool(starts) and self.start_seen and self.gap_left == 0
+            threshold = valid and not starts and self.start_seen and self.gap_left == 1
+
+        # count the gap down from the last start
+        if valid:
+            self.after_com = after_com
+            if starts:
+                self.start_seen = True
+                if is_8b10b(self.rate):
+                    self.gap_left = GAP_SYMBOLS - 4 + starts[-1]
+                else:
+                    self.gap_left = GAP_WORDS - 1
+            else:
+                self.gap_left = max(self.gap_left - (4 if is_8b10b(self.rate) else 1), 0)
+        return RowFlags(starts=starts, eligible=eligible, threshold=threshold)
+
+
+class SetCounter:
+    """Parity of the set starts read, by the lanes' rules."""
+
+    def __init__(self, rate):
+        self.rate = rate
+        self.clear()
+
+    def clear(self):
+        self.after_com = False
+        self.parity = 0
+
+    def row(self, word, found=None):
+        """Flags of a row read from the buffer, with the write side's flags in found."""
+        starts, after_com = word_starts(word, self.rate, self.after_com)
+        if tag_valid(word[0]):
+            self.after_com = after_com
+
+        # A command that comes with a word cannot take a start in its symbol 0.
+        if is_8b10b(self.rate):
+            takes = bool(starts) and starts[0] != 0
+        else:
+            takes = bool(starts)
+        flags = RowFlags(starts=starts, takes=takes, parity=self.parity,
+                         eligible=bool(found and found.eligible), threshold=bool(found and found.threshold))
+        self.parity = flags.parity_after
+        return flags
+
+    def marker(self):
+        """The IDLE marker goes out in place of a row."""
+        self.after_com = False
+        return RowFlags(parity=self.parity)
+
+
+@dataclass
+class SkpOut:
+    mark: bool = False
+    commit: int = 0
+    command: int = 0
+    decision: int = 0
+    skp_late: bool = False
+    skp_unmatched: bool = False
+
+
+class FillRule:
+    """Words held against the watermark, with the credits in use over a window."""
+
+    def __init__(self, credits=16):
+        self.credits = credits
+        self.clear()
+
+    def clear(self):
+        self.restart()
+        self.last_edit = 0
+        self.want = 0
+
+    def restart(self):
+        self.window = 0
+        self.window_low = AGE_LIMIT
+        self.unused = self.credits
+        self.windows_done = 0
+
+    @property
+    def known(self):
+        return self.windows_done == SETTLE_WINDOWS
+
+    def words_held(self, fill):
+        return fill + max(self.credits - self.unused, 0)
+
+    def update(self, forward, fill, spare_credits, watermark, hysteresis):
+        """Register the wish for the next cycle and step the credit window."""
+        target = watermark + self.credits
+        remove_level = target + hysteresis if self.last_edit == ADD else target
+        add_level = target - hysteresis if self.last_edit == REMOVE else target
+        held = self.words_held(fill)
+        self.want = 0
+        if self.known and held > remove_level:
+            self.want = REMOVE
+        elif self.known and held < add_level:
+            self.want = ADD
+
+        # step the credit window
+        if not forward:
+            self.restart()
+            return
+        if self.window == WINDOW_CYCLES - 1:
+            self.unused = min(spare_credits, self.window_low)
+            self.window_low = AGE_LIMIT
+            if not self.known:
+                self.windows_done += 1
+        else:
+            self.window_low = min(self.window_low, spare_credits)
+        self.window = (self.window + 1) % WINDOW_CYCLES
+
+
+class SkpControl:
+    """Marks, matches, commits and lane commands of one block."""
+
+    def __init__(self, credits=16):
+        self.fill_rule = FillRule(credits)
+        self.clear()
+
+    def clear(self):
+        self.fill_rule.clear()
+        self.partner_age = AGE_LIMIT
+        self.partner_seen = False
+        self.read_age = AGE_LIMIT
+        self.candidate = False
+        self.matched = False
+        self.set_open = False
+        self.waiting = False
+        self.waiting_edit = 0
+        self.outstanding = False
+        self.sent = False
+        self.sent_count = 0
+        self.gone = [(None, False)] * FLAG_CYCLES
+
+    def step(self, row, partner, rate, forward, reading, fill=0, spare_credits=16,
+             leader=True, paired=False, watermark=4, hysteresis=2):
+        """One core cycle. row is the RowFlags of the row going to the lanes, or None."""
+        out = SkpOut()
+        eligible = row is not None and row.eligible
+        threshold = row is not None and row.threshold
+        window = match_cycles(rate)
+        pair_leader = leader and paired
+        partner_mark = bool(partner >> 7 & 1)
+        partner_commit = partner >> 5 & 3
+        partner_relocked = bool(partner >> 4 & 1)
+
+        # match the candidate set
+        match_now = partner_mark and self.read_age <= window
+        match_ready = (self.candidate and (self.matched or match_now)
+                       and self.read_age >= DECIDE_CYCLES and not threshold)
+        expired = not match_now and not self.matched and self.read_age >= window
+
+        # decide, or take the partner's commit
+        want = self.fill_rule.want if forward and not self.outstanding else 0
+        decision = REMOVE if want == REMOVE else ADD
+        commit = pair_leader and bool(want) and not self.waiting and match_ready
+        decide = (leader and not paired and bool(want)) or commit
+        commit_valid = partner_commit in (REMOVE, ADD)
+        follow = not leader and commit_valid and self.set_open and not threshold
+        out.skp_late = not leader and commit_valid and not follow
+
+        # attach the waiting command to a row
+        on_threshold = pair_leader or not leader
+        command_going = threshold if on_threshold else row is not None
+        attach = self.waiting and command_going
+
+        # see whether the lanes took the outstanding edit in a row that went
+        gone, attached = self.gone[-1]
+        set_read = False
+        if gone is not None and attached:
+            set_read = gone.takes
+        elif gone is not None and self.sent:
+            set_read = len(gone.starts) == 2 or bool(gone.starts) and gone.parity_after != self.sent_count
+
+        out.mark = eligible and reading
+        out.commit = decision if commit else 0
+        out.decision = decision if decide else 0
+        out.command = (row.parity << 2 | self.waiting_edit) if attach else 0
+        # A set given up before the partner's first mark since the flush is not
+        # reported, because the partner can still be refilling or read it as its first.
+        out.skp_unmatched = (pair_leader and self.candidate and not eligible and not threshold
+                             and expired and partner_relocked and self.partner_seen)
+
+        # update the window registers
+        self.fill_rule.update(forward, fill, spare_credits, watermark, hysteresis)
+        read_age = min(self.read_age + 1, AGE_LIMIT)
+        if eligible and pair_leader:
+            self.candidate = True
+            self.matched = partner_mark or self.partner_age <= window
+            read_age = 1
+        elif match_ready or threshold:
+            self.candidate = False
+        elif match_now:
+            self.matched = True
+        elif expired:
+            self.candidate = False
+        self.read_age = read_age
+
+        # A match leaves the partner's mark in place, so it can match a later
+        # eligible set while it is still inside the window.
+        self.partner_age = 1 if partner_mark else min(self.partner_age + 1, AGE_LIMIT)
+        self.partner_seen = self.partner_seen or partner_mark
+
+        if eligible:
+            self.set_open = True
+        elif threshold:
+            self.set_open = False
+
+        # update the command registers
+        if follow:
+            self.waiting = True
+            self.waiting_edit = partner_commit
+        elif decide:
+            self.waiting = True
+            self.waiting_edit = decision
+            self.outstanding = True
+            self.fill_rule.last_edit = decision
+        elif attach:
+            self.waiting = False
+
+        if attached and not set_read:
+            self.sent = self.outstanding
+            self.sent_count = gone.parity
+        elif set_read:
+            self.sent = False
+            self.outstanding = False
+        self.gone = [(row, attach)] + self.gone[:-1]
+        return out
diff -ruN a/model/top.py b/model/top.py
--- a/model/top.py	2026-12-21 19:21:57.479787649 +0000
+++ b/model/top.py	2026-12-21 19:22:51.916903143 +0000
@@ -2,6 +2,7 @@
 
 from dataclasses import dataclass, field
 
+from . import registers, skp
 from .framing import IDLE_WORD, is_8b10b
 
 FORWARD, DRAIN, IDLE, RATE_CHANGE, RELOCK, REFILL = range(6)
@@ -44,6 +45,11 @@
     phy_rate: int = 0
     peer_out: int = 0
     skp_decision: int = 0
+    pop_enable: bool = False
+    lane_command: int = 0
+    skp_late: bool = False
+    skp_unmatched: bool = False
+    error_sets: int = 0
 
 
 def peer_word(skp_mark, skp_commit, relock_done, drain_done, target_rate):
@@ -56,6 +62,9 @@
     hysteresis: int = 2
     relock_timeout: int = 0x10000
     rate_override: int | None = None
+    skp_leader: int = 1
+    skp_paired: int = 0
+    partner: int = 0
     state: int = RELOCK
     rate: int = 0
     target_rate: int = 0
@@ -69,7 +78,15 @@
     marker_sent: bool = False
     flushing: bool = False
     after_flush: str = "ready"
-    skp_outstanding: bool = False
+    refilled: bool = False
+    refill_level: int = CREDITS
+    relock_code: bool = False
+    partner_code: int = 0
+    skp_control: skp.SkpControl = field(default_factory=lambda: skp.SkpControl(CREDITS))
+
+    @property
+    def paired(self):
+        return bool(self.skp_paired) or not self.skp_leader
 
     def _enter_relock(self):
         self.state = RELOCK
@@ -80,53 +97,85 @@
     def _enter_flush(self, then="ready"):
         self.phase = "flush"
         self.after_flush = then
-        self.skp_outstanding = False
         self.timer = 0
         self.flushing = True
         self.armed_at = {}
 
+    def _enter_refill(self):
+        self.state = REFILL
+        self.refilled = False
+        self.relock_code = False
+
+    def _restart(self, code):
+        self.relock_code = code
+        self._enter_relock()
+        self._enter_flush(then="lock")
+
     def _lanes(self, mask):
         return [i for i in range(LANES) if mask >> i & 1]
 
-    def step(self, lanes, fill=0, credits_full=True, peers=()):
+    def step(self, lanes, fill=0, credits_full=True, peers=(), reserved=None, spare_credits=CREDITS, row=None):
         """Advance one core cycle. lanes is a list of eight LaneView.
 
         fill is the buffer fill in rows, credits_full tells that every active
-        lane holds all its credits, peers are the three peer_in words.
+        lane holds all its credits, peers are the three peer_in words as the
+        sequencer sees them. reserved counts the rows written or popped (the
+        fill when None), spare_credits is the fewest credits that an active
+        lane holds, and row is the skp.RowFlags of the row going to the lanes.
         """
         out = Outputs()
         self.cycle += 1
         self.timer += 1
         active = self._lanes(self.active)
 
+        # Drive the peer word from the registered state
+        # The word follows the state held during this cycle, so a change of
+        # state reaches peer_out one step after the Outputs.state that reports it.
+        registered = self.state
+        rate = self.rate
+        drain_done = int(registered in (IDLE, RATE_CHANGE))
+        relock_done = int(registered in (REFILL, FORWARD))
+        target = self.target_rate if drain_done else rate
+        relock_code = self.relock_code and registered == RELOCK
+
+        # Watch the partner for the relock code
+        partner_word = peers[self.partner] if self.partner < len(peers) else 0
+        partner_code = (partner_word >> 5) & 3
+        code_rises = partner_code == skp.RELOCK_CODE and self.partner_code != skp.RELOCK_CODE
+        self.partner_code = partner_code
+
         # Watch rx_idle on the ungated clock
         idle_now = sum(int(lane.rx_idle) << i for i, lane in enumerate(lanes))
         self.rx_idle_fell |= self.rx_idle_seen & ~idle_now
         self.rx_idle_seen = idle_now
 
-        # Restart on any lane-domain reset
+        # Restart on any lane-domain reset or on the partner's relock code
+        # A paired block that restarts from REFILL or FORWARD sends the code until it
+        # leaves RELOCK, also through further restarts there. A lane reset in DRAIN
+        # sends none, because the partner would drop the tail of its stream.
         lost = any(not (lanes[i].rx_ready and lanes[i].tx_ready) for i in active)
         waiting_ready = self.state == RELOCK and self.phase in ("lock", "flush", "ready")
+        relocked = self.state in (REFILL, FORWARD)
         if lost and not waiting_ready:
-            self._enter_relock()
-            self._enter_flush(then="lock")
+            self._restart(self.paired and relocked or self.relock_code and self.state == RELOCK)
+        elif self.paired and code_rises and relocked:
+            self._restart(True)
 
+        all_eios = all(lanes[i].eios or lanes[i].rx_idle for i in active)
         if self.state == RELOCK:
             self._relock(lanes, out)
         elif self.state == REFILL:
             out.write_rows = True
-            if fill >= self.watermark:
+            promised = (fill if reserved is None else reserved) >= self.refill_level
+            out.pop_enable = not promised
+            if self.refilled or all_eios:
                 self.state = FORWARD
+            self.refilled = promised
         elif self.state == FORWARD:
             out.write_rows = True
             out.read_rows = True
-            if not self.skp_outstanding:
-                if fill > self.watermark + self.hysteresis:
-                    out.skp_decision = 1
-                elif fill < self.watermark - self.hysteresis:
-                    out.skp_decision = 2
-                self.skp_outstanding = out.skp_decision != 0
-            if all(lanes[i].eios or lanes[i].rx_idle for i in active):
+            out.pop_enable = True
+            if all_eios:
                 self.state = DRAIN
                 self.marker_sent = False
                 self.rx_idle_fell = 0
@@ -152,14 +201,28 @@
             if self.timer >= RATE_CHANGE_CYCLES:
                 self.state = IDLE
 
+        # Register the REFILL level
+        self.refill_level = skp.refill_target(self.watermark, rate)
+
+        # Mark, decide and send commands
+        decided = self.skp_control.step(row, partner_word, rate, registered == FORWARD, registered in (FORWARD, DRAIN),
+                                        fill, spare_credits, bool(self.skp_leader), bool(self.skp_paired),
+                                        self.watermark, self.hysteresis)
+        if self.state == RELOCK:
+            self.skp_control.clear()
+        out.skp_decision = decided.decision
+        out.lane_command = decided.command
+        out.skp_late = decided.skp_late
+        out.skp_unmatched = decided.skp_unmatched
+        out.error_sets = ((registers.SKP_LATE if decided.skp_late else 0)
+                          | (registers.SKP_UNMATCHED if decided.skp_unmatched else 0))
+
         out.state = self.state
         out.flush = self.flushing or (self.state == RELOCK and self.phase == "flush")
         out.phy_rate = self.rate
         out.gates = self._gates()
-        drain_done = int(self.state in (IDLE, RATE_CHANGE))
-        relock_done = int(self.state in (REFILL, FORWARD))
-        target = self.target_rate if drain_done else self.rate
-        out.peer_out = peer_word(0, 0, relock_done, drain_done, target)
+        commit = skp.RELOCK_CODE if relock_code else decided.commit
+        out.peer_out = peer_word(int(decided.mark), commit, relock_done, drain_done, target)
         return out
 
     def _gates(self):
@@ -204,9 +267,9 @@
             if max(times) - min(times) > allowed_skew(self.rate):
                 self._enter_flush()
             else:
-                self.state = REFILL
+                self._enter_refill()
         elif expired and self._keep(armed):
-            self.state = REFILL
+            self._enter_refill()
 
     def _keep(self, mask):
         """Drop the lanes outside mask, or start over when none is left."""
@@ -216,21 +279,32 @@
         self.active = mask
         return True
 
-    def skp_set_read(self):
-        """The top has read the SKP set that the outstanding decision applies to."""
-        self.skp_outstanding = False
-
 
 class LaneAlignedBuffer:
-    """64 rows of eight lane slots with a credit counter per lane."""
-
-    def __init__(self):
-        self.flush()
+    """64 rows of eight lane slots with a credit counter per lane.
 
-    def flush(self):
+    The reference lane's words are searched for SKP sets as rows are written
+    and counted as they are read. going holds the flags of the last row or
+    IDLE marker sent to the lanes.
+    """
+
+    def __init__(self, rate=0):
+        self.flush(rate)
+
+    def flush(self, rate=None):
+        if rate is not None:
+            self.rate = rate
         self.rows = []
+        self.found = []
         self.credits = [CREDITS] * LANES
         self.overflow = False
+        self.finder = skp.SetFinder(self.rate)
+        self.counter = skp.SetCounter(self.rate)
+        self.going = None
+
+    @staticmethod
+    def reference_lane(active):
+        return next((i for i in range(LANES) if active >> i & 1), 0)
 
     @property
     def fill(self):
@@ -245,6 +319,7 @@
             return False
         row = [words[i] if active >> i & 1 and words[i] is not None else (0, 0) for i in range(LANES)]
         self.rows.append(row)
+        self.found.append(self.finder.row(row[self.reference_lane(active)]))
         return True
 
     def can_read(self, active):
@@ -252,15 +327,18 @@
 
     def read(self, active):
         row = self.rows.pop(0)
+        found = self.found.pop(0)
         for i in range(LANES):
             if active >> i & 1:
                 self.credits[i] -= 1
+        self.going = self.counter.row(row[self.reference_lane(active)], found)
         return row
 
     def idle_row(self, active):
         for i in range(LANES):
             if active >> i & 1:
                 self.credits[i] -= 1
+        self.going = self.counter.marker()
         return [IDLE_WORD if active >> i & 1 else (0, 0) for i in range(LANES)]
 
     def credit(self, lane):
