diff --git a/tb/cobh_rtm_tb.sv b/tb/cobh_rtm_tb.sv
index 04bcda8..fbcc01f 100644
--- a/tb/cobh_rtm_tb.sv
+++ b/tb/cobh_rtm_tb.sv
@@ -4036,6 +4036,190 @@ module cobh_rtm_tb;
     requested_run = 0;
   end
 
+  // EIOS right behind a SKP ordered set
+
+  // End the stream with position data symbols, two TS1, a SKP ordered set of
+  // length SKP symbols and the EIOS, so that the set's COM falls in symbol
+  // position of its receive word and the last TS1 ends in that word. Data
+  // symbols fill the EIOS's receive word before the line goes idle. The EIOS
+  // is broken on every lane whose lane_flip_bit is set, and whole elsewhere.
+  // Each PHY raises rx_idle idle_ns after its line goes idle. Every lane must
+  // forward its stream whole up to and including its EIOS, show the EIOS in
+  // status[1], stay in the active mask and go idle with no zeros and no
+  // underrun. The ports then train again at the same rate.
+  task automatic end_behind_skp(input string label, input int length, input int position, input real idle_ns,
+                                output int unsent, output logic [7:0] left_mask, output logic [7:0] unseen);
+    desc_t step;
+    logic [31:0] errors;
+    logic [31:0] value;
+    logic [7:0] broken;
+
+    $display("%t %s", $realtime, label);
+    reg_read(REG_ERRORS, errors);
+    reg_write(REG_ERRORS, errors);
+    for (int i = 0; i < 8; i++) begin
+      broken[i] = lane_flip_bit[i] >= 0;
+      idle_delay_ns[i] = idle_ns;
+      unsent_symbols[i] = 0;
+      tail_zero_bits[i] = 0;
+    end
+    broken_eios_checked = 16'(broken);
+
+    // send data, two TS1, the SKP ordered set and the EIOS
+    if (position > 0) begin
+      push_step(new_step(UNIT_DATA, position));
+    end
+    train_rate_id = rate_id(stream_rate, 1'b0);
+    push_kind(UNIT_TS1);
+    push_kind(UNIT_TS1);
+    step = new_step(UNIT_SKP, length);
+    step.seq = 16'(skp_seq);
+    skp_seq++;
+    push_step(step);
+    if (broken != 8'h00) begin
+      fault_kind = FAULT_FLIP_EACH;
+      fault_lanes = broken;
+      fault_units = 1;
+    end
+    go_idle(1'b1, 1);
+    wait_rx_idle(idle_ns + 2000.0);
+
+    // check every lane's end of stream, the mask, status[1] and ERRORS
+    // The data unit behind the EIOS stays unsent, also where its first
+    // symbols share the EIOS's receive word and are forwarded.
+    unsent = 0;
+    for (int i = 0; i < 8; i++) begin
+      unsent_symbols[i] -= 4;
+      if (unsent_symbols[i] > 0) begin
+        report_error($sformatf("%s: lane %0d stopped %0d symbols before the end of its %s EIOS, expected its whole stream",
+                               label, i, unsent_symbols[i], broken[i] ? "broken" : "whole"));
+      end
+      if (tail_zero_bits[i] >= 32) begin
+        report_error($sformatf("%s: lane %0d sent %0d bits of zeros after its EIOS, expected tx_idle at once", label,
+                               i, tail_zero_bits[i]));
+      end
+      unsent = (unsent_symbols[i] > unsent) ? unsent_symbols[i] : unsent;
+    end
+    reg_read(REG_STATE, value);
+    left_mask = ~value[23:16];
+    if (left_mask != 8'h00) begin
+      report_error($sformatf("%s: STATE reads %h, lanes %b left the active mask", label, value, left_mask));
+    end
+    unseen = 8'h00;
+    for (int i = 0; i < 8; i++) begin
+      reg_read(REG_LANE_STATUS + 12'(4 * i), value);
+      unseen[i] = !value[1];
+    end
+    if (unseen != 8'h00) begin
+      report_error($sformatf("%s: lanes %b show no EIOS in status[1]", label, unseen));
+    end
+    reg_read(REG_ERRORS, errors);
+    if ((errors & TRAFFIC_ERRORS) != 0) begin
+      report_error($sformatf("%s: ERRORS reads %h, tx_underrun on lanes %b, rx_overflow on lanes %b, expected neither",
+                             label, errors, errors[15:8], errors[7:0]));
+    end
+
+    // train again
+    broken_eios_checked = 16'h0000;
+    for (int i = 0; i < 8; i++) begin
+      idle_delay_ns[i] = 0.0;
+      lane_flip_bit[i] = -1;
+    end
+    #300.0;
+    train(3, 10000.0);
+    #500.0;
+  endtask
+
+  // Pick the EIOS symbol (0 is the COM) and line bit that lane i breaks in
+  // case k, or none. Every lane takes a turn at each symbol. The bits give an
+  // invalid code, a data symbol or another K28 symbol, and none of them forms
+  // a comma with the symbols around it.
+  localparam int BEHIND_COM_BITS [3] = '{0, 6, 3};
+  localparam int BEHIND_IDL_BITS [3] = '{0, 9, 4};
+
+  function automatic int behind_flip_bit(input int i, input int k);
+    int symbol;
+    symbol = (i + k) % 5 - 1;
+    if (symbol < 0) begin
+      return -1;
+    end
+    return 10 * symbol + ((symbol == 0) ? BEHIND_COM_BITS[(i + k) % 3] : BEHIND_IDL_BITS[(i + k) % 3]);
+  endfunction
+
+  // SKP ordered sets of 1 to 5 SKP symbols before the EIOS, with the set's COM
+  // in each symbol of its receive word, at 2.5 GT/s (eios_behind_skp_2g5) or
+  // 5 GT/s (eios_behind_skp_5g). Each place of the set is run four times:
+  // the EIOS whole and broken, each with rx_idle 1 us and 5 ns after the line
+  // goes idle.
+  task automatic run_eios_behind_skp();
+    logic [2:0] rate;
+    logic [7:0] left_mask;
+    logic [7:0] unseen;
+    logic [7:0] left_any;
+    real idle_ns;
+    int unsent;
+    int unsent_most;
+    int unseen_total;
+    int errors_before;
+    int failed;
+    int cases;
+    string pattern;
+    string label;
+
+    rate = (requested_name == "eios_behind_skp_5g") ? 3'd1 : 3'd0;
+    rx_scale = 1.0;
+    for (int i = 0; i < 8; i++) begin
+      tx_scale[i] = 1.0;
+    end
+    set_skew(0.125);
+    skp_interval = 16;
+    run_limit_ns = $realtime + 50000.0 + 6000.0 * 80;
+    link_up(rate);
+    failed = 0;
+    cases = 0;
+    unsent_most = 0;
+    unseen_total = 0;
+    left_any = 8'h00;
+
+    for (int length = 1; length <= 5; length++) begin
+      for (int position = 0; position < 4; position++) begin
+        for (int variant = 0; variant < 4; variant++) begin
+          pattern = "whole";
+          if (variant % 2 == 1) begin
+            pattern = "broken symbol by lane";
+            for (int i = 0; i < 8; i++) begin
+              lane_flip_bit[i] = behind_flip_bit(i, cases);
+              pattern = {pattern, (lane_flip_bit[i] < 0) ? " -" : $sformatf(" %0d", lane_flip_bit[i] / 10)};
+            end
+          end
+          idle_ns = (variant < 2) ? 1000.0 : 5.0;
+          label = $sformatf("%0d SKP, COM in symbol %0d, EIOS %s, rx_idle %0.0f ns", length, position, pattern,
+                            idle_ns);
+          errors_before = error_count;
+          end_behind_skp(label, length, position, idle_ns, unsent, left_mask, unseen);
+          cases++;
+          failed += (error_count > errors_before) ? 1 : 0;
+          unsent_most = (unsent > unsent_most) ? unsent : unsent_most;
+          unseen_total += $countones(unseen);
+          left_any |= left_mask;
+          $display("%t case %0d of 80 (%s): %s", $realtime, cases, label,
+                   (error_count > errors_before) ? "FAIL" : "pass");
+        end
+      end
+    end
+    $display("FIGURE %s_failed_cases %0d", requested_name, failed);
+    $display("FIGURE %s_unsent_symbols %0d", requested_name, unsent_most);
+    $display("FIGURE %s_eios_unseen %0d", requested_name, unseen_total);
+    $display("FIGURE %s_left_mask %b", requested_name, left_any);
+    go_idle(1'b1);
+  endtask
+
+  initial forever begin
+    wait (requested_run == 72);
+    run_eios_behind_skp();
+    requested_run = 0;
+  end
+
   // Reset values, access types and the four-phase port.
   task automatic run_registers();
     logic [31:0] value;
@@ -5507,6 +5691,7 @@ module cobh_rtm_tb;
       "drain_reset", "forward_reset": return 52;
       "eios_lost_lane": return 53;
       "eios_broken_lane", "eios_broken_early_idle": return 71;
+      "eios_behind_skp_2g5", "eios_behind_skp_5g": return 72;
       "rate_change_fails", "rate_lowest_common", "rate_narrow_link", "rate_field_error", "power_on_relock": return rate_run_number(name);
       "rate_hunt_drain_done", "rate_hunt_idle_line": return rate_run_number(name);
       default: return 0;
diff --git a/tb/phy_lane_model.sv b/tb/phy_lane_model.sv
index c8583f8..a7a766c 100644
--- a/tb/phy_lane_model.sv
+++ b/tb/phy_lane_model.sv
@@ -360,6 +360,7 @@ module phy_lane_model
     logic [511:0] bits;
     int length;
     int junk;
+    int flip;
     logic mine;
     logic [22:0] lfsr;
     logic rd;
@@ -413,20 +414,27 @@ module phy_lane_model
       unit.dont_care = 1'b1;
     end
     // flip one line bit of the unit, or send zeros in its place
+    flip = -1;
     if (mine && step.fault == FAULT_FLIP) begin
-      bits[step.spread] = !bits[step.spread];
+      flip = int'(step.spread);
+    end
+    if (mine && step.fault == FAULT_FLIP_EACH) begin
+      flip = lane_flip_bit[LANE];
+    end
+    if (flip >= 0) begin
+      bits[flip] = !bits[flip];
       unit.dont_care = 1'b1;
     end
 
     // keep a broken EIOS in the check, as received at 128b/130b
-    if (mine && step.fault == FAULT_FLIP && unit.kind == UNIT_EIOS && broken_eios_checked[LANE]) begin
+    if (flip >= 0 && unit.kind == UNIT_EIOS && broken_eios_checked[LANE]) begin
       if (uses_8b10b(step.rate)) begin
         unit.dont_care = 1'b0;
         broken_index = int'(unit.index);
-        broken_symbol = int'(step.spread) / 10;
-      end else if (step.spread >= 2) begin
+        broken_symbol = flip / 10;
+      end else if (flip >= 2) begin
         unit.dont_care = 1'b0;
-        unit.sym[step.spread - 2] = !unit.sym[step.spread - 2];
+        unit.sym[flip - 2] = !unit.sym[flip - 2];
       end
     end
     if (mine && step.fault == FAULT_ZERO) begin
diff --git a/tb/rtm_tb_pkg.sv b/tb/rtm_tb_pkg.sv
index d8581b3..6ebc17e 100644
--- a/tb/rtm_tb_pkg.sv
+++ b/tb/rtm_tb_pkg.sv
@@ -26,6 +26,7 @@ package rtm_tb_pkg;
   localparam logic [3:0] FAULT_FLIP      = 4'd6;
   localparam logic [3:0] FAULT_ZERO      = 4'd7;
   localparam logic [3:0] FAULT_RATE_ID   = 4'd8;
+  localparam logic [3:0] FAULT_FLIP_EACH = 4'd9;
 
   // 8b/10b symbols
   localparam logic [7:0] SYM_COM = 8'hBC;
@@ -105,6 +106,9 @@ package rtm_tb_pkg;
   int          unsent_symbols [LANES] = '{default: 0};
   int          tail_zero_bits [LANES] = '{default: 0};
 
+  // line bit that FAULT_FLIP_EACH flips on each lane, none where negative
+  int          lane_flip_bit [LANES] = '{default: -1};
+
   logic        window_open = 1'b0;
   realtime     offer_start = 0.0;
   realtime     offer_end = 0.0;
