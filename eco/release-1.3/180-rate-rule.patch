diff --git a/model/top.py b/model/top.py
index bd1a314..f09a685 100644
--- a/model/top.py
+++ b/model/top.py
@@ -13,9 +13,11 @@ ALL_LANES = (1 << LANES) - 1
 ROWS = 64
 CREDITS = 16
 RATE_CHANGE_CYCLES = 16
+HUNT_CHANGE_CYCLES = 127
 FLUSH_CYCLES = 4
 LOSS_CYCLES_130 = 8
 LOSS_CYCLES_10 = 48
+RATES = 5
 
 
 def allowed_skew(rate):
@@ -71,6 +73,11 @@ class Sequencer:
     state: int = RELOCK
     rate: int = 0
     target_rate: int = 0
+    previous_rate: int = 0
+    hunting: bool = False
+    tried: set = field(default_factory=set)
+    idle_seen: bool = False
+    line_quiet: bool = False
     active: int = ALL_LANES
     phase: str = "lock"
     timer: int = 0
@@ -120,6 +127,29 @@ class Sequencer:
         self._enter_relock()
         self._enter_flush(then="lock")
 
+    def _hunt_rate(self):
+        """The rate before the last change, then 2.5 GT/s, then the lowest rate not yet tried."""
+        tried = self.tried | {min(self.rate, RATES - 1)}
+        if min(self.previous_rate, RATES - 1) not in tried:
+            return self.previous_rate
+        untried = [rate for rate in range(RATES) if rate not in tried]
+        return untried[0] if untried else self.rate
+
+    def _hunt_or_restart(self, idle_now):
+        """End a wait in which no lane is left: move to another rate, or start over."""
+        if self.idle_seen and not self.line_quiet and idle_now != ALL_LANES:
+            rate = self._hunt_rate()
+            tried = self.tried | {min(self.rate, RATES - 1)}
+            self.tried = set() if len(tried) == RATES else tried
+            self._enter_relock()
+            self.target_rate = rate
+            self.state = RATE_CHANGE
+            self.hunting = True
+        else:
+            self.tried = set()
+            self._enter_relock()
+        self.line_quiet = False
+
     def _lanes(self, mask):
         return [i for i in range(LANES) if mask >> i & 1]
 
@@ -142,10 +172,11 @@ class Sequencer:
         # state reaches peer_out one step after the Outputs.state that reports it.
         registered = self.state
         rate = self.rate
-        drain_done = int(registered in (IDLE, RATE_CHANGE))
+        relocking = registered == RELOCK or self.hunting
+        drain_done = int(registered == IDLE or (registered == RATE_CHANGE and not self.hunting))
         relock_done = int(registered in (REFILL, FORWARD))
         target = self.target_rate if drain_done else rate
-        relock_code = self.relock_code and registered == RELOCK
+        relock_code = self.relock_code and relocking
 
         # Watch the partner for the relock code
         partner_word = peers[self.partner] if self.partner < len(peers) else 0
@@ -160,6 +191,14 @@ class Sequencer:
         self.rx_idle_fell |= self.rx_idle_seen & ~idle_now
         self.rx_idle_seen = idle_now
 
+        # Note an electrical idle since the last forwarding, and in the current wait
+        if registered in (REFILL, FORWARD):
+            self.idle_seen = False
+        elif idle_now == ALL_LANES:
+            self.idle_seen = True
+        if idle_now == ALL_LANES and relocking:
+            self.line_quiet = True
+
         # Restart on any lane-domain reset or on the partner's relock code
         # A paired block that restarts from REFILL or FORWARD sends the code until it
         # leaves RELOCK, also through further restarts there. A lane reset in DRAIN
@@ -167,9 +206,14 @@ class Sequencer:
         lost = any(not (lanes[i].rx_ready and lanes[i].tx_ready) for i in active)
         waiting_ready = self.state == RELOCK and self.phase in ("lock", "flush", "ready")
         relocked = self.state in (REFILL, FORWARD)
-        if lost and not waiting_ready:
+        if lost and not waiting_ready and not self.hunting:
+            if self.state != RELOCK:
+                self.tried = set()
+                self.line_quiet = False
             self._restart(self.paired and relocked or self.relock_code and self.state == RELOCK)
         elif self.paired and code_rises and relocked:
+            self.tried = set()
+            self.line_quiet = False
             self._restart(True)
         elif relocked and self._watch_lines(lanes):
             self._restart(self.paired)
@@ -179,7 +223,7 @@ class Sequencer:
 
         all_eios = all(lanes[i].eios or lanes[i].rx_idle for i in active)
         if self.state == RELOCK:
-            self._relock(lanes, out)
+            self._relock(lanes, out, idle_now)
         elif self.state == REFILL:
             out.write_rows = True
             promised = (fill if reserved is None else reserved) >= self.refill_level
@@ -205,16 +249,28 @@ class Sequencer:
                 rates = [lanes[i].requested_rate for i in active] or [self.rate]
                 self.target_rate = self.rate_override if self.rate_override is not None else min(rates)
         elif self.state == IDLE:
-            if self.target_rate != self.rate:
-                agree = all(p >> 3 & 1 and p & 7 == self.target_rate for p in peers)
-                if agree:
-                    self.state = RATE_CHANGE
-                    self.timer = 0
-            elif self.rx_idle_fell:
+            # A line that wakes first takes the block to RELOCK at its current rate.
+            # Otherwise the block takes the lowest target that its drained peers show,
+            # and changes once every peer shows its own.
+            drained = all(p >> 3 & 1 for p in peers)
+            lowest = min((p & 7 for p in peers), default=self.target_rate)
+            same = all(p & 7 == self.target_rate for p in peers)
+            if self.rx_idle_fell:
+                self.tried = set()
+                self.line_quiet = False
                 self._enter_relock()
+            elif drained and same and self.target_rate != self.rate:
+                self.state = RATE_CHANGE
+                self.previous_rate = self.rate
+                self.timer = 0
+            elif drained and lowest < self.target_rate:
+                self.target_rate = lowest
         elif self.state == RATE_CHANGE:
             self.rate = self.target_rate
-            if self.timer >= RATE_CHANGE_CYCLES:
+            if self.hunting and self.timer >= HUNT_CHANGE_CYCLES:
+                self.hunting = False
+                self._enter_relock()
+            elif not self.hunting and self.timer >= RATE_CHANGE_CYCLES:
                 self.state = IDLE
 
         # Register the REFILL level
@@ -234,7 +290,7 @@ class Sequencer:
                           | (registers.SKP_UNMATCHED if decided.skp_unmatched else 0))
 
         out.state = self.state
-        out.flush = self.flushing or (self.state == RELOCK and self.phase == "flush")
+        out.flush = self.flushing or (self.state == RELOCK and self.phase == "flush") or self.hunting
         out.phy_rate = self.rate
         out.gates = self._gates()
         commit = skp.RELOCK_CODE if relock_code else decided.commit
@@ -271,13 +327,15 @@ class Sequencer:
             return lanes | (0x100 if lanes else 0)
         return 0x1FF
 
-    def _relock(self, lanes, out):
+    def _relock(self, lanes, out, idle_now):
         active = self._lanes(self.active)
         expired = self.timer >= self.relock_timeout
 
         if self.phase == "lock":
             locked = sum(int(lanes[i].locked) << i for i in active)
-            if (locked == self.active and not self.wake_wait) or expired:
+            if expired and locked == 0:
+                self._hunt_or_restart(idle_now)
+            elif (locked == self.active and not self.wake_wait) or expired:
                 self.wake_wait = False
                 if self._keep(locked):
                     self._enter_flush()
@@ -309,6 +367,8 @@ class Sequencer:
                 self._enter_flush()
             else:
                 self._enter_refill()
+        elif expired and armed == 0:
+            self._hunt_or_restart(idle_now)
         elif expired and self._keep(armed):
             self._enter_refill()
 
diff --git a/rtl/top/link_sequencer.sv b/rtl/top/link_sequencer.sv
index afeda1d..2640f43 100644
--- a/rtl/top/link_sequencer.sv
+++ b/rtl/top/link_sequencer.sv
@@ -87,6 +87,12 @@ module link_sequencer (
   localparam int SKEW_CYCLES_10 = 32;
   localparam int RATE_CHANGE_CYCLES = 16;
 
+  // A lane's lock falls up to about 90 core cycles after its rate changes at 2.5 GT/s,
+  // because the rate crosses into rx_clk at 78 MHz, the aligner restarts and the lock
+  // crosses back. The rate change of a hunt therefore lasts 127 cycles, the most that
+  // state_count holds, so that RELOCK never takes a lock at the rate before.
+  localparam int HUNT_CHANGE_CYCLES = 127;
+
   // Pops go on into DRAIN until the EIOS of the lowest active lane is in the buffer,
   // because the PHY can raise rx_idle before the EIOS has crossed the receive path
   // (77 ns at 2.5 GT/s). Without an EIOS they stop once no row has been written for
@@ -257,21 +263,32 @@ module link_sequencer (
     end
   end
 
-  // check the peers for a rate change
-  // The compare is cleared outside IDLE, because latched_rate takes the new target
-  // on the edge into IDLE and a compare made before it tells nothing of that target.
+  // summarize the peers for a rate change
+  // Every block takes the lowest target that its peers show, and changes rate once all
+  // four show the same one. The compare with latched_rate is made in the cycle of use,
+  // because latched_rate changes at IDLE entry and whenever a lower target is taken.
   logic [2:0] latched_rate;
+  logic       peers_drained;
+  logic       peers_same;
+  logic [2:0] peers_lowest;
   logic       peers_agree;
+  logic       peers_lower;
 
   always_ff @(posedge clk) begin
-    if (!rst_n || state != IDLE) begin
-      peers_agree <= 1'b0;
+    if (!rst_n) begin
+      peers_drained <= 1'b0;
+      peers_same <= 1'b0;
+      peers_lowest <= '0;
     end else begin
-      peers_agree <= peer_0[3] && peer_1[3] && peer_2[3]
-          && (peer_0[2:0] == latched_rate) && (peer_1[2:0] == latched_rate) && (peer_2[2:0] == latched_rate);
+      peers_drained <= peer_0[3] && peer_1[3] && peer_2[3];
+      peers_same <= (peer_0[2:0] == peer_1[2:0]) && (peer_1[2:0] == peer_2[2:0]);
+      peers_lowest <= lower(lower(peer_0[2:0], peer_1[2:0]), peer_2[2:0]);
     end
   end
 
+  assign peers_agree = peers_drained && peers_same && (peers_lowest == latched_rate);
+  assign peers_lower = peers_drained && (peers_lowest < latched_rate);
+
   // record rx_idle falls from DRAIN on
   logic [7:0] woken;
   logic       winding_down;
@@ -286,6 +303,56 @@ module link_sequencer (
     end
   end
 
+  // note an electrical idle since the block last forwarded
+  // The rate can change only across electrical idle, so RELOCK hunts for the link's
+  // rate only after one, and a restart after a lane-domain reset in FORWARD does not.
+  logic line_idle;
+  logic idle_seen;
+
+  assign line_idle = &rx_idle_synced;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || state == REFILL || state == FORWARD) begin
+      idle_seen <= 1'b0;
+    end else if (line_idle) begin
+      idle_seen <= 1'b1;
+    end
+  end
+
+  // pick the next rate of a hunt
+  // The rate before the last change comes first, then 2.5 GT/s, then the lowest rate
+  // not yet tried. Once every rate has been tried, the hunt starts over at the current rate.
+  function automatic logic [4:0] rate_bit(input logic [2:0] code);
+    return 5'b00001 << ((code > RATE_32G) ? RATE_32G : code);
+  endfunction
+
+  logic [4:0] tried;
+  logic [4:0] tried_now;
+  logic [2:0] previous_rate;
+  logic [2:0] hunt_rate;
+
+  assign tried_now = tried | rate_bit(rate);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hunt_rate <= RATE_2G5;
+    end else if (!(|(tried_now & rate_bit(previous_rate)))) begin
+      hunt_rate <= previous_rate;
+    end else if (!tried_now[0]) begin
+      hunt_rate <= RATE_2G5;
+    end else if (!tried_now[1]) begin
+      hunt_rate <= RATE_5G;
+    end else if (!tried_now[2]) begin
+      hunt_rate <= RATE_8G;
+    end else if (!tried_now[3]) begin
+      hunt_rate <= RATE_16G;
+    end else if (!tried_now[4]) begin
+      hunt_rate <= RATE_32G;
+    end else begin
+      hunt_rate <= rate;
+    end
+  end
+
   // watch for a lane-domain reset
   // A lane's ready bits are watched once they have been seen high after a flush. The lane
   // status is frozen in IDLE behind the closed gates, so nothing is watched there.
@@ -392,18 +459,23 @@ module link_sequencer (
     end
   end
 
-  // hold the code flag until RELOCK ends
+  // hold the code flag until RELOCK ends, also through the rate changes of a hunt
+  logic hunting;
+  logic relocking;
+
+  assign relocking = (state == RELOCK) || hunting;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       relock_flag <= 1'b0;
     end else if (code_start) begin
       relock_flag <= 1'b1;
-    end else if (state != RELOCK) begin
+    end else if (!relocking) begin
       relock_flag <= 1'b0;
     end
   end
 
-  assign relock_code = relock_flag && (state == RELOCK);
+  assign relock_code = relock_flag && relocking;
 
   // time each RELOCK wait
   logic [19:0] timer;
@@ -483,10 +555,16 @@ module link_sequencer (
   // step the states
   // The timer restarts on the edge after a wait begins, so its old expiry is ignored for
   // the first cycles of each wait.
+  // A wait that ends with no lane locked or armed moves to another rate only when the
+  // line was active through it. A line that was idle for a while resets the hunt,
+  // because the link may have come back at a rate already tried.
   logic wait_expired;
+  logic line_quiet;
+  logic hunt_ready;
 
   assign wait_expired = expired && (state_count > 7'd2);
-  assign flushing = (state == RELOCK) && (phase == WAIT_LOCK || phase == WAIT_FLUSH);
+  assign hunt_ready = idle_seen && !line_quiet && !line_idle;
+  assign flushing = ((state == RELOCK) && (phase == WAIT_LOCK || phase == WAIT_FLUSH)) || hunting;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -495,6 +573,10 @@ module link_sequencer (
       active <= '1;
       rate <= RATE_2G5;
       latched_rate <= RATE_2G5;
+      previous_rate <= RATE_2G5;
+      hunting <= 1'b0;
+      tried <= '0;
+      line_quiet <= 1'b0;
       state_count <= '0;
       timer_restart <= 1'b1;
     end else begin
@@ -502,6 +584,9 @@ module link_sequencer (
       if (state_count != '1) begin
         state_count <= state_count + 7'd1;
       end
+      if (line_idle && relocking) begin
+        line_quiet <= 1'b1;
+      end
 
       if (relock_now) begin
         state <= RELOCK;
@@ -509,6 +594,11 @@ module link_sequencer (
         active <= '1;
         state_count <= '0;
         timer_restart <= 1'b1;
+        hunting <= 1'b0;
+        if (state != RELOCK) begin
+          tried <= '0;
+          line_quiet <= 1'b0;
+        end
       end else begin
         active <= active & ~dropping;
         case (state)
@@ -524,8 +614,17 @@ module link_sequencer (
                   if (|(locked & active)) begin
                     active <= locked & active;
                     phase <= WAIT_FLUSH;
+                  end else if (hunt_ready) begin
+                    state <= RATE_CHANGE;
+                    latched_rate <= hunt_rate;
+                    hunting <= 1'b1;
+                    tried <= (&tried_now) ? 5'b00000 : tried_now;
+                    line_quiet <= 1'b0;
+                    active <= '1;
                   end else begin
                     active <= '1;
+                    tried <= '0;
+                    line_quiet <= 1'b0;
                   end
                 end
               end
@@ -574,9 +673,19 @@ module link_sequencer (
                   if (|(armed & active)) begin
                     active <= armed & active;
                     phase <= WAIT_FLUSH;
+                  end else if (hunt_ready) begin
+                    state <= RATE_CHANGE;
+                    latched_rate <= hunt_rate;
+                    hunting <= 1'b1;
+                    tried <= (&tried_now) ? 5'b00000 : tried_now;
+                    line_quiet <= 1'b0;
+                    active <= '1;
+                    phase <= WAIT_LOCK;
                   end else begin
                     active <= '1;
                     phase <= WAIT_LOCK;
+                    tried <= '0;
+                    line_quiet <= 1'b0;
                   end
                 end
               end
@@ -604,25 +713,38 @@ module link_sequencer (
             end
           end
 
+          // A line that wakes first takes the block to RELOCK at the rate that it has.
           IDLE: begin
-            if (latched_rate != rate) begin
-              if (peers_agree) begin
-                state <= RATE_CHANGE;
-                state_count <= '0;
-              end
-            end else if (|woken) begin
+            if (|woken) begin
               state <= RELOCK;
               phase <= WAIT_LOCK;
               active <= '1;
               state_count <= '0;
               timer_restart <= 1'b1;
+              tried <= '0;
+              line_quiet <= 1'b0;
+            end else if (peers_agree && latched_rate != rate) begin
+              state <= RATE_CHANGE;
+              state_count <= '0;
+              previous_rate <= rate;
+            end else if (peers_lower) begin
+              latched_rate <= peers_lowest;
             end
           end
 
           RATE_CHANGE: begin
             rate <= latched_rate;
-            if (state_count >= 7'(RATE_CHANGE_CYCLES)) begin
-              state <= IDLE;
+            if (state_count >= (hunting ? 7'(HUNT_CHANGE_CYCLES) : 7'(RATE_CHANGE_CYCLES))) begin
+              if (hunting) begin
+                state <= RELOCK;
+                phase <= WAIT_LOCK;
+                active <= '1;
+                state_count <= '0;
+                timer_restart <= 1'b1;
+                hunting <= 1'b0;
+              end else begin
+                state <= IDLE;
+              end
             end
           end
 
@@ -640,7 +762,7 @@ module link_sequencer (
   // drive the lanes and the buffer
   assign gate_open = (state == IDLE) ? {|woken, woken} : '1;
   assign relock_done = (state == REFILL) || (state == FORWARD);
-  assign drain_done = (state == IDLE) || (state == RATE_CHANGE);
+  assign drain_done = (state == IDLE) || ((state == RATE_CHANGE) && !hunting);
   assign target_rate = drain_done ? latched_rate : rate;
 
   // time the quiet end of a drain
diff --git a/tb/cobh_rtm_tb.sv b/tb/cobh_rtm_tb.sv
index 7858ee8..4d98311 100644
--- a/tb/cobh_rtm_tb.sv
+++ b/tb/cobh_rtm_tb.sv
@@ -3050,6 +3050,240 @@ module cobh_rtm_tb;
     active_lanes = 8'hFF;
   endtask
 
+  // Rate hunt runs
+  // The block drains at 2.5 GT/s and asks for 8 GT/s, while peer_in_2 still
+  // shows no drain_done, so it makes no change from IDLE. The ports then
+  // leave electrical idle at 8 GT/s. Once peer_out's drain_done falls after
+  // the wake, it must stay 0, and target_rate must show the rate of the
+  // cycle before, through every hunt step. The monitor counts the cycles of
+  // peer_out that carry a hunt's RATE_CHANGE, 128 for each step.
+  localparam int HUNT_CHANGE_CYCLES = 128;
+  localparam real HUNT_IDLE_DELAY_NS = 300.0;
+  localparam real HUNT_IDLE_HOLD_NS = 200.0;
+
+  logic       hunt_watch = 1'b0;
+  logic       hunt_left_idle = 1'b0;
+  logic [2:0] hunt_last_rate = 3'd0;
+  int         hunt_change_left = 0;
+  int         hunt_change_cycles = 0;
+  int         hunt_bad_cycles = 0;
+
+  always @(negedge core_clk) begin
+    if (hunt_watch) begin
+      if (phy_rate[0] != hunt_last_rate && hunt_left_idle) begin
+        hunt_change_left = HUNT_CHANGE_CYCLES;
+      end
+      if (!hunt_left_idle) begin
+        hunt_left_idle = !peer_out[3];
+      end else if (peer_out[3] || peer_out[2:0] != hunt_last_rate) begin
+        hunt_bad_cycles++;
+        if (hunt_bad_cycles <= 4) begin
+          report_error($sformatf("peer_out %b in a hunt (%0s), expected drain_done 0 and target %0d", peer_out,
+                                 (hunt_change_left > 0) ? "RATE_CHANGE" : "RELOCK", hunt_last_rate));
+        end
+      end
+      if (hunt_change_left > 0) begin
+        hunt_change_left--;
+        hunt_change_cycles++;
+      end
+    end
+    hunt_last_rate = phy_rate[0];
+  end
+
+  // Drain at 2.5 GT/s with a request for 8 GT/s that the peers do not agree to.
+  task automatic hunt_drain_at_2g5();
+    logic [31:0] state;
+
+    rate_link_up(3'd0);
+    u_peer.hold_drain = 3'b100;
+    rate_request(rate_id(3'd2, 1'b1));
+    reg_read(REG_STATE, state);
+    $display("%t drained with peer_in_2 still draining: STATE %h, peer_out %b", $realtime, state, peer_out);
+    if (state[2:0] != STATE_IDLE || state[10:8] != 3'd0 || phy_rate[0] != 3'd0) begin
+      report_error($sformatf("STATE %h and phy_rate %0d before the wake, expected IDLE at rate 0", state,
+                             phy_rate[0]));
+    end
+    if (peer_out[3:0] != 4'b1010) begin
+      report_error($sformatf("peer_out %b in IDLE, expected drain_done with target 2", peer_out));
+    end
+  endtask
+
+  // Start training at rate, which the PHY garbles until phy_rate matches it.
+  task automatic hunt_leave_idle(input string label, input logic [2:0] rate);
+    stream_rate = rate;
+    train_rate_id = rate_id(rate, 1'b0);
+    train_kind = UNIT_TS1;
+    take_snapshot();
+    $display("%t %s: the ports leave electrical idle at rate %0d with phy_rate at %0d", $realtime, label, rate,
+             phy_rate[0]);
+    push_lead_in(3, lead_in_spread, 0);
+    set_mode(MODE_TRAIN);
+  endtask
+
+  // Follow the hunt until relock_done rises or the step count reaches
+  // last_step. Each step must go to the next rate of expected, and STATE,
+  // read as phy_rate moves, must show RATE_CHANGE at the new rate. The
+  // state lasts 128 cycles, so the read starts within a few ns.
+  task automatic follow_hunt(input string label, input logic [2:0] expected [$], inout int step,
+                             input int last_step, input realtime deadline);
+    logic [31:0] state;
+    logic [2:0] rate;
+    logic [2:0] from;
+
+    rate = phy_rate[0];
+    while (step < last_step && !peer_out[4] && $realtime < deadline) begin
+      while (phy_rate[0] == rate && !peer_out[4] && $realtime < deadline) begin
+        #2.0;
+      end
+      if (phy_rate[0] != rate) begin
+        from = rate;
+        rate = phy_rate[0];
+        reg_read(REG_STATE, state);
+        $display("%t %s: hunt step %0d from rate %0d to %0d, STATE %h", $realtime, label, step + 1, from, rate,
+                 state);
+        if (step >= expected.size()) begin
+          report_error($sformatf("%s: hunt step %0d to rate %0d, only %0d steps expected", label, step + 1, rate,
+                                 expected.size()));
+        end else if (rate != expected[step]) begin
+          report_error($sformatf("%s: hunt step %0d to rate %0d, expected rate %0d", label, step + 1, rate,
+                                 expected[step]));
+        end
+        if (state[2:0] != 3'd3 || state[10:8] != rate) begin
+          report_error($sformatf("%s: STATE %h in the hunt step to rate %0d, expected RATE_CHANGE at that rate",
+                                 label, state, rate));
+        end
+        step++;
+      end
+    end
+  endtask
+
+  // Check that the hunt ended at the link's rate within the bound of the
+  // rate runs, then forward data.
+  task automatic hunt_forward(input string label, input logic [2:0] rate, input realtime start, input int steps,
+                              input int expected_steps);
+    real bound_ns;
+    logic [31:0] value;
+
+    bound_ns = RATE_RELOCK_NS + RATE_TIMEOUTS * RATE_RELOCK_TIMEOUT * core_period;
+    wait_streams((start + bound_ns > $realtime) ? start + bound_ns - $realtime : 1.0);
+    if (streams_started < start) begin
+      report_error($sformatf("%s: not forwarding %0.0f ns after the ports left electrical idle at rate %0d",
+                             label, bound_ns, rate));
+      dump_state();
+      hunt_watch = 1'b0;
+      finish_run();
+      return;
+    end
+    $display("FIGURE %s_forward_ns %0.1f", label, streams_started - start);
+    $display("FIGURE %s_hunt_steps %0d", label, steps);
+    $display("FIGURE %s_change_cycles %0d", label, hunt_change_cycles);
+    if (phy_rate[0] != rate) begin
+      report_error($sformatf("%s: forwarding with phy_rate %0d, the line runs at rate %0d", label, phy_rate[0], rate));
+    end
+    reg_read(REG_STATE, value);
+    if (value[2:0] != STATE_FORWARD || value[10:8] != rate) begin
+      report_error($sformatf("%s: STATE %h once the streams started, expected FORWARD at rate %0d", label, value,
+                             rate));
+    end
+    if (steps != expected_steps) begin
+      report_error($sformatf("%s: %0d hunt steps, expected %0d", label, steps, expected_steps));
+    end
+    if (!hunt_left_idle) begin
+      report_error($sformatf("%s: drain_done never fell on peer_out after the wake", label));
+    end
+    if (hunt_change_cycles != HUNT_CHANGE_CYCLES * steps) begin
+      report_error($sformatf("%s: %0d cycles of hunt RATE_CHANGE checked on peer_out, expected %0d", label,
+                             hunt_change_cycles, HUNT_CHANGE_CYCLES * steps));
+    end
+    hunt_watch = 1'b0;
+
+    // judge the traffic alone, because lanes may overflow while they wait in RELOCK
+    reg_read(REG_ERRORS, value);
+    reg_write(REG_ERRORS, value);
+    set_mode(MODE_DATA);
+    #(RATE_TRAFFIC_NS);
+    check_step_errors(label);
+  endtask
+
+  // The wake comes first and the link runs at 8 GT/s. The block relocks at
+  // 2.5 GT/s and hunts to 5 GT/s, below the target that the peers in IDLE
+  // show, then to 8 GT/s.
+  task automatic run_rate_hunt_drain_done();
+    logic [2:0] expected [$];
+    realtime start;
+    int step;
+
+    hunt_drain_at_2g5();
+    expected = '{3'd1, 3'd2};
+    step = 0;
+    hunt_change_cycles = 0;
+    hunt_bad_cycles = 0;
+    hunt_left_idle = 1'b0;
+    hunt_watch = 1'b1;
+    start = $realtime;
+    hunt_leave_idle("hunt_drain_done", 3'd2);
+    follow_hunt("hunt_drain_done", expected, step, expected.size() + 1,
+                start + RATE_RELOCK_NS + RATE_TIMEOUTS * RATE_RELOCK_TIMEOUT * core_period);
+    hunt_forward("hunt_drain_done", 3'd2, start, step, expected.size());
+    u_peer.hold_drain = 3'b000;
+    rate_link_down();
+  endtask
+
+  // As above, but during the lock wait at 5 GT/s the line goes back into
+  // electrical idle and leaves it at 2.5 GT/s. The wait must end with no
+  // step and the rates tried cleared, and the next wait at 5 GT/s must step
+  // to 2.5 GT/s, the rate before the last change.
+  task automatic run_rate_hunt_idle_line();
+    logic [2:0] expected [$];
+    realtime start;
+    realtime stepped;
+    realtime wait_end;
+    int step;
+
+    hunt_drain_at_2g5();
+    expected = '{3'd1, 3'd0};
+    step = 0;
+    hunt_change_cycles = 0;
+    hunt_bad_cycles = 0;
+    hunt_left_idle = 1'b0;
+    hunt_watch = 1'b1;
+    start = $realtime;
+    hunt_leave_idle("hunt_idle_line", 3'd2);
+    follow_hunt("hunt_idle_line", expected, step, 1,
+                start + RATE_RELOCK_NS + RATE_TIMEOUTS * RATE_RELOCK_TIMEOUT * core_period);
+    if (step != 1) begin
+      report_error("hunt_idle_line: no hunt step from 2.5 GT/s");
+      dump_state();
+      hunt_watch = 1'b0;
+      finish_run();
+      return;
+    end
+    stepped = $realtime;
+    wait_end = stepped + (HUNT_CHANGE_CYCLES + RATE_RELOCK_TIMEOUT) * core_period;
+
+    // idle the line inside the lock wait at 5 GT/s
+    #(HUNT_IDLE_DELAY_NS);
+    set_mode(MODE_IDLE);
+    wait_rx_idle(1000.0);
+    $display("%t every rx_idle high in the lock wait at rate %0d", $realtime, phy_rate[0]);
+    #(HUNT_IDLE_HOLD_NS);
+    start = $realtime;
+    hunt_leave_idle("hunt_idle_line", 3'd0);
+    for (int i = 0; i < 8; i++) begin
+      wait (rx_idle[i] === 1'b0);
+    end
+    $display("%t line active again, %0.0f ns before the lock wait ends", $realtime, wait_end - $realtime);
+    if ($realtime > wait_end - 200.0) begin
+      report_error($sformatf("hunt_idle_line: the idle line ended %0.0f ns before the lock wait, too late",
+                             wait_end - $realtime));
+    end
+    follow_hunt("hunt_idle_line", expected, step, expected.size() + 1,
+                start + RATE_RELOCK_NS + RATE_TIMEOUTS * RATE_RELOCK_TIMEOUT * core_period);
+    hunt_forward("hunt_idle_line", 3'd0, start, step, expected.size());
+    u_peer.hold_drain = 3'b000;
+    rate_link_down();
+  endtask
+
   function automatic int rate_run_number(input string name);
     case (name)
       "rate_change_fails": return 60;
@@ -3057,6 +3291,8 @@ module cobh_rtm_tb;
       "rate_narrow_link": return 62;
       "rate_field_error": return 63;
       "power_on_relock": return 64;
+      "rate_hunt_drain_done": return 65;
+      "rate_hunt_idle_line": return 66;
       default: return 0;
     endcase
   endfunction
@@ -3091,6 +3327,18 @@ module cobh_rtm_tb;
     requested_run = 0;
   end
 
+  initial forever begin
+    wait (requested_run == 65);
+    run_rate_hunt_drain_done();
+    requested_run = 0;
+  end
+
+  initial forever begin
+    wait (requested_run == 66);
+    run_rate_hunt_idle_line();
+    requested_run = 0;
+  end
+
   // Check that data and SKP sets alone do not restart the link, because the
   // receive FIFOs arm only at an alignment marker. Then retrain, as the ports
   // would in Recovery.
@@ -3311,12 +3559,39 @@ module cobh_rtm_tb;
     watched_rate = phy_rate[0];
   end
 
-  // From 2.5 GT/s the lanes ask for each higher rate while every peer shows
-  // drain_done with target 0. The block must wait in IDLE at rate 0, and
-  // change only once the peers show its own target.
-  task automatic run_idle_peer_target();
+  task automatic check_sequencer(input string label, input logic [2:0] expected_state, input logic [2:0] rate);
     logic [31:0] state;
 
+    reg_read(REG_STATE, state);
+    $display("%t %s: STATE %h, phy_rate %0d, peer_out %h", $realtime, label, state, phy_rate[0], peer_out);
+    if (state[2:0] != expected_state || state[10:8] != rate || phy_rate[0] != rate) begin
+      report_error($sformatf("%s: STATE %h and phy_rate %0d, expected state %0d at rate %0d", label, state,
+                             phy_rate[0], expected_state, rate));
+    end
+  endtask
+
+  task automatic check_own_target(input string label, input logic [2:0] target);
+    if (peer_out[3] !== 1'b1 || peer_out[2:0] !== target) begin
+      report_error($sformatf("%s: peer_out %h, expected drain_done with target %0d", label, peer_out, target));
+    end
+  endtask
+
+  task automatic judge_traffic(input string label);
+    logic [31:0] errors;
+
+    reg_read(REG_ERRORS, errors);
+    reg_write(REG_ERRORS, errors);
+    #(RATE_TRAFFIC_NS);
+    check_step_errors(label);
+  endtask
+
+  // Peers that show drain_done with target 0 while the lanes ask for a
+  // higher rate. The block takes target 0 from them and never changes rate,
+  // and relocks at 2.5 GT/s when the line wakes. With the peers first not
+  // drained and then drained at the lanes' rate, the block changes to it.
+  task automatic run_idle_peer_target();
+    string label;
+
     rx_scale = 1.0;
     for (int i = 0; i < 8; i++) begin
       tx_scale[i] = 1.0;
@@ -3326,7 +3601,11 @@ module cobh_rtm_tb;
     link_up(3'd0);
     watch_agreement = 1'b1;
     for (int target = 1; target <= 4; target++) begin
-      $display("%t TS ask for rate %0d, every peer drained with target 0", $realtime, target);
+
+      // drained peers at target 0
+      label = $sformatf("rate %0d, peers at target 0", target);
+      $display("%t %s: the lanes ask for rate %0d, every peer shows drain_done with target 0", $realtime, label,
+               target);
       force peer_in_0 = 8'h08;
       force peer_in_1 = 8'h08;
       force peer_in_2 = 8'h08;
@@ -3336,24 +3615,56 @@ module cobh_rtm_tb;
       end
       go_idle(1'b1);
       #2000.0;
-      reg_read(REG_STATE, state);
-      $display("%t STATE %h, phy_rate %0d", $realtime, state, phy_rate[0]);
-      if (state[2:0] != STATE_IDLE || state[10:8] != 3'd0 || phy_rate[0] != 3'd0) begin
-        report_error($sformatf("STATE %h and phy_rate %0d with target %0d and every peer at target 0, expected IDLE at 0",
-                               state, phy_rate[0], target));
+      check_sequencer(label, STATE_IDLE, 3'd0);
+      check_own_target(label, 3'd0);
+
+      // wake at 2.5 GT/s with the peers still forced
+      $display("%t %s: the ports train again at rate 0", $realtime, label);
+      train(3, 10000.0);
+      check_sequencer(label, STATE_FORWARD, 3'd0);
+      judge_traffic(label);
+      release peer_in_0;
+      release peer_in_1;
+      release peer_in_2;
+      #300.0;
+
+      // peers not drained, then drained at the lanes' rate
+      label = $sformatf("rate %0d, peers agree late", target);
+      $display("%t %s: the lanes ask for rate %0d, no peer shows drain_done", $realtime, label, target);
+      force peer_in_0 = 8'h00;
+      force peer_in_1 = 8'h00;
+      force peer_in_2 = 8'h00;
+      train_rate_id = rate_id(3'(target), 1'b1);
+      for (int k = 0; k < 4; k++) begin
+        push_kind(UNIT_TS1);
       end
+      go_idle(1'b1);
+      #2000.0;
+      check_sequencer(label, STATE_IDLE, 3'd0);
+      check_own_target(label, 3'(target));
 
-      // the peers follow this block again, so they show its target
+      // Release the peers so that the model shows this block's own word,
+      // drain_done with the lanes' rate, on all three ports.
+      $display("%t %s: every peer shows drain_done with target %0d", $realtime, label, target);
       release peer_in_0;
       release peer_in_1;
       release peer_in_2;
       wait_rate(3'(target), 2000.0);
+      if (peer_in_0 !== 8'h08 + 8'(target) || peer_in_1 !== 8'h08 + 8'(target) || peer_in_2 !== 8'h08 + 8'(target)) begin
+        report_error($sformatf("%s: peers show %h %h %h at the rate change", label, peer_in_0, peer_in_1, peer_in_2));
+      end
+      #300.0;
+      check_sequencer(label, STATE_IDLE, 3'(target));
+
+      // train at the new rate, then return to 2.5 GT/s
       stream_rate = 3'(target);
       set_clock_rate(3'(target));
       #100.0;
       train(3, 10000.0);
-      #300.0;
+      check_sequencer(label, STATE_FORWARD, 3'(target));
+      judge_traffic(label);
       change_rate(3'd0, 1'b1);
+      check_sequencer($sformatf("rate %0d, back at 0", target), STATE_FORWARD, 3'd0);
       #300.0;
     end
     watch_agreement = 1'b0;
@@ -4700,6 +5011,7 @@ module cobh_rtm_tb;
       "drain_reset", "forward_reset": return 52;
       "eios_lost_lane": return 53;
       "rate_change_fails", "rate_lowest_common", "rate_narrow_link", "rate_field_error", "power_on_relock": return rate_run_number(name);
+      "rate_hunt_drain_done", "rate_hunt_idle_line": return rate_run_number(name);
       default: return 0;
     endcase
   endfunction
diff --git a/tb/eco3_runs.mk b/tb/eco3_runs.mk
index 3ee76aa..73e599b 100644
--- a/tb/eco3_runs.mk
+++ b/tb/eco3_runs.mk
@@ -16,12 +16,12 @@ ECO3_RUN_DIR = $(BUILD)/tb_eco3/$(subst /,_,$(ECO3_RUN_RTL))
 ECO3_BENCH_FILES = $(addprefix $(ECO3_RUN_TB)/,rtm_tb_pkg.sv bench_clock.sv phy_lane_model.sv register_host.sv \
   peer_block_model.sv cobh_rtm_tb.sv)
 ECO3_CASES := skp_line_error_5 skp_line_error_8 skp_line_error_32 lane_lost_5 lane_lost_32 idle_peer_target \
-  drain_reset forward_reset eios_lost_lane
+  drain_reset forward_reset eios_lost_lane rate_change_fails rate_lowest_common rate_narrow_link rate_field_error \
+  rate_hunt_drain_done rate_hunt_idle_line
 
-# Runs that fail on release 1.3's RTL as it stands (make bench-eco3-misses): the rate that
-# a block follows when the link leaves electrical idle at another rate than its target, and
-# the latency after a reversal of the clock difference, which takes about 35 s
-ECO3_MISSES := rate_change_fails rate_lowest_common rate_narrow_link rate_field_error latency_reversal
+# Runs that fail on release 1.3's RTL (make bench-eco3-misses): the latency after a
+# reversal of the clock difference, which takes about 35 s
+ECO3_MISSES := latency_reversal
 ECO3_SIGNOFF_RUNS := workload full_rate skew_tx_fast,skew_tx_slow idle_rate relock_errors no_relock resets \
   registers rate_8b10b lane_skew skp_cases latency_start,latency_refill
 
