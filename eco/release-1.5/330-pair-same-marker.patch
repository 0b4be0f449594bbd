diff --git a/model/top.py b/model/top.py
index 3e9db40..c5bc87d 100644
--- a/model/top.py
+++ b/model/top.py
@@ -94,6 +94,7 @@ class Sequencer:
     wake_wait: bool = False
     partner_code: int = 0
     partner_relocked: bool = False
+    partner_age: int = 0
     partner_ahead: bool = False
     rejoining: bool = False
     rejoin_wait: bool = False
@@ -126,13 +127,14 @@ class Sequencer:
         self.relock_code = False
 
     def _refill_or_rejoin(self):
-        """Refill, or start over with the code when the partner refilled before the flush ended.
-
-        Such a partner armed on a marker that these lanes could not take. The block
-        keeps its mask and sends the code afresh, a cycle late, so that the partner sees
-        it rise, and its lock wait lasts until the partner's relock_done falls, so that
-        both flush together. A block that sends the code already rejoins only once the
-        partner has answered it.
+        """Refill, or start over with the code when the partner refilled on an earlier marker.
+
+        The partner did when its relock_done showed at the end of the flush, or had shown
+        for a match window or more when the first lane armed. The block keeps its mask
+        and sends the code afresh, a cycle late, so that the partner sees it rise, and
+        its lock wait lasts until the partner's relock_done falls, so that both flush
+        together. A block that sends the code already rejoins only once the partner has
+        answered it.
         """
         if self.partner_ahead and self.partner_relocked and (self.answered or not self.relock_code):
             self.relock_code = True
@@ -208,6 +210,7 @@ class Sequencer:
         partner_code = (partner_word >> 5) & 3
         code_rises = partner_code == skp.RELOCK_CODE and self.partner_code != skp.RELOCK_CODE
         self.partner_code = partner_code
+        self.partner_age = min(self.partner_age + 1, 255) if self.partner_relocked else 0
         self.partner_relocked = bool(partner_word >> 4 & 1)
         if not self.partner_relocked or self.state != RELOCK:
             self.rejoin_wait = False
@@ -400,9 +403,12 @@ class Sequencer:
                     self.timer = 0
             return
 
+        first = not self.armed_at
         for i in active:
             if lanes[i].armed and i not in self.armed_at:
                 self.armed_at[i] = self.cycle
+        if first and self.armed_at and self.paired and self._partner_settled():
+            self.partner_ahead = True
         armed = sum(1 << i for i in self.armed_at if self.active >> i & 1)
         if armed == self.active:
             times = [self.armed_at[i] for i in active]
@@ -415,6 +421,10 @@ class Sequencer:
         elif expired and self._keep(armed):
             self._refill_or_rejoin()
 
+    def _partner_settled(self):
+        """True when the partner's relock_done has shown for a match window or more."""
+        return self.partner_relocked and self.partner_age >= skp.match_cycles(self.rate)
+
     def _keep(self, mask):
         """Drop the lanes outside mask, or start over when none is left."""
         if mask == 0:
diff --git a/rtl/top/link_sequencer.sv b/rtl/top/link_sequencer.sv
index eb2fd37..5ea297a 100644
--- a/rtl/top/link_sequencer.sv
+++ b/rtl/top/link_sequencer.sv
@@ -569,25 +569,65 @@ module link_sequencer (
     end
   end
 
+  // pick the match window for the rate
+  // The window is held in a flop, because the rate's net reaches every lane and the
+  // compare with read_age lies on the way to the decision. The rate changes only in
+  // RATE_CHANGE, long before the next set is read.
+  logic [7:0] match_cycles;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      match_cycles <= 8'(MATCH_CYCLES_10);
+    end else if (is_8b10b(rate)) begin
+      match_cycles <= 8'(MATCH_CYCLES_10);
+    end else if (rate == RATE_8G) begin
+      match_cycles <= 8'(MATCH_CYCLES_8G);
+    end else if (rate == RATE_16G) begin
+      match_cycles <= 8'(MATCH_CYCLES_16G);
+    end else begin
+      match_cycles <= 8'(MATCH_CYCLES_32G);
+    end
+  end
+
   // rejoin a partner that refilled first
-  // A partner that shows relock_done when this block's flush ends has armed on a marker
-  // that these lanes could not take. Once they have armed, the block sends the code
-  // afresh and starts RELOCK over with its mask, so that the partner relocks and both
-  // flush together. The code drops for the first cycle, because only a rise counts.
-  // The lock wait after the restart lasts until the partner's relock_done falls, so
-  // that both flushes start in the same cycle and the lanes take the same marker.
+  // A partner whose relock_done shows when this block's flush ends, or has shown for a
+  // match window or more when the first lane arms, armed on an earlier marker. Both
+  // blocks' lanes take one marker within the supported skew, well inside a window, and
+  // the next marker comes an EIEOS interval or a SKP interval later. Once all its
+  // lanes have armed, the block sends the code afresh and starts RELOCK over with its
+  // mask, so that the partner relocks and both flush together. The code drops for the
+  // first cycle, because only a rise counts. The lock wait after the restart lasts until
+  // the partner's relock_done falls, so that both flushes start in the same cycle.
   // A block that sends the code rejoins only once the partner has answered it, so a
   // partner that never relocks costs one rejoin at most.
-  logic partner_ahead;
-  logic answered;
-  logic rejoin;
-  logic rejoin_wait;
+  logic       partner_ahead;
+  logic [7:0] partner_done_age;
+  logic       partner_settled;
+  logic       first_arm;
+  logic       answered;
+  logic       rejoin;
+  logic       rejoin_wait;
+
+  // time the partner's relock_done
+  always_ff @(posedge clk) begin
+    if (!rst_n || !partner_peer[4]) begin
+      partner_done_age <= '0;
+    end else if (partner_done_age != '1) begin
+      partner_done_age <= partner_done_age + 8'd1;
+    end
+  end
+
+  assign partner_settled = partner_peer[4] && (partner_done_age >= match_cycles);
+  assign first_arm = (state == RELOCK) && !flushing && !arm_started && |(armed & active & ~armed_last);
 
+  // note a partner that armed on an earlier marker
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       partner_ahead <= 1'b0;
     end else if (state == RELOCK && phase == WAIT_FLUSH) begin
       partner_ahead <= pair_member && partner_peer[4];
+    end else if (first_arm && pair_member && partner_settled) begin
+      partner_ahead <= 1'b1;
     end
   end
 
@@ -861,26 +901,6 @@ module link_sequencer (
     end
   end
 
-  // pick the match window for the rate
-  // The window is held in a flop, because the rate's net reaches every lane and the
-  // compare with read_age lies on the way to the decision. The rate changes only in
-  // RATE_CHANGE, long before the next set is read.
-  logic [7:0] match_cycles;
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      match_cycles <= 8'(MATCH_CYCLES_10);
-    end else if (is_8b10b(rate)) begin
-      match_cycles <= 8'(MATCH_CYCLES_10);
-    end else if (rate == RATE_8G) begin
-      match_cycles <= 8'(MATCH_CYCLES_8G);
-    end else if (rate == RATE_16G) begin
-      match_cycles <= 8'(MATCH_CYCLES_16G);
-    end else begin
-      match_cycles <= 8'(MATCH_CYCLES_32G);
-    end
-  end
-
   // time the partner's marks
   logic       partner_mark;
   logic [1:0] partner_commit;
