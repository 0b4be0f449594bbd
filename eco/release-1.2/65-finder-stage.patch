diff -ruN a/rtl/top/lane_buffer.sv b/rtl/top/lane_buffer.sv
--- a/rtl/top/lane_buffer.sv	2026-12-21 20:47:02.928679183 +0000
+++ b/rtl/top/lane_buffer.sv	2026-12-21 20:47:02.936799447 +0000
@@ -52,6 +52,8 @@
   logic [POP_LOOP-1:0] pop_pipe;
   logic [2:0]          inflight;
   logic [6:0]          reserved;
+  logic [6:0]          ready_rows;
+  logic                row_staged;
   logic                room;
   logic [5:0]          write_pointer;
   logic [5:0]          read_pointer;
@@ -117,7 +119,7 @@
   logic marker_now;
 
   assign all_credit = &(has_credit | ~active);
-  assign read_now = read_enable && !clear && (fill != 7'd0) && all_credit;
+  assign read_now = read_enable && !clear && (ready_rows != 7'd0) && all_credit;
   assign marker_now = drain && !clear && !marker_sent && (reserved == 7'd0) && all_credit;
 
   // track pops in flight
@@ -145,6 +147,8 @@
     if (!rst_n || clear) begin
       fill <= '0;
       reserved <= '0;
+      ready_rows <= '0;
+      row_staged <= 1'b0;
       room <= 1'b1;
       write_pointer <= '0;
       read_pointer <= '0;
@@ -154,6 +158,14 @@
       end else if (!write_now && read_now) begin
         fill <= fill - 7'd1;
       end
+      // A row becomes ready once the finder has queued its flags, a cycle after its write,
+      // so that no read waits on the finder's compares.
+      row_staged <= write_now;
+      if (row_staged && !read_now) begin
+        ready_rows <= ready_rows + 7'd1;
+      end else if (!row_staged && read_now) begin
+        ready_rows <= ready_rows - 7'd1;
+      end
       if (pop_now && !read_now) begin
         reserved <= reserved + 7'd1;
       end else if (!pop_now && read_now) begin
@@ -303,16 +315,65 @@
     end
   end
 
+  // hold the encoding in a flop
+  // The rate changes only while the buffer is idle, and the buffer is cleared before the
+  // next row, so the finders take the encoding from here instead of from the rate's net,
+  // which reaches every lane.
+  logic encoding_8b10b;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      encoding_8b10b <= 1'b1;
+    end else begin
+      encoding_8b10b <= is_8b10b(rate);
+    end
+  end
+
+  // compare the symbols of a word
+  typedef struct packed {
+    logic       valid;
+    logic       marker;
+    logic       skp_block;
+    logic       eios;
+    logic       block_start;
+    logic [3:0] com;
+    logic [3:0] skp;
+  } word_flags_t;
+
+  function automatic word_flags_t flags_of(input logic [39:0] word);
+    word_flags_t flags;
+    flags.valid = word[39];
+    flags.marker = word[38:36] == KIND_IDLE;
+    flags.skp_block = (word[38:36] == KIND_SKP) && word[35];
+    flags.eios = word[39] && (word[38:36] == KIND_EIOS);
+    flags.block_start = word[35];
+    for (int i = 0; i < 4; i++) begin
+      flags.com[i] = word[32+i] && (word[8*i +: 8] == SYM_COM);
+      flags.skp[i] = word[32+i] && (word[8*i +: 8] == SYM_SKP);
+    end
+    return flags;
+  endfunction
+
+  // pick the reference lane's flags of the words entering
+  // Every lane's word is compared where it arrives, and only the flags of the reference
+  // lane cross to the finder. Picking the whole 40-bit word put the select's fanout and
+  // the compares on one path from boundary flops across the top.
+  word_flags_t [7:0] entering_flags;
+  word_flags_t       reference_flags;
+
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      entering_flags[k] = flags_of(word_in[k]);
+    end
+  end
+
+  assign reference_flags = entering_flags[reference_lane];
+
   // note the last EIOS word of the lowest active lane entering the buffer
   // At 128b/130b that is the fourth word of the block. At 8b/10b the set ends in the word
   // of its COM when the COM is symbol 0, and in the next word otherwise.
-  logic [39:0] reference_word;
-  logic [2:0]  eios_count;
-  logic        eios_spill;
-  logic        reference_eios;
-
-  assign reference_word = word_in[reference_lane];
-  assign reference_eios = reference_word[39] && (reference_word[38:36] == KIND_EIOS);
+  logic [2:0] eios_count;
+  logic       eios_spill;
 
   always_ff @(posedge clk) begin
     if (!rst_n || clear) begin
@@ -320,20 +381,20 @@
       eios_spill <= 1'b0;
       eios_written <= 1'b0;
     end else if (write_now) begin
-      if (is_8b10b(rate)) begin
-        eios_spill <= reference_eios && !(reference_word[32] && reference_word[7:0] == SYM_COM);
-        if (eios_spill || (reference_eios && reference_word[32] && reference_word[7:0] == SYM_COM)) begin
+      if (encoding_8b10b) begin
+        eios_spill <= reference_flags.eios && !reference_flags.com[0];
+        if (eios_spill || (reference_flags.eios && reference_flags.com[0])) begin
           eios_written <= 1'b1;
         end
       end else begin
-        if (!reference_eios) begin
+        if (!reference_flags.eios) begin
           eios_count <= '0;
-        end else if (reference_word[35]) begin
+        end else if (reference_flags.block_start) begin
           eios_count <= 3'd1;
         end else begin
           eios_count <= eios_count + 3'd1;
         end
-        if (reference_eios && !reference_word[35] && eios_count == 3'd3) begin
+        if (reference_flags.eios && !reference_flags.block_start && eios_count == 3'd3) begin
           eios_written <= 1'b1;
         end
       end
@@ -341,11 +402,10 @@
   end
 
   // find eligible SKP sets and threshold rows as rows are written
-  // The reference lane's word comes from boundary flops across the whole top, so its
-  // symbol compares are registered before the sets are found. gap_left is G less the
-  // distance in symbols (8b/10b) or words (128b/130b) from the last set start to the
-  // first symbol or word of the row. It counts down and stops at 0, because every later
-  // start is then eligible.
+  // The reference lane's flags come from boundary flops across the whole top, so they
+  // are registered before the sets are found. gap_left is G less the distance in symbols
+  // (8b/10b) or words (128b/130b) from the last set start to the first symbol or word of
+  // the row. It counts down and stops at 0, because every later start is then eligible.
   localparam int GAP_10 = 256;
   localparam int GAP_130 = 64;
 
@@ -363,34 +423,32 @@
   logic       row_eligible;
   logic       row_threshold;
 
-  // register the compares of the written word
+  // register the flags of the written word
   always_ff @(posedge clk) begin
     if (!rst_n || clear) begin
       staged_valid <= 1'b0;
     end else begin
-      staged_valid <= write_now && reference_word[39];
+      staged_valid <= write_now && reference_flags.valid;
     end
   end
 
   always_ff @(posedge clk) begin
-    staged_marker <= reference_word[38:36] == KIND_IDLE;
-    staged_block <= (reference_word[38:36] == KIND_SKP) && reference_word[35];
-    for (int i = 0; i < 4; i++) begin
-      staged_com[i] <= reference_word[32+i] && (reference_word[8*i +: 8] == SYM_COM);
-      staged_skp[i] <= reference_word[32+i] && (reference_word[8*i +: 8] == SYM_SKP);
-    end
+    staged_marker <= reference_flags.marker;
+    staged_block <= reference_flags.skp_block;
+    staged_com <= reference_flags.com;
+    staged_skp <= reference_flags.skp;
     staged_address <= write_pointer;
   end
 
   // find the starts by the lane editor's rules
-  assign write_block_start = staged_valid && !is_8b10b(rate) && staged_block;
+  assign write_block_start = staged_valid && !encoding_8b10b && staged_block;
 
   always_comb begin
     write_start[0] = write_after_com && staged_skp[0];
     for (int i = 1; i < 4; i++) begin
       write_start[i] = staged_com[i-1] && staged_skp[i];
     end
-    if (!staged_valid || staged_marker || !is_8b10b(rate)) begin
+    if (!staged_valid || staged_marker || !encoding_8b10b) begin
       write_start = '0;
     end
   end
@@ -404,7 +462,7 @@
     row_eligible = 1'b0;
     row_threshold = 1'b0;
     found = 1'b0;
-    if (is_8b10b(rate)) begin
+    if (encoding_8b10b) begin
       for (int i = 0; i < 4; i++) begin
         found = found || write_start[i];
         if (write_start[i] && !(|(write_start & 4'((1 << i) - 1)))) begin
@@ -427,7 +485,7 @@
       start_seen <= 1'b0;
       gap_left <= '0;
     end else if (staged_valid) begin
-      if (is_8b10b(rate)) begin
+      if (encoding_8b10b) begin
         write_after_com <= staged_com[3] && !staged_marker;
       end
       if (write_block_start || |write_start) begin
@@ -443,7 +501,7 @@
         gap_left <= 9'(GAP_10 - 3);
       end else if (write_start[0]) begin
         gap_left <= 9'(GAP_10 - 4);
-      end else if (!is_8b10b(rate)) begin
+      end else if (!encoding_8b10b) begin
         gap_left <= (gap_left > 9'd1) ? gap_left - 9'd1 : 9'd0;
       end else begin
         gap_left <= (gap_left > 9'd4) ? gap_left - 9'd4 : 9'd0;
@@ -454,10 +512,8 @@
   // queue the addresses of eligible and threshold rows until they are read
   // Eligible starts are G or more apart, and so are threshold rows, which is 64 rows or
   // more at either encoding. The buffer holds at most 64 rows, so each queue holds at
-  // most one address, and a second entry is margin. A row can be read in the cycle
-  // after its write, while its address is still staged, so an empty queue compares
-  // the read address with the staged one. Every address is written, and one read from
-  // the stage is passed over, which keeps the read out of the address flops.
+  // most one address, and a second entry is margin. A row is read only after its flags
+  // are queued, so the read address is compared with queued addresses alone.
   localparam int FOUND_DEPTH = 2;
   localparam int FOUND_INDEX = $clog2(FOUND_DEPTH);
 
@@ -472,11 +528,8 @@
 
   always_comb begin
     for (int f = 0; f < 2; f++) begin
-      if (found_write[f] != found_read[f]) begin
-        found_hit[f] = found_address[f][found_read[f][FOUND_INDEX-1:0]] == read_pointer;
-      end else begin
-        found_hit[f] = found_push[f] && (staged_address == read_pointer);
-      end
+      found_hit[f] = (found_write[f] != found_read[f])
+          && (found_address[f][found_read[f][FOUND_INDEX-1:0]] == read_pointer);
       found_pop[f] = read_now && found_hit[f];
     end
   end
@@ -528,59 +581,76 @@
 
   // find SKP set starts as rows leave the macros
   // The starts are found by the lane editor's rules, so that the count bit names the
-  // same set in the top and in every lane. The macro output is late, so the starts go
-  // only into flops beside the macros. row_parity is the parity of the starts read
-  // before the row now on word_out, and the gone flags tell the sequencer in the next
-  // cycle what the row that went held.
+  // same set in the top and in every lane. The macro output is late, so only the
+  // reference lane's compares are taken in the cycle of the read, into flops beside the
+  // macros. In the next cycle the starts are found from these flops, and the gone flags
+  // tell the sequencer what the row that went held. counted_parity is the parity of the
+  // starts read before that row, and row_parity adds its starts, so that it is the
+  // parity of the starts read before the row now on word_out.
   logic [39:0] reference_read;
-  logic        reference_valid;
-  logic        reference_marker;
-  logic [3:0]  read_com;
-  logic [3:0]  read_skp;
+  word_flags_t read_flags;
+  logic        staged_read_valid;
+  logic        staged_read_marker;
+  logic        staged_read_block;
+  logic [3:0]  staged_read_com;
+  logic [3:0]  staged_read_skp;
   logic [3:0]  read_start;
-  logic        block_set_start;
   logic        read_flip;
+  logic        counted_parity;
   logic        after_com;
 
   assign reference_read = read_row[40*reference_lane +: 40];
-  assign reference_valid = read_pending && reference_read[39];
-  assign reference_marker = reference_read[38:36] == KIND_IDLE;
-  assign block_set_start = reference_valid && (reference_read[38:36] == KIND_SKP) && reference_read[35];
+  assign read_flags = flags_of(reference_read);
 
-  always_comb begin
-    for (int i = 0; i < 4; i++) begin
-      read_com[i] = reference_read[32+i] && (reference_read[8*i +: 8] == SYM_COM);
-      read_skp[i] = reference_read[32+i] && (reference_read[8*i +: 8] == SYM_SKP);
+  // register the compares of the row on word_out
+  // A marker, sent or read, clears the last symbol of the lanes.
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear) begin
+      staged_read_valid <= 1'b0;
+      staged_read_marker <= 1'b0;
+      staged_read_block <= 1'b0;
+    end else begin
+      staged_read_valid <= read_pending && read_flags.valid && !read_flags.marker;
+      staged_read_marker <= marker_pending || (read_pending && read_flags.valid && read_flags.marker);
+      staged_read_block <= read_pending && read_flags.valid && read_flags.skp_block;
     end
-    read_start[0] = after_com && read_skp[0];
+  end
+
+  always_ff @(posedge clk) begin
+    staged_read_com <= read_flags.com;
+    staged_read_skp <= read_flags.skp;
+  end
+
+  // find the starts of the row that went
+  // A word holds at most two starts at 8b/10b. The lanes apply no command to a start in
+  // symbol 0 of the word that brings it.
+  always_comb begin
+    read_start[0] = after_com && staged_read_skp[0];
     for (int i = 1; i < 4; i++) begin
-      read_start[i] = read_com[i-1] && read_skp[i];
+      read_start[i] = staged_read_com[i-1] && staged_read_skp[i];
     end
-    if (!reference_valid || reference_marker || !is_8b10b(rate)) begin
+    if (!staged_read_valid || !encoding_8b10b) begin
       read_start = '0;
     end
   end
 
-  assign read_flip = is_8b10b(rate) ? ^read_start : block_set_start;
+  assign read_flip = encoding_8b10b ? ^read_start : staged_read_block;
+  assign row_parity = counted_parity ^ read_flip;
+  assign gone_set_start = encoding_8b10b ? |read_start : staged_read_block;
+  assign gone_take_start = encoding_8b10b ? !read_start[0] && |read_start[3:1] : staged_read_block;
+  assign gone_two_starts = |read_start && !(^read_start);
 
-  // A word holds at most two starts at 8b/10b. The lanes apply no command to a start in
-  // symbol 0 of the word that brings it.
+  // count the starts and keep the last symbol
   always_ff @(posedge clk) begin
     if (!rst_n || clear) begin
-      row_parity <= 1'b0;
+      counted_parity <= 1'b0;
       after_com <= 1'b0;
-      gone_set_start <= 1'b0;
-      gone_take_start <= 1'b0;
-      gone_two_starts <= 1'b0;
-    end else begin
-      row_parity <= row_parity ^ read_flip;
-      gone_set_start <= is_8b10b(rate) ? |read_start : block_set_start;
-      gone_take_start <= is_8b10b(rate) ? !read_start[0] && |read_start[3:1] : block_set_start;
-      gone_two_starts <= |read_start && !(^read_start);
-      if (marker_pending || (reference_valid && reference_marker)) begin
+    end else begin
+      counted_parity <= row_parity;
+      if (staged_read_marker) begin
         after_com <= 1'b0;
-      end else if (reference_valid && is_8b10b(rate)) begin
-        after_com <= read_com[3];
+      end else if (staged_read_valid && encoding_8b10b) begin
+        after_com <= staged_read_com[3];
       end
     end
   end
diff -ruN a/rtl/top/link_sequencer.sv b/rtl/top/link_sequencer.sv
--- a/rtl/top/link_sequencer.sv	2026-12-21 20:47:02.928801423 +0000
+++ b/rtl/top/link_sequencer.sv	2026-12-21 20:47:02.936194315 +0000
@@ -596,17 +596,22 @@
   end
 
   // pick the match window for the rate
+  // The window is held in a flop, because the rate's net reaches every lane and the
+  // compare with read_age lies on the way to the decision. The rate changes only in
+  // RATE_CHANGE, long before the next set is read.
   logic [7:0] match_cycles;
 
-  always_comb begin
-    if (is_8b10b(rate)) begin
-      match_cycles = 8'(MATCH_CYCLES_10);
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      match_cycles <= 8'(MATCH_CYCLES_10);
+    end else if (is_8b10b(rate)) begin
+      match_cycles <= 8'(MATCH_CYCLES_10);
     end else if (rate == RATE_8G) begin
-      match_cycles = 8'(MATCH_CYCLES_8G);
+      match_cycles <= 8'(MATCH_CYCLES_8G);
     end else if (rate == RATE_16G) begin
-      match_cycles = 8'(MATCH_CYCLES_16G);
+      match_cycles <= 8'(MATCH_CYCLES_16G);
     end else begin
-      match_cycles = 8'(MATCH_CYCLES_32G);
+      match_cycles <= 8'(MATCH_CYCLES_32G);
     end
   end
 
@@ -698,14 +703,14 @@
 
   // decide SKP edits and send each with one row
   // Every block sends the parity of the starts read before the row that carries the
-  // command, from a register. The lanes apply it to the first start of that parity that
-  // they can take, which at 8b/10b is the set after next when the row starts a set in
-  // symbol 0. A block alone sends its command with the next row. A paired leader and a
-  // follower send it with the next threshold row, whose next start is eligible and can
-  // always be taken. The set is read in the row that carries the command, when the
-  // lanes take a start there, or in a later row with a start of the sent parity. Its
-  // read is seen a cycle late, from the buffer's flags of the row that went, so that no
-  // path leads from the macros to this logic.
+  // command, which the buffer forms from flops alone. The lanes apply it to the first
+  // start of that parity that they can take, which at 8b/10b is the set after next when
+  // the row starts a set in symbol 0. A block alone sends its command with the next row.
+  // A paired leader and a follower send it with the next threshold row, whose next start
+  // is eligible and can always be taken. The set is read in the row that carries the
+  // command, when the lanes take a start there, or in a later row with a start of the
+  // sent parity. Its read is seen a cycle late, from the buffer's flags of the row that
+  // went, so that no path leads from the macros to this logic.
   logic       waiting;
   logic [1:0] waiting_edit;
   logic       outstanding;
