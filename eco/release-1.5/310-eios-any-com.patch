diff --git a/model/framing.py b/model/framing.py
index 3298883..273cfb1 100644
--- a/model/framing.py
+++ b/model/framing.py
@@ -219,19 +219,20 @@ def tag_valid(tag):
 def words_from_symbols(symbols):
     """Pack an 8b/10b symbol stream into lane words. A partial tail is dropped.
 
+    A word takes the kind of its first set, or EIOS when an EIOS starts in it.
     The broken COM of an EIOS is written as a COM.
     """
     words = []
     for start in range(0, len(symbols) - 3, 4):
         group = list(symbols[start:start + 4])
-        kind = DATA
-        for n in range(4):
-            found = kind_8b10b(symbols, start + n)
-            if found != DATA:
-                kind = found
-                if com_broken_8b10b(symbols, start + n):
-                    group[n] = (COM, True)
-                break
+        found = [kind_8b10b(symbols, start + n) for n in range(4)]
+        kind = next((each for each in found if each != DATA), DATA)
+        # An EIOS gives the word its kind behind any other set that starts in the word.
+        if EIOS in found:
+            kind = EIOS
+            n = found.index(EIOS)
+            if com_broken_8b10b(symbols, start + n):
+                group[n] = (COM, True)
         flags = sum(int(control) << n for n, (_, control) in enumerate(group))
         words.append((make_tag(kind, flags), _pack([byte for byte, _ in group])))
     return words
diff --git a/model/lane.py b/model/lane.py
index a9fe819..e8eddd6 100644
--- a/model/lane.py
+++ b/model/lane.py
@@ -1,7 +1,7 @@
 # Lane transmit side: SKP editor and credits
 
 from . import framing
-from .framing import (IDL, SKP, DATA, IDLE, KIND_SKP, OS_SKP,
+from .framing import (IDL, SKP, DATA, EIOS, IDLE, KIND_SKP, OS_SKP,
                       make_tag, tag_kind, tag_valid, unpack)
 from .line_code import decode, encode
 from .top import CREDITS
@@ -301,8 +301,12 @@ def commands_for_sets(words, decisions, rate):
     commands = {}
     set_index = 0
     code_8b10b = framing.is_8b10b(rate)
-    for index, (tag, _) in enumerate(words):
+    for index, (tag, data) in enumerate(words):
         starts = tag_kind(tag) == KIND_SKP and (code_8b10b or tag & 8)
+        # A SKP set that shares its word with an EIOS leaves the word kind EIOS.
+        if code_8b10b and tag_kind(tag) == EIOS:
+            symbols = [(byte, bool((tag >> n) & 1)) for n, byte in enumerate(unpack(data))]
+            starts = bool(framing.skp_set_starts_8b10b(symbols))
         if starts:
             action = decisions.get(set_index, NONE)
             if action != NONE:
diff --git a/rtl/lane/lane_os_detect.sv b/rtl/lane/lane_os_detect.sv
index e3f52b8..24b9bab 100644
--- a/rtl/lane/lane_os_detect.sv
+++ b/rtl/lane/lane_os_detect.sv
@@ -121,8 +121,9 @@ module lane_os_detect (
   end
 
   // find the first COM and read the symbols after it
-  // Only the first set that starts in a word gives the kind, so a TS1/TS2
-  // behind a one-symbol SKP set in the same word is neither tagged nor counted.
+  // Apart from an EIOS, only the first set that starts in a word gives the kind,
+  // so a TS1/TS2 behind a one-symbol SKP set in the same word is neither tagged
+  // nor counted.
   logic [11:0] seq_skp;
   logic [11:0] seq_idl;
   logic [11:0] seq_eie;
@@ -135,9 +136,9 @@ module lane_os_detect (
   logic [2:0]  kind_10;
   logic [7:0]  rate_field_10;
   logic        ts_10;
-  logic [2:0]  idl_after;
-  logic        eios_10;
+  logic [3:0]  eios_com;
   logic [3:0]  com_broken;
+  logic        eios_10;
   logic [31:0] data_10;
   logic [3:0]  k_10;
 
@@ -164,22 +165,33 @@ module lane_os_detect (
   // word at the same symbol as the COM.
   assign rate_field_10 = ahead_data_0[8*com_symbol +: 8];
 
-  // take an EIOS on two of the three IDL after its COM
+  // take an EIOS on two of the three IDL after any COM of the word
   // A line error in one IDL must not hide the end of the stream. No other set
-  // puts two IDL within three symbols of its COM.
-  assign idl_after = {seq_idl[com_index + 4'd3], seq_idl[com_index + 4'd2], seq_idl[com_index + 4'd1]};
-  assign eios_10 = (idl_after[0] && idl_after[1]) || (idl_after[0] && idl_after[2]) || (idl_after[1] && idl_after[2]);
+  // puts two IDL within three symbols of its COM. Every COM is checked, because a
+  // SKP set of one or two SKP can start in the same word ahead of the EIOS.
+  always_comb begin
+    for (int n = 0; n < 4; n++) begin
+      eios_com[n] = ahead_flags_1.com[n] && ((seq_idl[n + 1] && seq_idl[n + 2]) || (seq_idl[n + 1] && seq_idl[n + 3])
+        || (seq_idl[n + 2] && seq_idl[n + 3]));
+    end
+  end
 
   // take three IDL behind a broken COM as an EIOS
   // The broken symbol is written as a COM, so that the receive FIFO, the SKP editor
-  // and the drain find the end of the set as they do for a whole EIOS.
+  // and the drain find the end of the set as they do for a whole EIOS. A symbol
+  // inside an EIOS already found at an earlier COM is left as it came.
   always_comb begin
     for (int n = 0; n < 4; n++) begin
-      com_broken[n] = !com_any && ahead_valid_1 && !ahead_flags_1.idl[n] && seq_idl[n + 1] && seq_idl[n + 2]
-        && seq_idl[n + 3];
+      com_broken[n] = ahead_valid_1 && !ahead_flags_1.com[n] && !ahead_flags_1.idl[n] && seq_idl[n + 1]
+        && seq_idl[n + 2] && seq_idl[n + 3];
+      for (int m = 0; m < n; m++) begin
+        com_broken[n] = com_broken[n] && !eios_com[m];
+      end
     end
   end
 
+  assign eios_10 = (|eios_com) || (|com_broken);
+
   always_comb begin
     data_10 = ahead_data_1;
     for (int n = 0; n < 4; n++) begin
@@ -193,12 +205,10 @@ module lane_os_detect (
 
   always_comb begin
     kind_10 = KIND_DATA;
-    if (|com_broken) begin
+    if (eios_10) begin
       kind_10 = KIND_EIOS;
     end else if (com_any) begin
-      if (eios_10) begin
-        kind_10 = KIND_EIOS;
-      end else if (seq_skp[com_index + 4'd1]) begin
+      if (seq_skp[com_index + 4'd1]) begin
         kind_10 = KIND_SKP;
       end else if (seq_eie[com_index + 4'd1]) begin
         kind_10 = KIND_EIEOS;
diff --git a/rtl/lane/lane_skp_editor.sv b/rtl/lane/lane_skp_editor.sv
index 2292b13..a82b362 100644
--- a/rtl/lane/lane_skp_editor.sv
+++ b/rtl/lane/lane_skp_editor.sv
@@ -204,6 +204,8 @@ module lane_skp_editor (
     logic [3:0] insert;
     logic       is_marker;
     logic       com_first;
+    logic       com_later;
+    logic       eios_alone;
     logic       save;
     logic       cost;
 
@@ -227,6 +229,10 @@ module lane_skp_editor (
     word_kind = in_word[38:36];
     is_marker = (word_kind == KIND_IDLE);
     com_first = in_word[32] & (in_word[7:0] == SYM_COM);
+    com_later = 1'b0;
+    for (int i = 1; i < 4; i++) begin
+      com_later = com_later | (in_word[32+i] & (in_word[8*i +: 8] == SYM_COM));
+    end
 
     // split into symbols, the word kind on its first COM at 8b/10b
     kind_placed = 1'b0;
@@ -376,6 +382,9 @@ module lane_skp_editor (
     // No word follows an EIOS on its lane until the marker, and the drain can wait for
     // a lane whose EIOS was lost, so the end of the EIOS must not wait in the queue.
     // The pad is the one that the marker would add, and the marker then adds none.
+    // The EIOS ends in its own word only when its COM is symbol 0 and the word holds
+    // no later COM, because a short SKP set can share the word ahead of the EIOS.
+    eios_alone = (word_kind == KIND_EIOS) & com_first & !com_later;
     if (!rst_n || clear || !mode_8b10b) begin
       eios_open <= 1'b0;
       eios_closed <= 1'b0;
@@ -383,8 +392,8 @@ module lane_skp_editor (
     end else begin
       edit_pad <= !in_valid & eios_closed;
       if (in_valid) begin
-        eios_open <= !is_marker & (word_kind == KIND_EIOS) & !com_first;
-        eios_closed <= !is_marker & (eios_open | ((word_kind == KIND_EIOS) & com_first));
+        eios_open <= !is_marker & (word_kind == KIND_EIOS) & !eios_alone;
+        eios_closed <= !is_marker & (eios_open | eios_alone);
       end else begin
         eios_closed <= 1'b0;
       end
diff --git a/rtl/top/lane_buffer.sv b/rtl/top/lane_buffer.sv
index 3eca58d..7291133 100644
--- a/rtl/top/lane_buffer.sv
+++ b/rtl/top/lane_buffer.sv
@@ -381,7 +381,8 @@ module lane_buffer (
 
   // note the last EIOS word of the lowest active lane entering the buffer
   // At 128b/130b that is the fourth word of the block. At 8b/10b the set ends in the word
-  // of its COM when the COM is symbol 0, and in the next word otherwise.
+  // of its COM when that COM is symbol 0 and the only COM of the word, and in the next
+  // word otherwise. A short SKP set can put its COM ahead of the EIOS's in one word.
   logic [2:0] eios_count;
   logic       eios_spill;
 
@@ -392,8 +393,8 @@ module lane_buffer (
       eios_written <= 1'b0;
     end else if (write_now) begin
       if (encoding_8b10b) begin
-        eios_spill <= reference_flags.eios && !reference_flags.com[0];
-        if (eios_spill || (reference_flags.eios && reference_flags.com[0])) begin
+        eios_spill <= reference_flags.eios && (reference_flags.com != 4'b0001);
+        if (eios_spill || (reference_flags.eios && (reference_flags.com == 4'b0001))) begin
           eios_written <= 1'b1;
         end
       end else begin
