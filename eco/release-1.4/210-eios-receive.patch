diff --git a/model/framing.py b/model/framing.py
index 04d4044..3298883 100644
--- a/model/framing.py
+++ b/model/framing.py
@@ -96,15 +96,30 @@ def data_symbols(values):
     return [(value & 0xFF, False) for value in values]
 
 
+def _idl_after(symbols, index):
+    return [symbols[n] == (IDL, True) if n < len(symbols) else False for n in range(index + 1, index + 4)]
+
+
+def com_broken_8b10b(symbols, index):
+    """True where an EIOS has lost its COM: a symbol that is neither COM nor IDL, then three IDL."""
+    return symbols[index] not in ((COM, True), (IDL, True)) and all(_idl_after(symbols, index))
+
+
 def kind_8b10b(symbols, index):
-    """Kind of the ordered set whose COM is at index, or DATA."""
+    """Kind of the ordered set whose COM is at index, or DATA.
+
+    An EIOS needs IDL in two of the three symbols after its COM, or in all
+    three after a broken COM.
+    """
+    if com_broken_8b10b(symbols, index):
+        return EIOS
     if symbols[index] != (COM, True) or index + 1 >= len(symbols):
         return DATA
+    if sum(_idl_after(symbols, index)) >= 2:
+        return EIOS
     following = symbols[index + 1]
     if following == (SKP, True):
         return KIND_SKP
-    if following == (IDL, True):
-        return EIOS
     if following == (EIE, True):
         return EIEOS
     if following == (FTS, True):
@@ -155,8 +170,10 @@ def block_kind(block):
     if header == HDR_DATA:
         return DATA
     if header != HDR_OS:
-        # A SKP ordered set whose header was damaged on the line
-        return KIND_SKP if symbols[:4] == [OS_SKP] * 4 else DATA
+        # A SKP ordered set or an EIOS whose header was damaged on the line
+        if symbols[:4] == [OS_SKP] * 4:
+            return KIND_SKP
+        return EIOS if symbols[:4] == [OS_EIOS] * 4 else DATA
     first = symbols[0]
     if first == OS_SKP:
         return KIND_SKP
@@ -168,6 +185,9 @@ def block_kind(block):
         return TS1
     if first == OS_TS2:
         return TS2
+    # an EIOS whose symbol 0 was damaged on the line
+    if symbols[1:4] == [OS_EIOS] * 3:
+        return EIOS
     return OTHER_OS
 
 
@@ -197,15 +217,20 @@ def tag_valid(tag):
 
 
 def words_from_symbols(symbols):
-    """Pack an 8b/10b symbol stream into lane words. A partial tail is dropped."""
+    """Pack an 8b/10b symbol stream into lane words. A partial tail is dropped.
+
+    The broken COM of an EIOS is written as a COM.
+    """
     words = []
     for start in range(0, len(symbols) - 3, 4):
-        group = symbols[start:start + 4]
+        group = list(symbols[start:start + 4])
         kind = DATA
         for n in range(4):
             found = kind_8b10b(symbols, start + n)
             if found != DATA:
                 kind = found
+                if com_broken_8b10b(symbols, start + n):
+                    group[n] = (COM, True)
                 break
         flags = sum(int(control) << n for n, (_, control) in enumerate(group))
         words.append((make_tag(kind, flags), _pack([byte for byte, _ in group])))
diff --git a/rtl/lane/lane_descrambler.sv b/rtl/lane/lane_descrambler.sv
index ab298f9..402fd7b 100644
--- a/rtl/lane/lane_descrambler.sv
+++ b/rtl/lane/lane_descrambler.sv
@@ -29,6 +29,11 @@ module lane_descrambler (
   logic [2:0]  kind;
   logic [2:0]  index;
   logic [2:0]  start_kind;
+  logic        eios_header_broken;
+  logic        eios_symbol_broken;
+  logic        eios_block_q;
+  logic        eios_now;
+  logic        eios_clear;
 
   assign seed = LFSR_SEED[lane_number[2:0]];
 
@@ -58,13 +63,25 @@ module lane_descrambler (
   assign kind = in_start ? start_kind : block_kind_q;
   assign index = in_start ? 3'd0 : index_q;
 
+  // take an EIOS whose header or symbol 0 was broken on the line
+  // Only the tag and, behind an invalid header, the mask see it. Both kinds that it
+  // replaces advance the LFSR like an EIOS, so the LFSR's enable is left off this
+  // compare, which would otherwise lengthen its path.
+  assign eios_header_broken = (in_header != HDR_DATA) && (in_header != HDR_OS) && (in_data == {4{OS_EIOS}});
+  assign eios_symbol_broken = (in_header == HDR_OS) && (start_kind == KIND_OS) && (in_data[7:0] != 8'h00)
+    && (in_data[31:8] == {3{OS_EIOS}});
+  assign eios_now = in_start ? (eios_header_broken || eios_symbol_broken) : eios_block_q;
+  assign eios_clear = in_start ? eios_header_broken : eios_block_q;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       block_kind_q <= KIND_DATA;
       index_q <= 3'd0;
+      eios_block_q <= 1'b0;
     end else if (in_valid) begin
       block_kind_q <= kind;
       index_q <= (index == 3'd7) ? 3'd7 : index + 3'd1;
+      eios_block_q <= eios_now;
     end
   end
 
@@ -84,7 +101,7 @@ module lane_descrambler (
   // descramble data blocks and TS1/TS2 symbols 1 to 15
   always_comb begin
     case (kind)
-      KIND_DATA:          mask = 32'hFFFF_FFFF;
+      KIND_DATA:          mask = eios_clear ? 32'h0000_0000 : 32'hFFFF_FFFF;
       KIND_TS1, KIND_TS2: mask = (index == 3'd0) ? 32'hFFFF_FF00 : 32'hFFFF_FFFF;
       default:            mask = 32'h0000_0000;
     endcase
@@ -118,7 +135,7 @@ module lane_descrambler (
   always_ff @(posedge clk) begin
     out_header <= in_header;
     out_data <= in_data ^ (keystream & mask);
-    out_kind <= kind;
+    out_kind <= eios_now ? KIND_EIOS : kind;
     out_index <= index;
   end
 
diff --git a/rtl/lane/lane_os_detect.sv b/rtl/lane/lane_os_detect.sv
index 04195c4..e3f52b8 100644
--- a/rtl/lane/lane_os_detect.sv
+++ b/rtl/lane/lane_os_detect.sv
@@ -137,6 +137,9 @@ module lane_os_detect (
   logic        ts_10;
   logic [2:0]  idl_after;
   logic        eios_10;
+  logic [3:0]  com_broken;
+  logic [31:0] data_10;
+  logic [3:0]  k_10;
 
   assign seq_skp = {new_flags.skp, ahead_flags_0.skp, ahead_flags_1.skp};
   assign seq_idl = {new_flags.idl, ahead_flags_0.idl, ahead_flags_1.idl};
@@ -167,9 +170,32 @@ module lane_os_detect (
   assign idl_after = {seq_idl[com_index + 4'd3], seq_idl[com_index + 4'd2], seq_idl[com_index + 4'd1]};
   assign eios_10 = (idl_after[0] && idl_after[1]) || (idl_after[0] && idl_after[2]) || (idl_after[1] && idl_after[2]);
 
+  // take three IDL behind a broken COM as an EIOS
+  // The broken symbol is written as a COM, so that the receive FIFO, the SKP editor
+  // and the drain find the end of the set as they do for a whole EIOS.
+  always_comb begin
+    for (int n = 0; n < 4; n++) begin
+      com_broken[n] = !com_any && ahead_valid_1 && !ahead_flags_1.idl[n] && seq_idl[n + 1] && seq_idl[n + 2]
+        && seq_idl[n + 3];
+    end
+  end
+
+  always_comb begin
+    data_10 = ahead_data_1;
+    for (int n = 0; n < 4; n++) begin
+      if (com_broken[n]) begin
+        data_10[8*n +: 8] = SYM_COM;
+      end
+    end
+  end
+
+  assign k_10 = ahead_k_1 | com_broken;
+
   always_comb begin
     kind_10 = KIND_DATA;
-    if (com_any) begin
+    if (|com_broken) begin
+      kind_10 = KIND_EIOS;
+    end else if (com_any) begin
       if (eios_10) begin
         kind_10 = KIND_EIOS;
       end else if (seq_skp[com_index + 4'd1]) begin
@@ -241,7 +267,7 @@ module lane_os_detect (
       rate_request <= top_rate(blk_data[7:0]);
     end else begin
       word_valid <= ahead_shift && ahead_valid_1;
-      word <= {ahead_shift && ahead_valid_1, kind_10, ahead_k_1, ahead_data_1};
+      word <= {ahead_shift && ahead_valid_1, kind_10, k_10, data_10};
       word_marker <= ahead_shift && ahead_valid_1 && ahead_flags_1.com[0] && (ts_10 || (kind_10 == KIND_EIEOS));
       eios_seen <= ahead_shift && ahead_valid_1 && (kind_10 == KIND_EIOS);
       eieos_seen <= ahead_shift && ahead_valid_1 && (kind_10 == KIND_EIEOS);
