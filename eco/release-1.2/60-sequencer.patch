diff -ruN a/rtl/top/cobh_rtm.sv b/rtl/top/cobh_rtm.sv
--- a/rtl/top/cobh_rtm.sv	2026-12-21 19:20:44.245971744 +0000
+++ b/rtl/top/cobh_rtm.sv	2026-12-21 19:20:44.256085481 +0000
@@ -280,6 +280,7 @@
   logic [15:0] skp_removed;
   logic [15:0] skp_added;
   logic        skp_late;
+  logic        skp_unmatched;
 
   // lane partitions and their boundary flops
 
@@ -767,6 +768,7 @@
   logic [7:0] peer_2;
   logic [2:0] skp_peer;
   logic       relock_done;
+  logic       relock_code;
   logic       drain_done;
   logic [2:0] target_rate;
 
@@ -813,11 +815,13 @@
     .skp_removed(skp_removed),
     .skp_added(skp_added),
     .skp_late(skp_late),
+    .skp_unmatched(skp_unmatched),
     .peer_0(peer_0),
     .peer_1(peer_1),
     .peer_2(peer_2),
     .skp_peer(skp_peer),
     .relock_done(relock_done),
+    .relock_code(relock_code),
     .drain_done(drain_done),
     .target_rate(target_rate)
   );
@@ -828,6 +832,7 @@
     .rst_n(core_reset_n),
     .skp_peer(skp_peer),
     .relock_done(relock_done),
+    .relock_code(relock_code),
     .drain_done(drain_done),
     .target_rate(target_rate),
     .peer_0(peer_0),
@@ -897,6 +902,7 @@
     .skp_added(skp_added),
     .row_fault(row_fault),
     .skp_late(skp_late),
+    .skp_unmatched(skp_unmatched),
     .lane_status(lane_status)
   );
 
diff -ruN a/rtl/top/lane_buffer.sv b/rtl/top/lane_buffer.sv
--- a/rtl/top/lane_buffer.sv	2026-12-21 19:20:44.246081007 +0000
+++ b/rtl/top/lane_buffer.sv	2026-12-21 19:20:44.256401245 +0000
@@ -75,11 +75,39 @@
   end
 
   // While refilling, pops stop once the watermark and a full credit window are promised,
-  // so the pops in flight do not carry the fill past them.
-  logic refill_done;
+  // so the pops in flight do not carry the fill past them. The promise leaves out the
+  // rows that arrive while the first credit goes round the loop, because they are
+  // written before any word leaves for the transmitters.
+  localparam int LOOP_ROWS_32G = 11;
+  localparam int LOOP_ROWS_16G = 6;
+  localparam int LOOP_ROWS_8G = 3;
+  localparam int LOOP_ROWS_5G = 1;
+
+  logic [6:0] loop_rows;
+  logic [6:0] refill_level;
+  logic       refill_done;
+
+  always_comb begin
+    case (rate)
+      RATE_32G: loop_rows = 7'(LOOP_ROWS_32G);
+      RATE_16G: loop_rows = 7'(LOOP_ROWS_16G);
+      RATE_8G: loop_rows = 7'(LOOP_ROWS_8G);
+      RATE_5G: loop_rows = 7'(LOOP_ROWS_5G);
+      default: loop_rows = 7'd0;
+    endcase
+  end
+
+  // hold the refill level in a flop
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refill_level <= 7'(TX_CREDITS);
+    end else begin
+      refill_level <= {1'b0, watermark} + 7'(TX_CREDITS) - loop_rows;
+    end
+  end
 
   assign refill_done = !read_enable && promised;
-  assign promised = reserved >= {1'b0, watermark} + 7'(TX_CREDITS);
+  assign promised = reserved >= refill_level;
   assign pop_now = pop_enable && !clear && room && !refill_done && (|active) && (&lane_has_word);
   assign pop = active & {8{pop_now}};
 
diff -ruN a/rtl/top/link_sequencer.sv b/rtl/top/link_sequencer.sv
--- a/rtl/top/link_sequencer.sv	2026-12-21 19:20:44.246143518 +0000
+++ b/rtl/top/link_sequencer.sv	2026-12-21 19:20:49.774439267 +0000
@@ -48,6 +48,7 @@
   output logic [15:0]      skp_removed,
   output logic [15:0]      skp_added,
   output logic             skp_late,
+  output logic             skp_unmatched,
 
   // peer blocks
   input  logic [7:0]       peer_0,
@@ -55,6 +56,7 @@
   input  logic [7:0]       peer_2,
   output logic [2:0]       skp_peer,
   output logic             relock_done,
+  output logic             relock_code,
   output logic             drain_done,
   output logic [2:0]       target_rate
 );
@@ -136,22 +138,34 @@
   // find the credits left unused
   // A credit waits a cycle in the counter even when rows are read as fast as credits
   // return, so only the fewest that any active lane held over a 16-cycle window count.
+  // The windows start with FORWARD, and the fill rule waits for the third one to end.
+  // Until then the count still holds credits of the flush, and at 32 GT/s the reads
+  // outpace the returning credits while the pops take the words that the receive
+  // FIFOs gained during REFILL, so the words held would read up to 5 low.
+  localparam logic [1:0] SETTLE_WINDOWS = 2'd3;
+
   logic [3:0] window;
   logic [5:0] window_low;
   logic [5:0] unused_credits;
+  logic [1:0] windows_done;
+  logic       credits_known;
   logic [6:0] words_held;
   logic [6:0] target;
 
   always_ff @(posedge clk) begin
-    if (!rst_n || buffer_clear) begin
+    if (!rst_n || buffer_clear || state != FORWARD) begin
       window <= '0;
       window_low <= '1;
       unused_credits <= 6'(TX_CREDITS);
+      windows_done <= '0;
     end else begin
       window <= window + 4'd1;
       if (window == '1) begin
         unused_credits <= (spare_credits < window_low) ? spare_credits : window_low;
         window_low <= '1;
+        if (!credits_known) begin
+          windows_done <= windows_done + 2'd1;
+        end
       end else if (spare_credits < window_low) begin
         window_low <= spare_credits;
       end
@@ -159,6 +173,7 @@
   end
 
   // count rows held and words on their way to the transmitters
+  assign credits_known = windows_done == SETTLE_WINDOWS;
   assign words_held = fill + ((unused_credits >= 6'(TX_CREDITS)) ? 7'd0 : 7'(TX_CREDITS) - {1'b0, unused_credits});
   assign target = {1'b0, watermark} + 7'(TX_CREDITS);
 
@@ -206,8 +221,8 @@
       armed_last <= armed & active;
       idle_last <= rx_idle_synced;
       refilled <= promised;
-      want_remove <= words_held > remove_level;
-      want_add <= words_held < add_level;
+      want_remove <= credits_known && (words_held > remove_level);
+      want_add <= credits_known && (words_held < add_level);
     end
   end
 
@@ -276,6 +291,60 @@
 
   assign lane_reset = (state != IDLE) && !flushing && |(ready_seen & active & ~fifos_ready);
 
+  // choose the partner's word
+  logic [7:0] partner_peer;
+
+  always_comb begin
+    case (partner)
+      2'd0: partner_peer = peer_0;
+      2'd1: partner_peer = peer_1;
+      default: partner_peer = peer_2;
+    endcase
+  end
+
+  // relock with the partner
+  // A paired block that leaves REFILL or FORWARD for RELOCK sends the relock code while it
+  // stays there, and one in REFILL or FORWARD relocks on the code's rise as on a lane reset.
+  // A lane reset in DRAIN sends no code, because the partner would drop the end of its
+  // stream, and both blocks restart from IDLE after a drain.
+  // The rise is taken against a register that samples the code in every state, because
+  // the block that relocked first can be back in REFILL while the answer still shows.
+  logic pair_member;
+  logic partner_code;
+  logic partner_code_last;
+  logic code_rise;
+  logic code_start;
+  logic relock_now;
+  logic relock_flag;
+
+  assign pair_member = !skp_leader || skp_paired;
+  assign partner_code = partner_peer[6:5] == 2'b11;
+  assign code_rise = pair_member && relock_done && partner_code && !partner_code_last;
+  assign code_start = code_rise || (lane_reset && pair_member && relock_done);
+  assign relock_now = lane_reset || code_rise;
+
+  // sample the partner's code in every state
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      partner_code_last <= 1'b0;
+    end else begin
+      partner_code_last <= partner_code;
+    end
+  end
+
+  // hold the code flag until RELOCK ends
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      relock_flag <= 1'b0;
+    end else if (code_start) begin
+      relock_flag <= 1'b1;
+    end else if (state != RELOCK) begin
+      relock_flag <= 1'b0;
+    end
+  end
+
+  assign relock_code = relock_flag && (state == RELOCK);
+
   // time each RELOCK wait
   logic [19:0] timer;
   logic        timer_restart;
@@ -354,7 +423,7 @@
         state_count <= state_count + 7'd1;
       end
 
-      if (lane_reset) begin
+      if (relock_now) begin
         state <= RELOCK;
         phase <= WAIT_LOCK;
         active <= '1;
@@ -518,25 +587,14 @@
       read_enable <= 1'b0;
       drain <= 1'b0;
     end else begin
-      lane_flush <= flushing || lane_reset;
-      buffer_clear <= (state == RELOCK) || lane_reset;
-      pop_enable <= ((state == REFILL) || (state == FORWARD) || draining_pops) && !lane_reset;
-      read_enable <= ((state == FORWARD) || (state == DRAIN)) && !lane_reset;
-      drain <= (state == DRAIN) && !draining_pops && !lane_reset;
+      lane_flush <= flushing || relock_now;
+      buffer_clear <= (state == RELOCK) || relock_now;
+      pop_enable <= ((state == REFILL) || (state == FORWARD) || draining_pops) && !relock_now;
+      read_enable <= ((state == FORWARD) || (state == DRAIN)) && !relock_now;
+      drain <= (state == DRAIN) && !draining_pops && !relock_now;
     end
   end
 
-  // choose the partner's word
-  logic [7:0] partner_peer;
-
-  always_comb begin
-    case (partner)
-      2'd0: partner_peer = peer_0;
-      2'd1: partner_peer = peer_1;
-      default: partner_peer = peer_2;
-    endcase
-  end
-
   // pick the match window for the rate
   logic [7:0] match_cycles;
 
@@ -608,6 +666,23 @@
     end
   end
 
+  // note a mark of the partner since the last flush
+  logic partner_seen;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || buffer_clear) begin
+      partner_seen <= 1'b0;
+    end else if (partner_mark) begin
+      partner_seen <= 1'b1;
+    end
+  end
+
+  // flag a set dropped unmatched while the partner shows relock_done
+  // Only once the partner has marked since the flush, because after a bring-up or a
+  // relock the partner can still be refilling, or read this set as its first.
+  assign skp_unmatched = paired && candidate && !matched && !match_now && (read_age >= match_cycles)
+      && !eligible_going && !threshold_going && partner_peer[4] && partner_seen;
+
   // note an eligible set read at the follower until its threshold row goes
   logic set_open;
 
diff -ruN a/rtl/top/peer_handshake.sv b/rtl/top/peer_handshake.sv
--- a/rtl/top/peer_handshake.sv	2026-12-21 19:20:44.246210933 +0000
+++ b/rtl/top/peer_handshake.sv	2026-12-21 19:20:44.256851341 +0000
@@ -6,6 +6,7 @@
   // sequencer side
   input  logic [2:0] skp_peer,
   input  logic       relock_done,
+  input  logic       relock_code,
   input  logic       drain_done,
   input  logic [2:0] target_rate,
   output logic [7:0] peer_0,
@@ -20,11 +21,12 @@
 );
 
   // drive the neighbors from flops
+  // The relock code takes the commit field, which carries no commit outside FORWARD.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       peer_out <= '0;
     end else begin
-      peer_out <= {skp_peer, relock_done, drain_done, target_rate};
+      peer_out <= {skp_peer[2], relock_code ? 2'b11 : skp_peer[1:0], relock_done, drain_done, target_rate};
     end
   end
 
diff -ruN a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
--- a/rtl/top/reg_file.sv	2026-12-21 19:20:44.246257137 +0000
+++ b/rtl/top/reg_file.sv	2026-12-21 19:20:44.256985017 +0000
@@ -34,6 +34,7 @@
   input  logic [15:0]      skp_added,
   input  logic             row_fault,
   input  logic             skp_late,
+  input  logic             skp_unmatched,
   input  logic [7:0][15:0] lane_status
 );
 
@@ -141,8 +142,8 @@
   logic [7:0] overflow_last;
   logic [7:0] underrun_last;
   logic [7:0] symbol_error_last;
-  logic [25:0] errors;
-  logic [25:0] error_set;
+  logic [26:0] errors;
+  logic [26:0] error_set;
 
   always_comb begin
     for (int k = 0; k < 8; k++) begin
@@ -152,7 +153,7 @@
     end
   end
 
-  assign error_set = {skp_late, row_fault, symbol_error & ~symbol_error_last, underrun & ~underrun_last, overflow & ~overflow_last};
+  assign error_set = {skp_unmatched, skp_late, row_fault, symbol_error & ~symbol_error_last, underrun & ~underrun_last, overflow & ~overflow_last};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -165,7 +166,7 @@
       underrun_last <= underrun;
       symbol_error_last <= symbol_error;
       if (write_errors) begin
-        errors <= (errors & ~access_data[25:0]) | error_set;
+        errors <= (errors & ~access_data[26:0]) | error_set;
       end else begin
         errors <= errors | error_set;
       end
@@ -195,7 +196,7 @@
         STATE: read_value = {1'b0, fill, active, 5'd0, rate, 5'd0, state};
         LANE_LOCK: read_value = {8'd0, tx_idle, rx_idle, locked};
         SKP_COUNT: read_value = {skp_added, skp_removed};
-        ERRORS: read_value = {6'd0, errors};
+        ERRORS: read_value = {5'd0, errors};
         default: begin
           if (word[9:3] == 7'd1) begin
             read_value = {16'd0, lane_status[word[2:0]]};
