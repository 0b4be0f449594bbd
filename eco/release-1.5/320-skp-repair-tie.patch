diff --git a/model/top.py b/model/top.py
index 1aa0bc3..3e9db40 100644
--- a/model/top.py
+++ b/model/top.py
@@ -2,8 +2,8 @@
 
 from dataclasses import dataclass, field
 
-from . import registers, skp
-from .framing import COM, IDLE_WORD, SKP, is_8b10b
+from . import framing, registers, skp
+from .framing import COM, IDLE_WORD, SKP, is_8b10b, tag_kind, tag_valid
 
 FORWARD, DRAIN, IDLE, RATE_CHANGE, RELOCK, REFILL = range(6)
 STATE_NAMES = ("FORWARD", "DRAIN", "IDLE", "RATE_CHANGE", "RELOCK", "REFILL")
@@ -424,25 +424,40 @@ class Sequencer:
         return True
 
 
-def repair_row(row, active):
+def repair_row(row, active, after_set=False):
     """Replace COM and SKP symbols that a minority of the active lanes lost or gained.
 
     At 8b/10b every lane carries these symbols in the same places, so a lane that
     differs from more than half of the valid words of the row received its symbol in
-    error. Returns the row with the majority's COM or SKP in place of that symbol.
+    error. An even split is decided toward the set: COM against SKP, and SKP against
+    other symbols where every valid word held COM or SKP in the symbol before, which
+    for symbol 0 is after_set. Returns the row with the winning COM or SKP in place of
+    the other symbols, and whether every valid word ends in COM or SKP.
     """
     voting = [i for i in range(LANES) if active >> i & 1 and row[i][0] >> 7 & 1]
+
+    def holds(i, n, symbol):
+        return (row[i][1] >> (8 * n)) & 0xFF == symbol and row[i][0] >> n & 1
+
+    def set_symbol(n):
+        return all(holds(i, n, COM) or holds(i, n, SKP) for i in voting)
+
     out = list(row)
     for n in range(4):
-        for symbol in (COM, SKP):
-            votes = sum(1 for i in voting if (row[i][1] >> (8 * n)) & 0xFF == symbol and row[i][0] >> n & 1)
-            if 2 * votes <= len(voting):
-                continue
-            for i in voting:
-                tag, data = out[i]
-                if (data >> (8 * n)) & 0xFF != symbol or not tag >> n & 1:
-                    out[i] = (tag | 1 << n, data & ~(0xFF << (8 * n)) | symbol << (8 * n))
-    return out
+        com = sum(1 for i in voting if holds(i, n, COM))
+        skp = sum(1 for i in voting if holds(i, n, SKP))
+        before = after_set if n == 0 else set_symbol(n - 1)
+        if 2 * com > len(voting) or (2 * com == len(voting) and set_symbol(n)):
+            symbol = COM
+        elif 2 * skp > len(voting) or (2 * skp == len(voting) and com == 0 and before):
+            symbol = SKP
+        else:
+            continue
+        for i in voting:
+            tag, data = out[i]
+            if not holds(i, n, symbol):
+                out[i] = (tag | 1 << n, data & ~(0xFF << (8 * n)) | symbol << (8 * n))
+    return out, set_symbol(3)
 
 
 class LaneAlignedBuffer:
@@ -468,6 +483,7 @@ class LaneAlignedBuffer:
         self.finder = skp.SetFinder(self.rate)
         self.counter = skp.SetCounter(self.rate)
         self.going = None
+        self.after_set = False
 
     @staticmethod
     def reference_lane(active):
@@ -485,8 +501,14 @@ class LaneAlignedBuffer:
             self.overflow = True
             return False
         row = [words[i] if active >> i & 1 and words[i] is not None else (0, 0) for i in range(LANES)]
-        self.found.append(self.finder.row(row[self.reference_lane(active)]))
-        self.rows.append(repair_row(row, active) if is_8b10b(self.rate) else row)
+        reference = row[self.reference_lane(active)]
+        self.found.append(self.finder.row(reference))
+        if is_8b10b(self.rate):
+            repaired, after_set = repair_row(row, active, self.after_set)
+            if tag_valid(reference[0]):
+                self.after_set = after_set and tag_kind(reference[0]) != framing.IDLE
+            row = repaired
+        self.rows.append(row)
         return True
 
     def can_read(self, active):
diff --git a/rtl/top/lane_buffer.sv b/rtl/top/lane_buffer.sv
index 7291133..fc9dffd 100644
--- a/rtl/top/lane_buffer.sv
+++ b/rtl/top/lane_buffer.sv
@@ -595,8 +595,13 @@ module lane_buffer (
   // the row leaves the macros, that symbol is replaced by the majority's, so that the
   // lanes and the top's count see the same SKP sets on every lane. The votes are taken
   // from registered compares in the cycle after the write, and a row that needs a
-  // repair is queued with its masks until it is read. Two lanes cannot outvote each
-  // other, so a repair needs three or more active lanes.
+  // repair is queued with its masks until it is read.
+  // An even split, which one line error makes on two active lanes, is decided toward
+  // the set. COM wins against SKP, because one line bit can turn a COM into a SKP at
+  // the decoder but never a SKP into a COM. SKP wins against any other symbol only
+  // where every voting lane held COM or SKP in the symbol before, so a SKP that a line
+  // error made in data stays on its own lane. A SKP made in the symbol after a set
+  // replaces that symbol on the other lanes too, which keeps the set lengths equal.
   localparam int REPAIR_DEPTH = 2;
   localparam int REPAIR_INDEX = $clog2(REPAIR_DEPTH);
 
@@ -606,6 +611,14 @@ module lane_buffer (
   logic [3:0]                             lanes_voting;
   logic [3:0]                             com_major;
   logic [3:0]                             skp_major;
+  logic [3:0]                             com_half;
+  logic [3:0]                             skp_half;
+  logic [3:0]                             com_none;
+  logic [3:0]                             set_symbol;
+  logic [3:0]                             after_set;
+  logic                                   last_set_symbol;
+  logic [3:0]                             com_wins;
+  logic [3:0]                             skp_wins;
   logic [7:0][3:0]                        fix_com;
   logic [7:0][3:0]                        fix_skp;
   logic                                   fix_row;
@@ -639,22 +652,45 @@ module lane_buffer (
     for (int i = 0; i < 4; i++) begin
       com_votes = '0;
       skp_votes = '0;
+      com_none[i] = 1'b1;
+      set_symbol[i] = 1'b1;
       for (int k = 0; k < 8; k++) begin
         com_votes = com_votes + 4'(staged_lane_valid[k] && staged_lane_com[k][i]);
         skp_votes = skp_votes + 4'(staged_lane_valid[k] && staged_lane_skp[k][i]);
+        com_none[i] = com_none[i] && !(staged_lane_valid[k] && staged_lane_com[k][i]);
+        set_symbol[i] = set_symbol[i] && (!staged_lane_valid[k] || staged_lane_com[k][i] || staged_lane_skp[k][i]);
       end
       com_major[i] = {com_votes, 1'b0} > {1'b0, lanes_voting};
       skp_major[i] = {skp_votes, 1'b0} > {1'b0, lanes_voting};
+      com_half[i] = {com_votes, 1'b0} == {1'b0, lanes_voting};
+      skp_half[i] = {skp_votes, 1'b0} == {1'b0, lanes_voting};
     end
+  end
+
+  // decide even splits toward the set
+  assign after_set = {set_symbol[2:0], last_set_symbol};
+  assign com_wins = com_major | (com_half & set_symbol);
+  assign skp_wins = skp_major | (skp_half & com_none & after_set);
 
+  always_comb begin
     for (int k = 0; k < 8; k++) begin
       for (int i = 0; i < 4; i++) begin
-        fix_com[k][i] = staged_lane_valid[k] && com_major[i] && !staged_lane_com[k][i];
-        fix_skp[k][i] = staged_lane_valid[k] && skp_major[i] && !staged_lane_skp[k][i];
+        fix_com[k][i] = staged_lane_valid[k] && com_wins[i] && !staged_lane_com[k][i];
+        fix_skp[k][i] = staged_lane_valid[k] && skp_wins[i] && !staged_lane_skp[k][i];
       end
     end
   end
 
+  // keep the last symbol of the written rows
+  // A marker clears it, as it clears the last symbol of the lanes.
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear) begin
+      last_set_symbol <= 1'b0;
+    end else if (staged_valid) begin
+      last_set_symbol <= !staged_marker && set_symbol[3];
+    end
+  end
+
   assign fix_row = staged_valid && !staged_marker && encoding_8b10b && ((|fix_com) || (|fix_skp));
 
   // queue the rows to repair until they are read
@@ -681,8 +717,10 @@ module lane_buffer (
     end
   end
 
+  // Every written row fills the free entry, and only a row that needs a repair keeps it,
+  // so the wide OR of the masks drives the write pointer alone and not the entries.
   always_ff @(posedge clk) begin
-    if (fix_row && !repair_full) begin
+    if (staged_valid && !repair_full) begin
       repair_address[repair_write[REPAIR_INDEX-1:0]] <= staged_address;
       repair_com[repair_write[REPAIR_INDEX-1:0]] <= fix_com;
       repair_skp[repair_write[REPAIR_INDEX-1:0]] <= fix_skp;
