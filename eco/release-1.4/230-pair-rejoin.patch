diff --git a/model/top.py b/model/top.py
index b7dc80b..1aa0bc3 100644
--- a/model/top.py
+++ b/model/top.py
@@ -93,6 +93,11 @@ class Sequencer:
     relock_code: bool = False
     wake_wait: bool = False
     partner_code: int = 0
+    partner_relocked: bool = False
+    partner_ahead: bool = False
+    rejoining: bool = False
+    rejoin_wait: bool = False
+    answered: bool = False
     lost: int = 0
     lost_cycles: dict = field(default_factory=dict)
     stale: int = 0
@@ -120,6 +125,24 @@ class Sequencer:
         self.refilled = False
         self.relock_code = False
 
+    def _refill_or_rejoin(self):
+        """Refill, or start over with the code when the partner refilled before the flush ended.
+
+        Such a partner armed on a marker that these lanes could not take. The block
+        keeps its mask and sends the code afresh, a cycle late, so that the partner sees
+        it rise, and its lock wait lasts until the partner's relock_done falls, so that
+        both flush together. A block that sends the code already rejoins only once the
+        partner has answered it.
+        """
+        if self.partner_ahead and self.partner_relocked and (self.answered or not self.relock_code):
+            self.relock_code = True
+            self.rejoining = True
+            self.rejoin_wait = True
+            self.answered = False
+            self._enter_flush(then="lock")
+        else:
+            self._enter_refill()
+
     def _restart(self, code):
         # A restart in DRAIN or RATE_CHANGE holds its lock wait until the line wakes,
         # because the lanes may still be locked on the stream that is ending.
@@ -177,13 +200,21 @@ class Sequencer:
         drain_done = int(registered == IDLE or (registered == RATE_CHANGE and not self.hunting))
         relock_done = int(registered in (REFILL, FORWARD))
         target = self.target_rate if drain_done else rate
-        relock_code = self.relock_code and relocking
+        relock_code = self.relock_code and relocking and not self.rejoining
+        self.rejoining = False
 
-        # Watch the partner for the relock code
+        # Watch the partner for the relock code and for relock_done
         partner_word = peers[self.partner] if self.partner < len(peers) else 0
         partner_code = (partner_word >> 5) & 3
         code_rises = partner_code == skp.RELOCK_CODE and self.partner_code != skp.RELOCK_CODE
         self.partner_code = partner_code
+        self.partner_relocked = bool(partner_word >> 4 & 1)
+        if not self.partner_relocked or self.state != RELOCK:
+            self.rejoin_wait = False
+        if not self.relock_code:
+            self.answered = False
+        elif not self.partner_relocked:
+            self.answered = True
 
         # Watch rx_idle on the ungated clock
         idle_now = sum(int(lane.rx_idle) << i for i, lane in enumerate(lanes))
@@ -346,7 +377,7 @@ class Sequencer:
             locked = sum(int(lanes[i].locked) << i for i in active)
             if expired and locked == 0:
                 self._hunt_or_restart(idle_now)
-            elif (locked == self.active and not self.wake_wait) or expired:
+            elif (locked == self.active and not self.wake_wait and not self.rejoin_wait) or expired:
                 self.wake_wait = False
                 if self._keep(locked):
                     self._enter_flush()
@@ -354,6 +385,7 @@ class Sequencer:
 
         if self.phase == "flush":
             out.flush = True
+            self.partner_ahead = self.paired and self.partner_relocked
             if self.timer >= FLUSH_CYCLES and all(not (lane.rx_ready or lane.tx_ready) for lane in lanes):
                 self.phase = self.after_flush
                 self.flushing = False
@@ -377,11 +409,11 @@ class Sequencer:
             if max(times) - min(times) > allowed_skew(self.rate):
                 self._enter_flush()
             else:
-                self._enter_refill()
+                self._refill_or_rejoin()
         elif expired and armed == 0:
             self._hunt_or_restart(idle_now)
         elif expired and self._keep(armed):
-            self._enter_refill()
+            self._refill_or_rejoin()
 
     def _keep(self, mask):
         """Drop the lanes outside mask, or start over when none is left."""
diff --git a/rtl/top/link_sequencer.sv b/rtl/top/link_sequencer.sv
index a2c9acc..eb2fd37 100644
--- a/rtl/top/link_sequencer.sv
+++ b/rtl/top/link_sequencer.sv
@@ -459,6 +459,7 @@ module link_sequencer (
   logic code_start;
   logic relock_now;
   logic relock_flag;
+  logic rejoining;
 
   assign pair_member = !skp_leader || skp_paired;
   assign partner_code = partner_peer[6:5] == 2'b11;
@@ -484,14 +485,14 @@ module link_sequencer (
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       relock_flag <= 1'b0;
-    end else if (code_start) begin
+    end else if (code_start || rejoining) begin
       relock_flag <= 1'b1;
     end else if (!relocking) begin
       relock_flag <= 1'b0;
     end
   end
 
-  assign relock_code = relock_flag && relocking;
+  assign relock_code = relock_flag && relocking && !rejoining;
 
   // time each RELOCK wait
   logic [19:0] timer;
@@ -568,6 +569,46 @@ module link_sequencer (
     end
   end
 
+  // rejoin a partner that refilled first
+  // A partner that shows relock_done when this block's flush ends has armed on a marker
+  // that these lanes could not take. Once they have armed, the block sends the code
+  // afresh and starts RELOCK over with its mask, so that the partner relocks and both
+  // flush together. The code drops for the first cycle, because only a rise counts.
+  // The lock wait after the restart lasts until the partner's relock_done falls, so
+  // that both flushes start in the same cycle and the lanes take the same marker.
+  // A block that sends the code rejoins only once the partner has answered it, so a
+  // partner that never relocks costs one rejoin at most.
+  logic partner_ahead;
+  logic answered;
+  logic rejoin;
+  logic rejoin_wait;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      partner_ahead <= 1'b0;
+    end else if (state == RELOCK && phase == WAIT_FLUSH) begin
+      partner_ahead <= pair_member && partner_peer[4];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !relock_flag || rejoining) begin
+      answered <= 1'b0;
+    end else if (!partner_peer[4]) begin
+      answered <= 1'b1;
+    end
+  end
+
+  assign rejoin = partner_ahead && partner_peer[4] && (answered || !relock_flag);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || state != RELOCK || phase != WAIT_LOCK || !partner_peer[4]) begin
+      rejoin_wait <= 1'b0;
+    end else if (rejoining) begin
+      rejoin_wait <= 1'b1;
+    end
+  end
+
   // step the states
   // The timer restarts on the edge after a wait begins, so its old expiry is ignored for
   // the first cycles of each wait.
@@ -595,8 +636,10 @@ module link_sequencer (
       line_quiet <= 1'b0;
       state_count <= '0;
       timer_restart <= 1'b1;
+      rejoining <= 1'b0;
     end else begin
       timer_restart <= 1'b0;
+      rejoining <= 1'b0;
       if (state_count != '1) begin
         state_count <= state_count + 7'd1;
       end
@@ -621,7 +664,7 @@ module link_sequencer (
           RELOCK: begin
             case (phase)
               WAIT_LOCK: begin
-                if (all_locked && state_count > 7'd2 && !wake_wait) begin
+                if (all_locked && state_count > 7'd2 && !wake_wait && !rejoin_wait) begin
                   phase <= WAIT_FLUSH;
                   state_count <= '0;
                 end else if (wait_expired) begin
@@ -680,6 +723,10 @@ module link_sequencer (
                   state_count <= '0;
                   if (arm_spread > skew_limit) begin
                     phase <= WAIT_FLUSH;
+                  end else if (rejoin) begin
+                    phase <= WAIT_LOCK;
+                    timer_restart <= 1'b1;
+                    rejoining <= 1'b1;
                   end else begin
                     state <= REFILL;
                   end
