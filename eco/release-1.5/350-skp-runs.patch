diff --git a/tb/cobh_rtm_tb.sv b/tb/cobh_rtm_tb.sv
index fbcc01f..aeda51c 100644
--- a/tb/cobh_rtm_tb.sv
+++ b/tb/cobh_rtm_tb.sv
@@ -4976,11 +4976,13 @@ module cobh_rtm_tb;
   endtask
 
   // Send the next SKP ordered set of the data stream in place of the
-  // generator, with one line bit flipped on one lane, and with length SKP
-  // symbols or words where length is given. The checker finds the unit after
-  // it again at any offset, because the lane forwards the broken symbols in
-  // its own way. At 8b/10b the set keeps the generator's place in the word.
-  task automatic push_flipped_skp(input int lane, input int bit_index, output int set, input int length = 0);
+  // generator, with one line bit flipped on one lane (and on the lanes in
+  // also_broken), and with length SKP symbols or words where length is
+  // given. The checker finds the unit after it again at any offset, because
+  // the lane forwards the broken symbols in its own way. At 8b/10b the set
+  // keeps the generator's place in the word.
+  task automatic push_flipped_skp(input int lane, input int bit_index, output int set, input int length = 0,
+                                  input logic [7:0] also_broken = 8'h00);
     desc_t step;
     int lead;
     int pad;
@@ -5002,7 +5004,7 @@ module cobh_rtm_tb;
     step = new_step(UNIT_SKP, length);
     step.seq = 16'(skp_seq);
     step.fault = FAULT_FLIP;
-    step.lanes = 8'(1 << lane);
+    step.lanes = 8'(1 << lane) | also_broken;
     step.spread = 6'(bit_index);
     set = skp_seq;
     skp_seq++;
@@ -5017,11 +5019,16 @@ module cobh_rtm_tb;
   endtask
 
   // One set with a flipped bit after a few sets at the drift. Every later set
-  // must take the same edit on every lane, most of them an edit at all, and
-  // the lanes must stay in step through the damaged set.
+  // must take the same edit on every active lane, most of them an edit at
+  // all, and the lanes must stay in step through the damaged set. The
+  // reference lane is the lowest active lane that the flip leaves whole.
   task automatic flip_in_skp(input string label, input int lane, input int bit_index, input logic raise,
-                             inout real widest, inout int edited_total, input int length = 0);
+                             inout real widest, inout int edited_total, input int length = 0,
+                             input int sets_before = SETS_BEFORE_FLIP, input int sets_after = SETS_AFTER_FLIP,
+                             input logic [7:0] also_broken = 8'h00);
     logic [31:0] value;
+    logic [7:0] broken;
+    logic [7:0] shown;
     int fill;
     real interval_ns;
     real spread;
@@ -5033,7 +5040,13 @@ module cobh_rtm_tb;
 
     interval_ns = uses_8b10b(stream_rate) ? (SKP_UNITS_8B10B * 4 + 4) * 10.0 / 32.0 * word_period_ns(stream_rate)
                                           : (SKP_BLOCKS + 1) * 130.0 / 32.0 * word_period_ns(stream_rate);
-    other = (lane == 0) ? 1 : 0;
+    broken = 8'(1 << lane) | also_broken;
+    other = -1;
+    for (int i = 7; i >= 0; i--) begin
+      if (active_lanes[i] && !broken[i]) begin
+        other = i;
+      end
+    end
 
     // With rx_clk slow the fill starts above the watermark, and the drift
     // would take many sets to bring it below. Raise the watermark over the
@@ -5046,43 +5059,55 @@ module cobh_rtm_tb;
     reg_read(REG_ERRORS, value);
     reg_write(REG_ERRORS, value);
 
+    // note the broken lanes whose symbol_error already stands
+    // ERRORS takes the rise of the lane's sticky bit, so a lane that shows a
+    // symbol error since its last flush sets no ERRORS bit again.
+    shown = 8'h00;
+    for (int i = 0; i < 8; i++) begin
+      if (broken[i]) begin
+        reg_read(REG_LANE_STATUS + 12'(4 * i), value);
+        shown[i] = value[10];
+      end
+    end
+
     // wait a few sets at the drift, so that edits are under way
     first = skp_seq;
-    wait_set_out(other, first + SETS_BEFORE_FLIP - 1, (SETS_BEFORE_FLIP + 1) * interval_ns);
-    push_flipped_skp(lane, bit_index, flipped, length);
-    $display("%t %s: SKP set %0d with line bit %0d flipped on lane %0d", $realtime, label, flipped, bit_index, lane);
-    wait_set_out(other, flipped + SETS_AFTER_FLIP, (SETS_AFTER_FLIP + 2) * interval_ns);
+    wait_set_out(other, first + sets_before - 1, (sets_before + 1) * interval_ns);
+    push_flipped_skp(lane, bit_index, flipped, length, also_broken);
+    $display("%t %s: SKP set %0d with line bit %0d flipped on lanes %b", $realtime, label, flipped, bit_index, broken);
+    wait_set_out(other, flipped + sets_after, (sets_after + 2) * interval_ns);
     #200.0;
 
     // check the same edit on every lane, and an edit on most sets
     check_skp_lanes();
-    check_lane_step(label, first, flipped + SETS_AFTER_FLIP, other, apart);
+    check_lane_step(label, first, flipped + sets_after, other, apart);
     lanes_apart = (apart > lanes_apart) ? apart : lanes_apart;
     edited = 0;
-    for (int set = flipped + 1; set <= flipped + SETS_AFTER_FLIP; set++) begin
+    for (int set = flipped + 1; set <= flipped + sets_after; set++) begin
       if (skp_edit[other][set % SETS] != 99 && skp_edit[other][set % SETS] != 0) begin
         edited++;
       end
     end
     $display("%t %s: %0d of the %0d sets after it edited, %0d added and %0d removed on lane %0d since set %0d",
-             $realtime, label, edited, SETS_AFTER_FLIP, edits_added[other], edits_removed[other], other, first);
+             $realtime, label, edited, sets_after, edits_added[other], edits_removed[other], other, first);
     // A port's sets of one SKP symbol take no remove, and of five no add.
-    if (2 * edited < SETS_AFTER_FLIP && (!uses_8b10b(stream_rate) || (raise ? skp_length < 5 : skp_length > 1))) begin
+    if (2 * edited < sets_after && (!uses_8b10b(stream_rate) || (raise ? skp_length < 5 : skp_length > 1))) begin
       report_error($sformatf("%s: only %0d of the %0d sets after the flipped one were edited", label, edited,
-                             SETS_AFTER_FLIP));
+                             sets_after));
     end
     edited_total += edited;
     check_departures($sformatf("%s, before", label), first, flipped - 1, spread);
     widest = (spread > widest) ? spread : widest;
-    check_departures($sformatf("%s, after", label), flipped + 1, flipped + SETS_AFTER_FLIP, spread);
+    check_departures($sformatf("%s, after", label), flipped + 1, flipped + sets_after, spread);
     widest = (spread > widest) ? spread : widest;
 
-    // check that only that lane saw an error, all stayed locked and nothing overflowed or ran empty
+    // check that only the broken lanes saw an error, all stayed locked and nothing overflowed or ran empty
     reg_read(REG_ERRORS, value);
-    if ((value & TRAFFIC_ERRORS) != 0 || value[23:16] != 8'(1 << lane)) begin
-      report_error($sformatf("%s: ERRORS reads %h, expected only symbol_error of lane %0d", label, value, lane));
+    if ((value & TRAFFIC_ERRORS) != 0 || (value[23:16] & active_lanes) != (broken & ~shown)) begin
+      report_error($sformatf("%s: ERRORS reads %h, expected only symbol_error of lanes %b", label, value,
+                             broken & ~shown));
     end
-    reg_expect(REG_LANE_LOCK, 32'hFF, 32'hFF);
+    reg_expect(REG_LANE_LOCK, {24'h0, active_lanes}, {24'h0, active_lanes});
     reg_write(REG_WATERMARK, watermark_reset);
   endtask
 
@@ -5207,6 +5232,190 @@ module cobh_rtm_tb;
     go_idle(1'b1);
   endtask
 
+  // SKP line errors on a link narrower than x8
+
+  // Lanes outside the mask given see electrical idle for good, so that
+  // RELOCK's lock wait drops them at its timeout and the block forwards the
+  // link on the others.
+  localparam int NARROW_RELOCK_TIMEOUT = 'h2000;
+  localparam real NARROW_TRAIN_NS = 20000.0;
+
+  function automatic void narrow_lanes(input logic [7:0] lanes);
+    for (int i = 0; i < 8; i++) begin
+      if (lanes[i] && lane_silent[i]) begin
+        history_cut[i] = 1'b1;
+      end
+      lane_silent[i] = !lanes[i];
+      lane_checked[i] = lanes[i];
+    end
+    active_lanes = lanes;
+  endfunction
+
+  task automatic check_narrow_mask(input string label);
+    logic [31:0] state;
+    reg_read(REG_STATE, state);
+    if (state[23:16] != active_lanes) begin
+      report_error($sformatf("%s: STATE reads %h, expected active lanes %b", label, state, active_lanes));
+    end
+  endtask
+
+  // From reset: train at 2.5 GT/s on the lanes given, then change to 5 GT/s.
+  task automatic narrow_link_up(input logic [7:0] lanes);
+    narrow_lanes(lanes);
+    stream_rate = 3'd0;
+    set_clock_rate(3'd0);
+    rx_run = 8'hFF;
+    tx_run = 8'hFF;
+    release_resets();
+    reg_write(REG_RELOCK_TIMEOUT, 32'(NARROW_RELOCK_TIMEOUT));
+    train(3, NARROW_TRAIN_NS);
+    check_narrow_mask("2.5 GT/s");
+    #300.0;
+    train_rate_id = rate_id(3'd1, 1'b1);
+    for (int k = 0; k < 4; k++) begin
+      push_kind(UNIT_TS1);
+    end
+    go_idle(1'b1);
+    wait_rate(3'd1, 10000.0);
+    stream_rate = 3'd1;
+    set_clock_rate(3'd1);
+    #100.0;
+    train(3, NARROW_TRAIN_NS);
+    check_narrow_mask("5 GT/s");
+    #200.0;
+  endtask
+
+  // Idle and train again on the lanes given.
+  task automatic narrow_retrain(input logic [7:0] lanes);
+    go_idle(1'b1);
+    narrow_lanes(lanes);
+    #100.0;
+    train(3, NARROW_TRAIN_NS);
+    check_narrow_mask("retrain");
+  endtask
+
+  // Two lanes broken in the same symbol of an x4 link, so that no symbol
+  // has a majority: SKP symbols, broken symbol (0 is the COM), line bit,
+  // first lane, second lane and lead symbols.
+  localparam int SPLIT_CASES = 2;
+  int split_length [2][SPLIT_CASES] = '{'{2, 5}, '{2, 4}};
+  int split_symbol [2][SPLIT_CASES] = '{'{1, 3}, '{0, 2}};
+  int split_bit [2][SPLIT_CASES] = '{'{0, 9}, '{3, 0}};
+  int split_first [2][SPLIT_CASES] = '{'{0, 1}, '{2, 0}};
+  int split_second [2][SPLIT_CASES] = '{'{1, 2}, '{3, 3}};
+  int split_lead [2][SPLIT_CASES] = '{'{1, 3}, '{2, 0}};
+
+  // Cases of the fast run alone, each set one symbol into its word: the
+  // first SKP of two broken on lane 0, the second of two on lane 1 and the
+  // third of five on lane 1.
+  localparam int FAST_CASES = 3;
+  int fast_length [FAST_CASES] = '{2, 2, 5};
+  int fast_symbol [FAST_CASES] = '{1, 2, 3};
+  int fast_lane [FAST_CASES] = '{0, 1, 1};
+
+  // A block alone at 5 GT/s forwarding an x2 link on lanes 0 and 1, with
+  // rx_clk 300 ppm fast and tx_clk 300 ppm slow (skp_line_error_x2_fast,
+  // removes) or the opposite (skp_line_error_x2_slow, adds), and the other
+  // sets three SKP symbols long. The cases of the skp_lengths runs break each
+  // symbol of sets of 1 to 5 SKP symbols, in turn on lane 0 and lane 1, and
+  // the slow run moves every set two symbols further into its word. The fast
+  // run takes its own three cases first. The cases follow each other on one
+  // stream, one set apart. A case that fails
+  // leaves the lanes apart until the next flush, so the link idles and
+  // trains again after it. Each case takes one set before the damaged one and
+  // two after it. Then an x4 link on lanes 0 to 3 takes two cases with one
+  // symbol broken on two lanes.
+  task automatic run_skp_line_error_narrow();
+    logic raise;
+    real widest;
+    int edited;
+    int errors_before;
+    int failed;
+    int split_failed;
+    int cases;
+    int total;
+    int length;
+    int symbol;
+    int bit_index;
+    int lane;
+    int row;
+    string name;
+    string label;
+
+    raise = requested_name == "skp_line_error_x2_slow";
+    name = raise ? "rx slow" : "rx fast";
+    set_skew(0.125);
+    skp_interval = SKP_UNITS_8B10B;
+    skp_length = 3;
+    cases = raise ? LENGTH_CASES : FAST_CASES + LENGTH_CASES;
+    total = cases + SPLIT_CASES;
+    run_limit_ns = $realtime + 60000.0 + 25000.0 * total;
+    if (raise) begin
+      set_ppm(-300.0, 300.0);
+    end else begin
+      set_ppm(300.0, -300.0);
+    end
+    narrow_link_up(8'h03);
+    widest = 0.0;
+    edited = 0;
+    failed = 0;
+    lanes_apart = 0;
+
+    for (int k = 0; k < cases; k++) begin
+      row = k - (cases - LENGTH_CASES);
+      if (row < 0) begin
+        length = fast_length[k];
+        symbol = fast_symbol[k];
+        bit_index = 0;
+        lane = fast_lane[k];
+        set_lead_symbols = 1;
+      end else begin
+        length = case_length[row];
+        symbol = case_symbol[row];
+        bit_index = case_bit[row];
+        lane = (row + (raise ? 1 : 0)) % 2;
+        set_lead_symbols = (case_lead[row] + (raise ? 2 : 0)) % 4;
+      end
+      label = $sformatf("x2, %s, %0d SKP, %s bit %0d broken on lane %0d, lead %0d", name, length,
+                        (symbol == 0) ? "COM" : $sformatf("SKP %0d", symbol), bit_index, lane, set_lead_symbols);
+      errors_before = error_count;
+      flip_in_skp(label, lane, 10 * symbol + bit_index, raise, widest, edited, length, 1, 2);
+      check_narrow_mask(label);
+      $display("%t case %0d of %0d (%s): %s", $realtime, k + 1, total, label,
+               (error_count > errors_before) ? "FAIL" : "pass");
+      if (error_count > errors_before) begin
+        failed++;
+        narrow_retrain(8'h03);
+      end
+    end
+
+    // x4 with two lanes broken
+    narrow_retrain(8'h0F);
+    split_failed = 0;
+    for (int k = 0; k < SPLIT_CASES; k++) begin
+      set_lead_symbols = split_lead[raise][k];
+      label = $sformatf("x4, %s, %0d SKP, %s bit %0d broken on lanes %0d and %0d, lead %0d", name,
+                        split_length[raise][k],
+                        (split_symbol[raise][k] == 0) ? "COM" : $sformatf("SKP %0d", split_symbol[raise][k]),
+                        split_bit[raise][k], split_first[raise][k], split_second[raise][k], set_lead_symbols);
+      errors_before = error_count;
+      flip_in_skp(label, split_first[raise][k], 10 * split_symbol[raise][k] + split_bit[raise][k], raise, widest,
+                  edited, split_length[raise][k], 1, 2, 8'(1 << split_second[raise][k]));
+      check_narrow_mask(label);
+      $display("%t case %0d of %0d (%s): %s", $realtime, cases + k + 1, total, label,
+               (error_count > errors_before) ? "FAIL" : "pass");
+      split_failed += (error_count > errors_before) ? 1 : 0;
+    end
+    $display("FIGURE %s_failed_cases %0d", requested_name, failed);
+    $display("FIGURE %s_split_failed_cases %0d", requested_name, split_failed);
+    $display("FIGURE %s_edited_sets %0d", requested_name, edited);
+    $display("FIGURE %s_departure_ns %0.2f", requested_name, widest);
+    $display("FIGURE %s_lanes_apart %0d", requested_name, lanes_apart);
+    go_idle(1'b1);
+    narrow_lanes(8'hFF);
+    set_lead_symbols = 0;
+  endtask
+
   // Put zeros on one lane's line in place of the next units, and check that
   // lane only once its stream is found again.
   task automatic lose_line(input int lane, input int units);
@@ -5686,6 +5895,7 @@ module cobh_rtm_tb;
       "skp_line_error_5", "skp_line_error_8", "skp_line_error_32": return 41;
       "lane_lost_5", "lane_lost_32": return 42;
       "skp_lengths_rx_fast", "skp_lengths_rx_slow": return 44;
+      "skp_line_error_x2_fast", "skp_line_error_x2_slow": return 45;
       "lane_relock_in_wait": return 43;
       "idle_peer_target": return 51;
       "drain_reset", "forward_reset": return 52;
@@ -5886,6 +6096,12 @@ module cobh_rtm_tb;
     requested_run = 0;
   end
 
+  initial forever begin
+    wait (requested_run == 45);
+    run_skp_line_error_narrow();
+    requested_run = 0;
+  end
+
   // watchdog, longer for the run of all SKP cases
   initial begin
     if (test_name == "skp_cases") begin
