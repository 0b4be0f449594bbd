diff --git a/tb/cobh_rtm_tb.sv b/tb/cobh_rtm_tb.sv
index 6adea68..04bcda8 100644
--- a/tb/cobh_rtm_tb.sv
+++ b/tb/cobh_rtm_tb.sv
@@ -4728,12 +4728,78 @@ module cobh_rtm_tb;
              widest);
   endtask
 
+  // Check that every lane sent sets first to last at the same stream bit as
+  // the reference lane, relative to where each sent set first. A set edited
+  // differently on one lane moves that lane's later sets, so this also judges
+  // a damaged set, whose edit the checker cannot read on the damaged lane.
+  // Returns the widest offset at last in symbols (words at 128b/130b).
+  int lanes_apart;
+
+  task automatic check_lane_step(input string label, input int first, input int last, input int reference,
+                                 output int apart);
+    int symbol_bits;
+    longint offset [8];
+    longint shift [8];
+    longint moved;
+    int edit;
+    string way;
+
+    symbol_bits = uses_8b10b(stream_rate) ? 10 : 32;
+    apart = 0;
+    for (int i = 0; i < 8; i++) begin
+      offset[i] = 0;
+      shift[i] = 0;
+    end
+    for (int set = first; set <= last; set++) begin
+      if (skp_bit[reference][set % SETS] < 0) begin
+        report_error($sformatf("%s: SKP set %0d not seen on lane %0d", label, set, reference));
+        return;
+      end
+      for (int i = 0; i < 8; i++) begin
+        if (!active_lanes[i] || !lane_checked[i] || i == reference) begin
+          continue;
+        end
+        if (skp_bit[i][set % SETS] < 0) begin
+          report_error($sformatf("%s: SKP set %0d not seen on lane %0d", label, set, i));
+          return;
+        end
+        moved = skp_bit[i][set % SETS] - skp_bit[reference][set % SETS] - offset[i];
+        if (set == first) begin
+          offset[i] = moved;
+        end else if (moved != 0) begin
+          edit = skp_edit[reference][(set - 1) % SETS];
+          if (moved < 0) begin
+            way = "shorter";
+          end else begin
+            way = "longer";
+          end
+          report_error($sformatf("%s: lane %0d sent SKP set %0d %0d bits %s than lane %0d, so set %0d was edited by %0d there and by %0d on lane %0d",
+                                 label, i, set - 1, moved < 0 ? -moved : moved, way, reference, set - 1,
+                                 edit + int'(moved) / symbol_bits, edit, reference));
+          offset[i] += moved;
+          shift[i] += moved;
+        end
+      end
+    end
+    for (int i = 0; i < 8; i++) begin
+      moved = (shift[i] < 0) ? -shift[i] : shift[i];
+      if (moved / symbol_bits > apart) begin
+        apart = int'(moved / symbol_bits);
+      end
+    end
+    $display("%t %s: SKP sets %0d to %0d, lanes at most %0d %s apart from lane %0d at the end", $realtime, label, first,
+             last, apart, uses_8b10b(stream_rate) ? "symbols" : "words", reference);
+  endtask
+
   // Send the next SKP ordered set of the data stream in place of the
-  // generator, with one line bit flipped on one lane. The checker finds the
-  // unit after it again at any offset, because the lane forwards the broken
-  // symbols in its own way.
-  task automatic push_flipped_skp(input int lane, input int bit_index, output int set);
+  // generator, with one line bit flipped on one lane, and with length SKP
+  // symbols or words where length is given. The checker finds the unit after
+  // it again at any offset, because the lane forwards the broken symbols in
+  // its own way. At 8b/10b the set keeps the generator's place in the word.
+  task automatic push_flipped_skp(input int lane, input int bit_index, output int set, input int length = 0);
     desc_t step;
+    int lead;
+    int pad;
 
     while (stream_mode != MODE_DATA || data_since_skp < next_interval() - 8) begin
       #1.0;
@@ -4742,26 +4808,35 @@ module cobh_rtm_tb;
       push_kind(UNIT_DATA);
       data_since_skp++;
     end
-    step = new_step(UNIT_SKP, skp_length);
+    if (length == 0) begin
+      length = skp_length;
+    end
+    lead = uses_8b10b(stream_rate) ? set_lead_symbols : 0;
+    if (lead > 0) begin
+      push_step(new_step(UNIT_DATA, lead));
+    end
+    step = new_step(UNIT_SKP, length);
     step.seq = 16'(skp_seq);
     step.fault = FAULT_FLIP;
     step.lanes = 8'(1 << lane);
-    step.spread = 5'(bit_index);
+    step.spread = 6'(bit_index);
     set = skp_seq;
     skp_seq++;
     push_step(step);
     data_since_skp = 0;
 
-    step = new_step(UNIT_DATA, uses_8b10b(stream_rate) ? 4 : 16);
+    pad = uses_8b10b(stream_rate) ? (4 - (lead + 1 + length) % 4) % 4 : 0;
+    step = new_step(UNIT_DATA, uses_8b10b(stream_rate) ? 4 + pad : 16);
     step.resync = 1'b1;
     push_step(step);
     data_since_skp++;
   endtask
 
   // One set with a flipped bit after a few sets at the drift. Every later set
-  // must take the same edit on every lane, most of them an edit at all.
+  // must take the same edit on every lane, most of them an edit at all, and
+  // the lanes must stay in step through the damaged set.
   task automatic flip_in_skp(input string label, input int lane, input int bit_index, input logic raise,
-                             inout real widest, inout int edited_total);
+                             inout real widest, inout int edited_total, input int length = 0);
     logic [31:0] value;
     int fill;
     real interval_ns;
@@ -4770,6 +4845,7 @@ module cobh_rtm_tb;
     int flipped;
     int edited;
     int first;
+    int apart;
 
     interval_ns = uses_8b10b(stream_rate) ? (SKP_UNITS_8B10B * 4 + 4) * 10.0 / 32.0 * word_period_ns(stream_rate)
                                           : (SKP_BLOCKS + 1) * 130.0 / 32.0 * word_period_ns(stream_rate);
@@ -4789,13 +4865,15 @@ module cobh_rtm_tb;
     // wait a few sets at the drift, so that edits are under way
     first = skp_seq;
     wait_set_out(other, first + SETS_BEFORE_FLIP - 1, (SETS_BEFORE_FLIP + 1) * interval_ns);
-    push_flipped_skp(lane, bit_index, flipped);
+    push_flipped_skp(lane, bit_index, flipped, length);
     $display("%t %s: SKP set %0d with line bit %0d flipped on lane %0d", $realtime, label, flipped, bit_index, lane);
     wait_set_out(other, flipped + SETS_AFTER_FLIP, (SETS_AFTER_FLIP + 2) * interval_ns);
     #200.0;
 
     // check the same edit on every lane, and an edit on most sets
     check_skp_lanes();
+    check_lane_step(label, first, flipped + SETS_AFTER_FLIP, other, apart);
+    lanes_apart = (apart > lanes_apart) ? apart : lanes_apart;
     edited = 0;
     for (int set = flipped + 1; set <= flipped + SETS_AFTER_FLIP; set++) begin
       if (skp_edit[other][set % SETS] != 99 && skp_edit[other][set % SETS] != 0) begin
@@ -4804,7 +4882,8 @@ module cobh_rtm_tb;
     end
     $display("%t %s: %0d of the %0d sets after it edited, %0d added and %0d removed on lane %0d since set %0d",
              $realtime, label, edited, SETS_AFTER_FLIP, edits_added[other], edits_removed[other], other, first);
-    if (2 * edited < SETS_AFTER_FLIP) begin
+    // A port's sets of one SKP symbol take no remove, and of five no add.
+    if (2 * edited < SETS_AFTER_FLIP && (!uses_8b10b(stream_rate) || (raise ? skp_length < 5 : skp_length > 1))) begin
       report_error($sformatf("%s: only %0d of the %0d sets after the flipped one were edited", label, edited,
                              SETS_AFTER_FLIP));
     end
@@ -4840,6 +4919,7 @@ module cobh_rtm_tb;
     link_up(rate);
     widest = 0.0;
     edited = 0;
+    lanes_apart = 0;
 
     for (int pass = 0; pass < 2; pass++) begin
       if (pass == 1) begin
@@ -4862,6 +4942,84 @@ module cobh_rtm_tb;
     end
     $display("FIGURE %s_edited_sets %0d", requested_name, edited);
     $display("FIGURE %s_departure_ns %0.2f", requested_name, widest);
+    $display("FIGURE %s_lanes_apart %0d", requested_name, lanes_apart);
+    go_idle(1'b1);
+  endtask
+
+  // SKP ordered sets of 1 to 5 SKP symbols at 5 GT/s. Each case breaks one
+  // line bit of one symbol (0 is the COM) of one set on one lane. The bit is
+  // counted within the symbol from the first on the line, and the bits chosen
+  // turn the COM or SKP into an invalid code, a data symbol or another K28
+  // symbol. Every set of the stream starts lead symbols into its word, and
+  // the sets other than the damaged one carry others SKP symbols.
+  localparam int LENGTH_CASES = 20;
+  int case_length [LENGTH_CASES] = '{1, 1, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 4, 5, 5, 5, 5, 5, 5};
+  int case_symbol [LENGTH_CASES] = '{0, 1, 0, 1, 2, 0, 1, 2, 3, 0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 5};
+  int case_bit [LENGTH_CASES] = '{9, 0, 3, 0, 8, 6, 9, 0, 3, 8, 3, 0, 6, 9, 8, 8, 0, 9, 0, 6};
+  int case_lane [LENGTH_CASES] = '{0, 0, 5, 2, 0, 4, 0, 7, 3, 6, 0, 3, 0, 5, 0, 4, 2, 0, 1, 7};
+  int case_lead [LENGTH_CASES] = '{0, 0, 1, 0, 2, 3, 1, 0, 2, 3, 1, 0, 2, 3, 1, 2, 0, 3, 0, 1};
+  int case_others [LENGTH_CASES] = '{3, 3, 2, 3, 2, 3, 3, 3, 3, 4, 4, 3, 4, 3, 5, 3, 3, 5, 3, 3};
+
+  // A block alone with rx_clk 300 ppm fast and tx_clk 300 ppm slow
+  // (skp_lengths_rx_fast, removes) or the opposite (skp_lengths_rx_slow,
+  // adds). Each case runs on a fresh stream.
+  task automatic run_skp_lengths();
+    logic raise;
+    real widest;
+    int edited;
+    int errors_before;
+    int failed;
+    int fill;
+    string name;
+    string label;
+
+    raise = requested_name == "skp_lengths_rx_slow";
+    name = raise ? "rx slow" : "rx fast";
+    set_skew(0.125);
+    skp_interval = SKP_UNITS_8B10B;
+    skp_length = case_others[0];
+    set_lead_symbols = case_lead[0];
+    run_limit_ns = $realtime + 100000.0 + 25000.0 * LENGTH_CASES;
+    if (raise) begin
+      set_ppm(-300.0, 300.0);
+    end else begin
+      set_ppm(300.0, -300.0);
+    end
+    link_up(3'd1);
+    widest = 0.0;
+    edited = 0;
+    failed = 0;
+    lanes_apart = 0;
+
+    for (int k = 0; k < LENGTH_CASES; k++) begin
+      if (k > 0) begin
+        go_idle(1'b1);
+        skp_length = case_others[k];
+        set_lead_symbols = case_lead[k];
+        #100.0;
+        train(3, 10000.0);
+      end
+      label = $sformatf("%s, %0d SKP, %s bit %0d broken on lane %0d, lead %0d, others %0d", name, case_length[k],
+                        (case_symbol[k] == 0) ? "COM" : $sformatf("SKP %0d", case_symbol[k]), case_bit[k],
+                        case_lane[k], case_lead[k], case_others[k]);
+      errors_before = error_count;
+
+      // Sets of five SKP symbols take no add, and a first add decision would
+      // hold removes off by the hysteresis for longer than the case. Lower the
+      // watermark under the fill, so that removes start at once.
+      if (!raise && case_others[k] == 5) begin
+        read_fill(fill);
+        reg_write(REG_WATERMARK, (32'd2 << 8) | 32'(fill > 5 ? fill - 3 : 2));
+      end
+      flip_in_skp(label, case_lane[k], 10 * case_symbol[k] + case_bit[k], raise, widest, edited, case_length[k]);
+      failed += (error_count > errors_before) ? 1 : 0;
+      $display("%t case %0d of %0d (%s): %s", $realtime, k + 1, LENGTH_CASES, label,
+               (error_count > errors_before) ? "FAIL" : "pass");
+    end
+    $display("FIGURE %s_failed_cases %0d", requested_name, failed);
+    $display("FIGURE %s_edited_sets %0d", requested_name, edited);
+    $display("FIGURE %s_departure_ns %0.2f", requested_name, widest);
+    $display("FIGURE %s_lanes_apart %0d", requested_name, lanes_apart);
     go_idle(1'b1);
   endtask
 
@@ -5343,6 +5501,7 @@ module cobh_rtm_tb;
       "skp_unmatched": return 26;
       "skp_line_error_5", "skp_line_error_8", "skp_line_error_32": return 41;
       "lane_lost_5", "lane_lost_32": return 42;
+      "skp_lengths_rx_fast", "skp_lengths_rx_slow": return 44;
       "lane_relock_in_wait": return 43;
       "idle_peer_target": return 51;
       "drain_reset", "forward_reset": return 52;
@@ -5536,6 +5695,12 @@ module cobh_rtm_tb;
     requested_run = 0;
   end
 
+  initial forever begin
+    wait (requested_run == 44);
+    run_skp_lengths();
+    requested_run = 0;
+  end
+
   // watchdog, longer for the run of all SKP cases
   initial begin
     if (test_name == "skp_cases") begin
diff --git a/tb/eco4_runs.mk b/tb/eco4_runs.mk
index 3151caa..53c193e 100644
--- a/tb/eco4_runs.mk
+++ b/tb/eco4_runs.mk
@@ -16,7 +16,7 @@ ECO4_RUN_DIR = $(BUILD)/tb_eco4/$(subst /,_,$(ECO4_RUN_TB))$(subst /,_,$(ECO4_RU
 ECO4_BENCH_FILES = $(addprefix $(ECO4_RUN_TB)/,rtm_tb_pkg.sv bench_clock.sv phy_lane_model.sv register_host.sv \
   peer_block_model.sv cobh_rtm_tb.sv)
 ECO4_CASES_EIOS := eios_broken_lane eios_broken_early_idle
-ECO4_CASES_SKP :=
+ECO4_CASES_SKP := skp_lengths_rx_fast skp_lengths_rx_slow
 ECO4_CASES_PAIR :=
 ECO4_CASES_1_3 := skp_line_error_5 skp_line_error_8 skp_line_error_32 lane_lost_5 lane_lost_32 idle_peer_target \
   drain_reset forward_reset eios_lost_lane rate_change_fails rate_lowest_common rate_narrow_link rate_field_error \
diff --git a/tb/phy_lane_model.sv b/tb/phy_lane_model.sv
index e5eebfc..c8583f8 100644
--- a/tb/phy_lane_model.sv
+++ b/tb/phy_lane_model.sv
@@ -597,6 +597,7 @@ module phy_lane_model
       skp_edit[LANE][unit.set % SETS] = edit;
       skp_stream[LANE][unit.set % SETS] = streams[LANE];
       skp_departure[LANE][unit.set % SETS] = sent;
+      skp_bit[LANE][unit.set % SETS] = tx_bit_base;
       last_set_sent[LANE] = int'(unit.set);
       sets_seen[LANE]++;
       if (edit > 0) begin
@@ -1066,7 +1067,11 @@ module phy_lane_model
       if (check_state != CHECK_TRACK) begin
         return;
       end
+      // note where a damaged set starts, so that its length can be told from the next unit's start
       while (history.size() > 0 && history[0].dont_care) begin
+        if (history[0].kind == UNIT_SKP) begin
+          skp_bit[LANE][history[0].set % SETS] = tx_bit_base;
+        end
         void'(history.pop_front());
       end
       if (history.size() == 0 || tx_fill == 0) begin
diff --git a/tb/rtm_tb_pkg.sv b/tb/rtm_tb_pkg.sv
index 589dedf..d8581b3 100644
--- a/tb/rtm_tb_pkg.sv
+++ b/tb/rtm_tb_pkg.sv
@@ -48,7 +48,7 @@ package rtm_tb_pkg;
     logic [15:0] seq;
     logic [3:0]  fault;
     logic [7:0]  lanes;
-    logic [4:0]  spread;
+    logic [5:0]  spread;
     logic        resync;
     logic [31:0] index;
   } desc_t;
@@ -129,6 +129,8 @@ package rtm_tb_pkg;
   int          sets_seen [LANES];
   int          last_set_sent [LANES];
   realtime     skp_departure [LANES][SETS];
+  // transmitted stream bit at which each SKP set starts, -1 until seen
+  longint      skp_bit [LANES][SETS];
   realtime     skp_arrival [LANES][SETS];
   longint      accepted_words [LANES];
   int          dropped_words [LANES];
@@ -163,6 +165,7 @@ package rtm_tb_pkg;
         skp_edit[lane][set] = 99;
         skp_stream[lane][set] = -1;
         skp_departure[lane][set] = 0.0;
+        skp_bit[lane][set] = -1;
         skp_arrival[lane][set] = 0.0;
       end
       edits_added[lane] = 0;
