diff --git a/tb/cobh_rtm_tb.sv b/tb/cobh_rtm_tb.sv
index 031eda1..6adea68 100644
--- a/tb/cobh_rtm_tb.sv
+++ b/tb/cobh_rtm_tb.sv
@@ -3869,6 +3869,173 @@ module cobh_rtm_tb;
     requested_run = 0;
   end
 
+  // EIOS broken by a line error
+
+  function automatic string rate_label(input logic [2:0] rate);
+    case (rate)
+      3'd0: return "2g5";
+      3'd1: return "5g";
+      3'd2: return "8g";
+      3'd3: return "16g";
+      default: return "32g";
+    endcase
+  endfunction
+
+  // End the stream with an EIOS that has one line bit flipped on the lanes in
+  // broken (its COM at 8b/10b, symbol 0 at 128b/130b), after four TS1 that ask
+  // for rate target where it differs from the current rate, and after data
+  // otherwise. Each PHY raises rx_idle idle_ns[i] after its line goes idle.
+  // Every lane must forward its stream whole up to and including its EIOS,
+  // broken or not, and then go idle with no zeros and no underrun. The ports
+  // then train again at the new rate.
+  task automatic end_with_broken_eios(input string label, input logic [7:0] broken, input real idle_ns [8],
+                                      input logic [2:0] target);
+    logic [31:0] errors;
+    logic [7:0] short_lanes;
+    logic [7:0] zero_lanes;
+    int unsent;
+    int zeros;
+    string step;
+    string preceding;
+
+    preceding = "data";
+    if (target != stream_rate) begin
+      preceding = "ts1";
+    end
+    step = $sformatf("%s_%s_%s", label, rate_label(stream_rate), preceding);
+    $display("%t %s: EIOS broken on lanes %b, rx_idle %0.0f to %0.0f ns after the line goes idle", $realtime, step,
+             broken, idle_ns[0], idle_ns[7]);
+    reg_read(REG_ERRORS, errors);
+    reg_write(REG_ERRORS, errors);
+    for (int i = 0; i < 8; i++) begin
+      idle_delay_ns[i] = idle_ns[i];
+      unsent_symbols[i] = 0;
+      tail_zero_bits[i] = 0;
+    end
+    broken_eios_checked = 16'(broken);
+
+    // send TS1 or data, then the EIOS with the flipped bit
+    if (target != stream_rate) begin
+      train_rate_id = rate_id(target, 1'b1);
+      for (int k = 0; k < 4; k++) begin
+        push_kind(UNIT_TS1);
+      end
+    end
+    fault_kind = FAULT_FLIP;
+    fault_bit = uses_8b10b(stream_rate) ? 0 : 2;
+    fault_lanes = broken;
+    fault_units = 1;
+    go_idle(1'b1);
+
+    // check every lane's end of stream and ERRORS
+    short_lanes = 8'h00;
+    zero_lanes = 8'h00;
+    unsent = 0;
+    zeros = 0;
+    for (int i = 0; i < 8; i++) begin
+      if (unsent_symbols[i] > 0) begin
+        short_lanes[i] = 1'b1;
+        report_error($sformatf("%s: lane %0d stopped %0d symbols before the end of its %s EIOS, expected its whole stream",
+                               step, i, unsent_symbols[i], broken[i] ? "broken" : "whole"));
+      end
+      if (tail_zero_bits[i] >= 32) begin
+        zero_lanes[i] = 1'b1;
+        report_error($sformatf("%s: lane %0d sent %0d bits of zeros after its %s EIOS, expected tx_idle at once",
+                               step, i, tail_zero_bits[i], broken[i] ? "broken" : "whole"));
+      end
+      unsent = (unsent_symbols[i] > unsent) ? unsent_symbols[i] : unsent;
+      if (zero_lanes[i] && tail_zero_bits[i] > zeros) begin
+        zeros = tail_zero_bits[i];
+      end
+    end
+    reg_read(REG_ERRORS, errors);
+    if ((errors & TRAFFIC_ERRORS) != 0) begin
+      report_error($sformatf("%s: ERRORS reads %h, tx_underrun on lanes %b, rx_overflow on lanes %b, expected neither",
+                             step, errors, errors[15:8], errors[7:0]));
+    end
+    $display("FIGURE %s_short_lanes %b", step, short_lanes);
+    $display("FIGURE %s_unsent_symbols %0d", step, unsent);
+    $display("FIGURE %s_zero_lanes %b", step, zero_lanes);
+    $display("FIGURE %s_zero_bits %0d", step, zeros);
+    $display("FIGURE %s_errors %h", step, errors);
+
+    // train again, at the new rate after TS1
+    broken_eios_checked = 16'h0000;
+    for (int i = 0; i < 8; i++) begin
+      idle_delay_ns[i] = 0.0;
+    end
+    if (target != stream_rate) begin
+      wait_rate(target, 10000.0);
+      stream_rate = target;
+      set_clock_rate(target);
+      #100.0;
+    end else begin
+      #300.0;
+    end
+    train(3, 10000.0);
+    #500.0;
+  endtask
+
+  // Lane 0's EIOS broken at every rate, after data and after TS1 that change
+  // the rate, with rx_idle 1 us after idle at 8b/10b and 300 ns at 128b/130b
+  task automatic run_eios_broken_lane();
+    real idle_ns [8];
+
+    rx_scale = 1.0;
+    for (int i = 0; i < 8; i++) begin
+      tx_scale[i] = 1.0;
+    end
+    set_skew(0.125);
+    skp_interval = 16;
+    link_up(3'd0);
+    for (int rate = 0; rate <= 4; rate++) begin
+      for (int i = 0; i < 8; i++) begin
+        idle_ns[i] = uses_8b10b(3'(rate)) ? 1000.0 : 300.0;
+      end
+      end_with_broken_eios(requested_name, 8'h01, idle_ns, 3'(rate));
+      if (rate < 4) begin
+        end_with_broken_eios(requested_name, 8'h01, idle_ns, 3'(rate + 1));
+      end
+    end
+    go_idle(1'b1);
+  endtask
+
+  // EIOS broken on lanes 0, 3 and 6 at 32 GT/s with rx_idle 5 to 35 ns after
+  // idle: the same on every lane, then spread over the lanes both ways
+  task automatic run_eios_broken_early_idle();
+    real idle_ns [8];
+
+    rx_scale = 1.0;
+    for (int i = 0; i < 8; i++) begin
+      tx_scale[i] = 1.0;
+    end
+    set_skew(0.125);
+    skp_interval = 16;
+    link_up(3'd4);
+    for (int pass = 0; pass < 4; pass++) begin
+      for (int i = 0; i < 8; i++) begin
+        case (pass)
+          0: idle_ns[i] = 5.0;
+          1: idle_ns[i] = 35.0;
+          2: idle_ns[i] = 5.0 + 30.0 * i / 7.0;
+          default: idle_ns[i] = 35.0 - 30.0 * i / 7.0;
+        endcase
+      end
+      end_with_broken_eios($sformatf("%s_%0d", requested_name, pass), 8'h49, idle_ns, 3'd4);
+    end
+    go_idle(1'b1);
+  endtask
+
+  initial forever begin
+    wait (requested_run == 71);
+    if (requested_name == "eios_broken_lane") begin
+      run_eios_broken_lane();
+    end else begin
+      run_eios_broken_early_idle();
+    end
+    requested_run = 0;
+  end
+
   // Reset values, access types and the four-phase port.
   task automatic run_registers();
     logic [31:0] value;
@@ -5180,6 +5347,7 @@ module cobh_rtm_tb;
       "idle_peer_target": return 51;
       "drain_reset", "forward_reset": return 52;
       "eios_lost_lane": return 53;
+      "eios_broken_lane", "eios_broken_early_idle": return 71;
       "rate_change_fails", "rate_lowest_common", "rate_narrow_link", "rate_field_error", "power_on_relock": return rate_run_number(name);
       "rate_hunt_drain_done", "rate_hunt_idle_line": return rate_run_number(name);
       default: return 0;
diff --git a/tb/eco4_runs.mk b/tb/eco4_runs.mk
index 2c4b34e..3151caa 100644
--- a/tb/eco4_runs.mk
+++ b/tb/eco4_runs.mk
@@ -15,7 +15,7 @@ ECO4_RUN_DIR = $(BUILD)/tb_eco4/$(subst /,_,$(ECO4_RUN_TB))$(subst /,_,$(ECO4_RU
 # The single-block bench: the runs that release 1.4 adds, those of release 1.3, and the sign-off list
 ECO4_BENCH_FILES = $(addprefix $(ECO4_RUN_TB)/,rtm_tb_pkg.sv bench_clock.sv phy_lane_model.sv register_host.sv \
   peer_block_model.sv cobh_rtm_tb.sv)
-ECO4_CASES_EIOS :=
+ECO4_CASES_EIOS := eios_broken_lane eios_broken_early_idle
 ECO4_CASES_SKP :=
 ECO4_CASES_PAIR :=
 ECO4_CASES_1_3 := skp_line_error_5 skp_line_error_8 skp_line_error_32 lane_lost_5 lane_lost_32 idle_peer_target \
diff --git a/tb/phy_lane_model.sv b/tb/phy_lane_model.sv
index 9c96814..e5eebfc 100644
--- a/tb/phy_lane_model.sv
+++ b/tb/phy_lane_model.sv
@@ -55,6 +55,7 @@ module phy_lane_model
   logic                  bus_valid;
   logic                  starved;
   int                    quiet_words;
+  realtime               quiet_start;
   realtime               rx_last_edge;
   real                   rx_last_interval;
   real                   rx_word_ns;
@@ -78,6 +79,10 @@ module phy_lane_model
   longint                stream_start_bit;
   int                    eios_trailing;
 
+  // kept broken 8b/10b EIOS and its broken symbol
+  int                    broken_index = -1;
+  int                    broken_symbol = 0;
+
   initial begin
     rx_queue = '0;
     rx_fill = 0;
@@ -89,6 +94,7 @@ module phy_lane_model
     bus_valid = 1'b0;
     starved = 1'b0;
     quiet_words = IDLE_DETECT_WORDS;
+    quiet_start = -1.0e9;
     rx_last_edge = 0.0;
     rx_last_interval = 0.0;
     rx_word_ns = 0.0;
@@ -411,11 +417,26 @@ module phy_lane_model
       bits[step.spread] = !bits[step.spread];
       unit.dont_care = 1'b1;
     end
+
+    // keep a broken EIOS in the check, as received at 128b/130b
+    if (mine && step.fault == FAULT_FLIP && unit.kind == UNIT_EIOS && broken_eios_checked[LANE]) begin
+      if (uses_8b10b(step.rate)) begin
+        unit.dont_care = 1'b0;
+        broken_index = int'(unit.index);
+        broken_symbol = int'(step.spread) / 10;
+      end else if (step.spread >= 2) begin
+        unit.dont_care = 1'b0;
+        unit.sym[step.spread - 2] = !unit.sym[step.spread - 2];
+      end
+    end
     if (mine && step.fault == FAULT_ZERO) begin
       bits = '0;
       unit.dont_care = 1'b1;
     end
     unit.start_bit = rx_bit_base + rx_fill;
+    if (check_state == CHECK_IDLE) begin
+      unsent_symbols[LANE] += int'(unit.nsym);
+    end
     if (unit.kind == UNIT_SKP) begin
       set_queued.push_back(int'(unit.set));
       set_first_bit.push_back(unit.start_bit);
@@ -463,8 +484,15 @@ module phy_lane_model
 
     // A port leaving electrical idle starts again at negative disparity.
     if (idle_word) begin
+      if (quiet_words == 0) begin
+        quiet_start = $realtime;
+      end
       rx_data <= '0;
-      rx_idle <= quiet_words >= IDLE_DETECT_WORDS;
+      if (idle_delay_ns[LANE] > 0.0) begin
+        rx_idle <= $realtime - quiet_start > idle_delay_ns[LANE] - 0.001;
+      end else begin
+        rx_idle <= quiet_words >= IDLE_DETECT_WORDS;
+      end
       quiet_words++;
       rx_rd = 1'b0;
       bus_valid = 1'b0;
@@ -844,6 +872,49 @@ module phy_lane_model
     return 0;
   endfunction
 
+  // Accept a broken 8b/10b unit with any valid code in place of its broken
+  // symbol. The transmitter re-encodes whatever the decoder made of the code
+  // error, so only the disparity of that code is followed.
+  function automatic logic match_broken_symbol(input unit_t unit);
+    logic [9:0] code;
+    logic [9:0] sent;
+    logic rd;
+    logic good;
+    int length;
+
+    length = 10 * int'(unit.nsym);
+    if (tx_fill < length) begin
+      return 1'b0;
+    end
+    rd = tx_rd;
+    good = 1'b1;
+    for (int s = 0; s < int'(unit.nsym); s++) begin
+      sent = tx_queue[10 * s +: 10];
+      if (s == broken_symbol) begin
+        case ($countones(sent))
+          4: rd = 1'b0;
+          5: ;
+          6: rd = 1'b1;
+          default: good = 1'b0;
+        endcase
+      end else begin
+        code = encode_symbol(unit.sym[8*s +: 8], unit.ctl[s], rd);
+        good &= sent == code;
+      end
+    end
+    if (!good) begin
+      report_error($sformatf("lane %0d: broken EIOS (unit %0d) transmitted as %h, expected any code in symbol %0d %s",
+                             LANE, unit.index, tx_queue[39:0], broken_symbol, "and IDL in the others"));
+      check_state = CHECK_LOST;
+      return 1'b0;
+    end
+    tx_rd = rd;
+    broken_index = -1;
+    accept(unit, length, 0, -1);
+    void'(history.pop_front());
+    return 1'b1;
+  endfunction
+
   // Match the unit at the head of the history, with any edit that the rules allow.
   function automatic logic match_head(input logic final_bits);
     unit_t unit;
@@ -860,6 +931,10 @@ module phy_lane_model
       return 1'b0;
     end
 
+    if (int'(unit.index) == broken_index && uses_8b10b(unit.rate)) begin
+      return match_broken_symbol(unit);
+    end
+
     // after a relock or a dropped stretch, look for the unit further on
     if (unit.resync) begin
       for (int offset = 0; offset < tx_fill; offset++) begin
@@ -1034,6 +1109,11 @@ module phy_lane_model
       end
     end
     last_complete[LANE] = (check_state == CHECK_TRACK) && ((tx_queue & low_mask(tx_fill)) == '0);
+    tail_zero_bits[LANE] = last_complete[LANE] ? tx_fill : 0;
+    unsent_symbols[LANE] = 0;
+    foreach (history[k]) begin
+      unsent_symbols[LANE] += int'(history[k].nsym);
+    end
     if (!last_complete[LANE] && !abort_allowed[LANE] && check_state != CHECK_LOST) begin
       report_error($sformatf("lane %0d: %0d bits %h left over when tx_idle rose", LANE, tx_fill, tx_queue[63:0]));
     end
diff --git a/tb/rtm_tb_pkg.sv b/tb/rtm_tb_pkg.sv
index 75151c8..589dedf 100644
--- a/tb/rtm_tb_pkg.sv
+++ b/tb/rtm_tb_pkg.sv
@@ -95,6 +95,16 @@ package rtm_tb_pkg;
   logic [LANES-1:0] drop_lanes = 16'h0000;
   logic [LANES-1:0] history_cut = 16'h0000;
   logic [LANES-1:0] lane_adrift = 16'h0000;
+
+  // broken EIOS runs
+  // A lane in broken_eios_checked must forward its EIOS with the flipped bit
+  // (any symbol in place of the broken one at 8b/10b). idle_delay_ns of 0
+  // keeps the squelch detector's own rx_idle delay.
+  logic [LANES-1:0] broken_eios_checked = 16'h0000;
+  real         idle_delay_ns [LANES] = '{default: 0.0};
+  int          unsent_symbols [LANES] = '{default: 0};
+  int          tail_zero_bits [LANES] = '{default: 0};
+
   logic        window_open = 1'b0;
   realtime     offer_start = 0.0;
   realtime     offer_end = 0.0;
