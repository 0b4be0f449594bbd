diff --git a/model/top.py b/model/top.py
index a9d58de..b7dc80b 100644
--- a/model/top.py
+++ b/model/top.py
@@ -3,7 +3,7 @@
 from dataclasses import dataclass, field
 
 from . import registers, skp
-from .framing import IDLE_WORD, is_8b10b
+from .framing import COM, IDLE_WORD, SKP, is_8b10b
 
 FORWARD, DRAIN, IDLE, RATE_CHANGE, RELOCK, REFILL = range(6)
 STATE_NAMES = ("FORWARD", "DRAIN", "IDLE", "RATE_CHANGE", "RELOCK", "REFILL")
@@ -392,12 +392,35 @@ class Sequencer:
         return True
 
 
+def repair_row(row, active):
+    """Replace COM and SKP symbols that a minority of the active lanes lost or gained.
+
+    At 8b/10b every lane carries these symbols in the same places, so a lane that
+    differs from more than half of the valid words of the row received its symbol in
+    error. Returns the row with the majority's COM or SKP in place of that symbol.
+    """
+    voting = [i for i in range(LANES) if active >> i & 1 and row[i][0] >> 7 & 1]
+    out = list(row)
+    for n in range(4):
+        for symbol in (COM, SKP):
+            votes = sum(1 for i in voting if (row[i][1] >> (8 * n)) & 0xFF == symbol and row[i][0] >> n & 1)
+            if 2 * votes <= len(voting):
+                continue
+            for i in voting:
+                tag, data = out[i]
+                if (data >> (8 * n)) & 0xFF != symbol or not tag >> n & 1:
+                    out[i] = (tag | 1 << n, data & ~(0xFF << (8 * n)) | symbol << (8 * n))
+    return out
+
+
 class LaneAlignedBuffer:
     """64 rows of eight lane slots with a credit counter per lane.
 
     The reference lane's words are searched for SKP sets as rows are written
     and counted as they are read. going holds the flags of the last row or
-    IDLE marker sent to the lanes.
+    IDLE marker sent to the lanes. At 8b/10b a row leaves with its COM and SKP
+    symbols repaired, while the write side's search sees the reference lane as
+    received.
     """
 
     def __init__(self, rate=0):
@@ -430,8 +453,8 @@ class LaneAlignedBuffer:
             self.overflow = True
             return False
         row = [words[i] if active >> i & 1 and words[i] is not None else (0, 0) for i in range(LANES)]
-        self.rows.append(row)
         self.found.append(self.finder.row(row[self.reference_lane(active)]))
+        self.rows.append(repair_row(row, active) if is_8b10b(self.rate) else row)
         return True
 
     def can_read(self, active):
diff --git a/rtl/top/lane_buffer.sv b/rtl/top/lane_buffer.sv
index 7388af0..3eca58d 100644
--- a/rtl/top/lane_buffer.sv
+++ b/rtl/top/lane_buffer.sv
@@ -65,6 +65,9 @@ module lane_buffer (
   logic [2:0]          reference_lane;
   logic [319:0]        write_row;
   logic [319:0]        read_row;
+  logic [7:0][3:0]     symbol_pass;
+  logic [7:0][3:0]     force_com;
+  logic [7:0][3:0]     force_skp;
 
   // decide pops
   logic [7:0] lane_has_word;
@@ -293,9 +296,16 @@ module lane_buffer (
   // The boundary flops capture the macro output directly. A second register here would
   // stretch the credit loop to about 16 words when a lane delivers a word every cycle.
   // The macro's timing model is typical only, so this path is derated in the flow.
+  // Each symbol and its K flag pass one AND-OR gate, whose selects come from flops
+  // (see "repair COM and SKP symbols"), and the marker clears them as well.
   always_comb begin
     for (int k = 0; k < 8; k++) begin
-      word_out[k] = marker_pending ? IDLE_MARKER : read_row[40*k +: 40];
+      word_out[k][39:36] = marker_pending ? IDLE_MARKER[39:36] : read_row[40*k+36 +: 4];
+      for (int i = 0; i < 4; i++) begin
+        word_out[k][32+i] = (read_row[40*k+32+i] & symbol_pass[k][i]) | force_com[k][i] | force_skp[k][i];
+        word_out[k][8*i +: 8] = (read_row[40*k+8*i +: 8] & {8{symbol_pass[k][i]}})
+            | ({8{force_com[k][i]}} & SYM_COM) | ({8{force_skp[k][i]}} & SYM_SKP);
+      end
     end
   end
 
@@ -578,6 +588,127 @@ module lane_buffer (
   end
 `endif
 
+  // repair COM and SKP symbols
+  // At 8b/10b every active lane carries COM and SKP symbols in the same places, so a
+  // lane whose symbol differs there from most active lanes received it in error. As
+  // the row leaves the macros, that symbol is replaced by the majority's, so that the
+  // lanes and the top's count see the same SKP sets on every lane. The votes are taken
+  // from registered compares in the cycle after the write, and a row that needs a
+  // repair is queued with its masks until it is read. Two lanes cannot outvote each
+  // other, so a repair needs three or more active lanes.
+  localparam int REPAIR_DEPTH = 2;
+  localparam int REPAIR_INDEX = $clog2(REPAIR_DEPTH);
+
+  logic [7:0]                             staged_lane_valid;
+  logic [7:0][3:0]                        staged_lane_com;
+  logic [7:0][3:0]                        staged_lane_skp;
+  logic [3:0]                             lanes_voting;
+  logic [3:0]                             com_major;
+  logic [3:0]                             skp_major;
+  logic [7:0][3:0]                        fix_com;
+  logic [7:0][3:0]                        fix_skp;
+  logic                                   fix_row;
+  logic [REPAIR_INDEX:0]                  repair_write;
+  logic [REPAIR_INDEX:0]                  repair_read;
+  logic [REPAIR_DEPTH-1:0][5:0]           repair_address;
+  logic [REPAIR_DEPTH-1:0][7:0][3:0]      repair_com;
+  logic [REPAIR_DEPTH-1:0][7:0][3:0]      repair_skp;
+  logic                                   repair_full;
+  logic                                   repair_now;
+  logic [7:0][3:0]                        head_com;
+  logic [7:0][3:0]                        head_skp;
+  logic [3:0]                             reference_force_com;
+  logic [3:0]                             reference_force_skp;
+
+  // register every lane's compares of the written word
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < 8; k++) begin
+      staged_lane_valid[k] <= word_in[k][39] && active[k];
+      staged_lane_com[k] <= entering_flags[k].com;
+      staged_lane_skp[k] <= entering_flags[k].skp;
+    end
+  end
+
+  // count the votes of each symbol
+  always_comb begin
+    logic [3:0] com_votes;
+    logic [3:0] skp_votes;
+
+    lanes_voting = 4'($countones(staged_lane_valid));
+    for (int i = 0; i < 4; i++) begin
+      com_votes = '0;
+      skp_votes = '0;
+      for (int k = 0; k < 8; k++) begin
+        com_votes = com_votes + 4'(staged_lane_valid[k] && staged_lane_com[k][i]);
+        skp_votes = skp_votes + 4'(staged_lane_valid[k] && staged_lane_skp[k][i]);
+      end
+      com_major[i] = {com_votes, 1'b0} > {1'b0, lanes_voting};
+      skp_major[i] = {skp_votes, 1'b0} > {1'b0, lanes_voting};
+    end
+
+    for (int k = 0; k < 8; k++) begin
+      for (int i = 0; i < 4; i++) begin
+        fix_com[k][i] = staged_lane_valid[k] && com_major[i] && !staged_lane_com[k][i];
+        fix_skp[k][i] = staged_lane_valid[k] && skp_major[i] && !staged_lane_skp[k][i];
+      end
+    end
+  end
+
+  assign fix_row = staged_valid && !staged_marker && encoding_8b10b && ((|fix_com) || (|fix_skp));
+
+  // queue the rows to repair until they are read
+  // A damaged row is rare, so two entries are kept. A row that finds the queue full is
+  // sent as received.
+  assign repair_full = (repair_write[REPAIR_INDEX] != repair_read[REPAIR_INDEX])
+      && (repair_write[REPAIR_INDEX-1:0] == repair_read[REPAIR_INDEX-1:0]);
+  assign head_com = repair_com[repair_read[REPAIR_INDEX-1:0]];
+  assign head_skp = repair_skp[repair_read[REPAIR_INDEX-1:0]];
+  assign repair_now = read_now && (repair_write != repair_read)
+      && (repair_address[repair_read[REPAIR_INDEX-1:0]] == read_pointer);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear) begin
+      repair_write <= '0;
+      repair_read <= '0;
+    end else begin
+      if (fix_row && !repair_full) begin
+        repair_write <= repair_write + 1'b1;
+      end
+      if (repair_now) begin
+        repair_read <= repair_read + 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (fix_row && !repair_full) begin
+      repair_address[repair_write[REPAIR_INDEX-1:0]] <= staged_address;
+      repair_com[repair_write[REPAIR_INDEX-1:0]] <= fix_com;
+      repair_skp[repair_write[REPAIR_INDEX-1:0]] <= fix_skp;
+    end
+  end
+
+  // set the symbol selects of the row that the macros read now
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear) begin
+      symbol_pass <= '1;
+      force_com <= '0;
+      force_skp <= '0;
+      reference_force_com <= '0;
+      reference_force_skp <= '0;
+    end else begin
+      for (int k = 0; k < 8; k++) begin
+        for (int i = 0; i < 4; i++) begin
+          symbol_pass[k][i] <= !marker_now && !(repair_now && (head_com[k][i] || head_skp[k][i]));
+          force_com[k][i] <= repair_now && head_com[k][i];
+          force_skp[k][i] <= repair_now && head_skp[k][i];
+        end
+      end
+      reference_force_com <= repair_now ? head_com[reference_lane] : '0;
+      reference_force_skp <= repair_now ? head_skp[reference_lane] : '0;
+    end
+  end
+
   // find SKP set starts as rows leave the macros
   // The starts are found by the lane editor's rules, so that the count bit names the
   // same set in the top and in every lane. The macro output is late, so only the
@@ -614,8 +745,9 @@ module lane_buffer (
     end
   end
 
+  // take the repaired symbols of the reference lane
   always_ff @(posedge clk) begin
-    staged_read_skp <= read_flags.skp;
+    staged_read_skp <= (read_flags.skp & ~reference_force_com) | reference_force_skp;
   end
 
   // find the starts of the row that went
