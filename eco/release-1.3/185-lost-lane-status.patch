diff --git a/model/top.py b/model/top.py
index f09a685..a9d58de 100644
--- a/model/top.py
+++ b/model/top.py
@@ -95,6 +95,7 @@ class Sequencer:
     partner_code: int = 0
     lost: int = 0
     lost_cycles: dict = field(default_factory=dict)
+    stale: int = 0
     skp_control: skp.SkpControl = field(default_factory=lambda: skp.SkpControl(CREDITS))
 
     @property
@@ -220,6 +221,7 @@ class Sequencer:
         if self.state not in (REFILL, FORWARD):
             self.lost = 0
             self.lost_cycles = {}
+            self.stale = 0
 
         all_eios = all(lanes[i].eios or lanes[i].rx_idle for i in active)
         if self.state == RELOCK:
@@ -302,7 +304,10 @@ class Sequencer:
 
         A lane unlocked without its EIOS or rx_idle has lost words. It leaves
         the mask after the wait of its encoding, unless it is the last active lane.
-        It is back once it is locked again and reports a TS1 or TS2.
+        It is back once it is locked again and reports a TS1 or TS2 after the
+        flush that cleared its status, since a lane that locks again inside the
+        wait still shows the training before FORWARD. The top flushes a lane
+        outside the mask while it is unlocked or stale.
         """
         wait = LOSS_CYCLES_10 if is_8b10b(self.rate) else LOSS_CYCLES_130
         back = False
@@ -311,11 +316,17 @@ class Sequencer:
             if self.active & bit and (lane.eios or lane.rx_idle):
                 self.lost &= ~bit
                 self.lost_cycles.pop(i, None)
-            elif self.lost & bit and lane.locked and lane.ts:
+                self.stale &= ~bit
+            elif self.lost & bit and lane.locked and lane.ts and not self.stale & bit:
                 back = True
             elif self.active & bit and not lane.locked:
                 self.lost |= bit
+                self.stale |= bit
                 self.lost_cycles[i] = self.lost_cycles.get(i, 0) + 1
+            elif self.active & self.lost & bit:
+                self.lost_cycles[i] += 1
+            if not self.active & bit and not lane.ts:
+                self.stale &= ~bit
         leaving = sum(1 << i for i in self._lanes(self.active & self.lost) if self.lost_cycles[i] > wait)
         if self.active & ~leaving:
             self.active &= ~leaving
diff --git a/rtl/top/cobh_rtm.sv b/rtl/top/cobh_rtm.sv
index a66576a..4a3eea5 100644
--- a/rtl/top/cobh_rtm.sv
+++ b/rtl/top/cobh_rtm.sv
@@ -217,6 +217,7 @@ module cobh_rtm (
 
   // sequencer, buffer and boundary signals
   logic [7:0]       active;
+  logic [7:0]       stale;
   logic [2:0]       rate;
   logic             lane_flush;
   logic [2:0]       lane_command;
@@ -296,7 +297,7 @@ module cobh_rtm (
     .skp_command(lane_command),
     .rate_in(rate),
     .lane_half(lane_half),
-    .flush(lane_flush || (!active[0] && !lane_status[0][0])),
+    .flush(lane_flush || (!active[0] && (!lane_status[0][0] || stale[0]))),
     .word_in(word_in[0]),
     .level(level[0]),
     .credit(credit[0]),
@@ -350,7 +351,7 @@ module cobh_rtm (
     .skp_command(lane_command),
     .rate_in(rate),
     .lane_half(lane_half),
-    .flush(lane_flush || (!active[1] && !lane_status[1][0])),
+    .flush(lane_flush || (!active[1] && (!lane_status[1][0] || stale[1]))),
     .word_in(word_in[1]),
     .level(level[1]),
     .credit(credit[1]),
@@ -404,7 +405,7 @@ module cobh_rtm (
     .skp_command(lane_command),
     .rate_in(rate),
     .lane_half(lane_half),
-    .flush(lane_flush || (!active[2] && !lane_status[2][0])),
+    .flush(lane_flush || (!active[2] && (!lane_status[2][0] || stale[2]))),
     .word_in(word_in[2]),
     .level(level[2]),
     .credit(credit[2]),
@@ -458,7 +459,7 @@ module cobh_rtm (
     .skp_command(lane_command),
     .rate_in(rate),
     .lane_half(lane_half),
-    .flush(lane_flush || (!active[3] && !lane_status[3][0])),
+    .flush(lane_flush || (!active[3] && (!lane_status[3][0] || stale[3]))),
     .word_in(word_in[3]),
     .level(level[3]),
     .credit(credit[3]),
@@ -512,7 +513,7 @@ module cobh_rtm (
     .skp_command(lane_command),
     .rate_in(rate),
     .lane_half(lane_half),
-    .flush(lane_flush || (!active[4] && !lane_status[4][0])),
+    .flush(lane_flush || (!active[4] && (!lane_status[4][0] || stale[4]))),
     .word_in(word_in[4]),
     .level(level[4]),
     .credit(credit[4]),
@@ -566,7 +567,7 @@ module cobh_rtm (
     .skp_command(lane_command),
     .rate_in(rate),
     .lane_half(lane_half),
-    .flush(lane_flush || (!active[5] && !lane_status[5][0])),
+    .flush(lane_flush || (!active[5] && (!lane_status[5][0] || stale[5]))),
     .word_in(word_in[5]),
     .level(level[5]),
     .credit(credit[5]),
@@ -620,7 +621,7 @@ module cobh_rtm (
     .skp_command(lane_command),
     .rate_in(rate),
     .lane_half(lane_half),
-    .flush(lane_flush || (!active[6] && !lane_status[6][0])),
+    .flush(lane_flush || (!active[6] && (!lane_status[6][0] || stale[6]))),
     .word_in(word_in[6]),
     .level(level[6]),
     .credit(credit[6]),
@@ -674,7 +675,7 @@ module cobh_rtm (
     .skp_command(lane_command),
     .rate_in(rate),
     .lane_half(lane_half),
-    .flush(lane_flush || (!active[7] && !lane_status[7][0])),
+    .flush(lane_flush || (!active[7] && (!lane_status[7][0] || stale[7]))),
     .word_in(word_in[7]),
     .level(level[7]),
     .credit(credit[7]),
@@ -782,6 +783,7 @@ module cobh_rtm (
     .lane_status(lane_status),
     .rx_idle_synced(rx_idle_synced),
     .active(active),
+    .stale(stale),
     .rate(rate),
     .lane_flush(lane_flush),
     .lane_command(lane_command),
diff --git a/rtl/top/link_sequencer.sv b/rtl/top/link_sequencer.sv
index 2640f43..a2c9acc 100644
--- a/rtl/top/link_sequencer.sv
+++ b/rtl/top/link_sequencer.sv
@@ -8,6 +8,7 @@ module link_sequencer (
   input  logic [7:0][15:0] lane_status,
   output logic [7:0]       rx_idle_synced,
   output logic [7:0]       active,
+  output logic [7:0]       stale,
   output logic [2:0]       rate,
   output logic             lane_flush,
   output logic [2:0]       lane_command,
@@ -402,6 +403,21 @@ module link_sequencer (
     end
   end
 
+  // hold a lost lane's status stale until a flush has cleared it
+  // A lane that locks again inside the wait has not been flushed, so its TS bit may
+  // still show the training before FORWARD. It is flushed once it has left the mask,
+  // and only a TS1 or TS2 after that flush restarts the block.
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < 8; k++) begin
+      if (!rst_n || !relock_done || (active[k] && (eios_seen[k] || rx_idle_synced[k]))
+          || (!active[k] && !ts_seen[k])) begin
+        stale[k] <= 1'b0;
+      end else if (active[k] && !locked[k]) begin
+        stale[k] <= 1'b1;
+      end
+    end
+  end
+
   // register the lanes that leave and a lane that is back
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -411,7 +427,7 @@ module link_sequencer (
       for (int k = 0; k < 8; k++) begin
         leaving[k] <= lost[k] && active[k] && (lost_cycles[k] >= loss_limit);
       end
-      returned <= |(lost & locked & ts_seen & ~eios_seen);
+      returned <= |(lost & locked & ts_seen & ~eios_seen & ~stale);
     end
   end
 
diff --git a/tb/cobh_rtm_tb.sv b/tb/cobh_rtm_tb.sv
index 4d98311..031eda1 100644
--- a/tb/cobh_rtm_tb.sv
+++ b/tb/cobh_rtm_tb.sv
@@ -4816,6 +4816,175 @@ module cobh_rtm_tb;
     go_idle(1'b1);
   endtask
 
+  // Lost line that locks again inside the wait
+
+  localparam int RELOCK_SETS = 4;
+  localparam real RELOCK_WATCH_NS = 4000.0;
+
+  // Send zeros in place of one data word on the lane, so that its aligner
+  // sees four code errors and drops lock, then SKP ordered sets back to back,
+  // whose COMs lock it again within a few receive words.
+  task automatic break_lock(input int lane);
+    desc_t step;
+
+    while (stream_mode != MODE_DATA || data_since_skp < next_interval() - 8) begin
+      #1.0;
+    end
+    while (data_since_skp < next_interval()) begin
+      push_kind(UNIT_DATA);
+      data_since_skp++;
+    end
+    lane_checked[lane] = 1'b0;
+    lane_adrift[lane] = 1'b1;
+    step = new_step(UNIT_DATA, 4);
+    step.fault = FAULT_ZERO;
+    step.lanes = 8'(1 << lane);
+    push_step(step);
+    for (int k = 0; k < RELOCK_SETS; k++) begin
+      push_skp();
+    end
+    data_since_skp = 0;
+  endtask
+
+  // One lane drops lock in L0 data and locks again before the wait has taken
+  // it out of the mask. Its TS status still holds the training before
+  // FORWARD, but the block must go on forwarding the other lanes whole until
+  // the ports retrain, and restart only then.
+  task automatic relock_in_wait(input string label, input string tag, input int lane);
+    logic [31:0] value;
+    logic [7:0] others;
+    int reads;
+    int restarted_reads;
+    int idle_cycles [8];
+    logic lane_left;
+    int first;
+    int last;
+    real widest;
+    realtime deadline;
+
+    others = ~8'(1 << lane);
+    reg_read(REG_ERRORS, value);
+    reg_write(REG_ERRORS, value);
+    take_snapshot();
+    for (int i = 0; i < 8; i++) begin
+      idle_cycles[i] = 0;
+    end
+
+    // break the lock, then watch the ports while they stay in L0
+    break_lock(lane);
+    $display("%t %s: zeros for one word on lane %0d, then %0d SKP ordered sets back to back", $realtime, label,
+             lane, RELOCK_SETS);
+    reads = 0;
+    restarted_reads = 0;
+    lane_left = 1'b0;
+    deadline = $realtime + RELOCK_WATCH_NS;
+    fork
+      while ($realtime < deadline) begin
+        reg_read(REG_STATE, value);
+        reads++;
+        restarted_reads += (value[2:0] != STATE_FORWARD) ? 1 : 0;
+      end
+      while ($realtime < deadline) begin
+        @(posedge core_clk);
+        for (int i = 0; i < 8; i++) begin
+          idle_cycles[i] += tx_idle[i] ? 1 : 0;
+        end
+        lane_left |= tx_idle[lane];
+      end
+    join
+    $display("%t %s: STATE not FORWARD in %0d of %0d reads in L0 after the loss", $realtime, label,
+             restarted_reads, reads);
+    if (restarted_reads != 0) begin
+      report_error($sformatf("%s: STATE left FORWARD in L0 data after lane %0d locked again inside the wait",
+                             label, lane));
+      dump_state();
+    end
+    for (int i = 0; i < 8; i++) begin
+      if (others[i] && idle_cycles[i] != 0) begin
+        report_error($sformatf("%s: lane %0d transmitter idle for %0d core cycles in L0 after lane %0d's loss",
+                               label, i, idle_cycles[i], lane));
+      end
+      if (others[i] && streams[i] != stream_snapshot[i]) begin
+        report_error($sformatf("%s: lane %0d started a new stream in L0 after lane %0d's loss", label, i, lane));
+      end
+    end
+    if (!lane_left) begin
+      report_error($sformatf("%s: lane %0d's transmitter never went idle, so the lane did not leave the mask",
+                             label, lane));
+    end
+
+    // check that only the lost lane saw errors and that it is locked again
+    reg_read(REG_ERRORS, value);
+    $display("%t %s: ERRORS %h in L0 after the loss", $realtime, label, value);
+    if ((value & TRAFFIC_ERRORS & ~(32'h0101 << lane)) != 0) begin
+      report_error($sformatf("%s: ERRORS reads %h: the other lanes overflowed or ran empty", label, value));
+    end
+    if (!value[16 + lane]) begin
+      report_error($sformatf("%s: ERRORS reads %h: lane %0d's decoder never saw the zeros", label, value, lane));
+    end
+    reg_write(REG_ERRORS, value);
+    reg_expect(REG_LANE_LOCK, 32'hFF, 32'hFF);
+
+    // retrain, which restarts the block
+    abort_allowed = 8'hFF;
+    retrain_in_place(2000.0, 1000.0);
+    deadline = $realtime + 5000.0;
+    while (lane_adrift[lane] && $realtime < deadline) begin
+      #20.0;
+    end
+    if (lane_adrift[lane]) begin
+      report_error($sformatf("%s: lane %0d's stream not found again within 5 us of the retrain", label, lane));
+      dump_state();
+    end
+    #1000.0;
+    abort_allowed = 8'h00;
+    for (int i = 0; i < 8; i++) begin
+      if (others[i] && streams[i] == stream_snapshot[i]) begin
+        report_error($sformatf("%s: lane %0d started no new stream, so the retrain did not restart the block",
+                               label, i));
+      end
+    end
+
+    // check that SKP sets leave every lane together with the same edits
+    clear_edits();
+    reg_read(REG_ERRORS, value);
+    reg_write(REG_ERRORS, value);
+    first = skp_seq + 1;
+    last = first + 12;
+    wait_set_out(0, last + 1, 20000.0);
+    check_departures(label, first, last, widest);
+    $display("FIGURE %s_%s_departure_ns %0.2f", requested_name, tag, widest);
+    check_skp_lanes();
+    check_traffic_errors(TRAFFIC_ERRORS);
+    reg_expect(REG_STATE, 32'h00FF0000, 32'h00FF0007);
+  endtask
+
+  // L0 data at 2.5 GT/s, then at 5 GT/s, with tx_clk 300 ppm slow
+  task automatic run_lane_relock_in_wait();
+    rx_scale = 1.0;
+    for (int i = 0; i < 8; i++) begin
+      tx_scale[i] = 1.0003;
+    end
+    set_skew(0.125);
+    skp_interval = 32;
+    lead_in_extra = 8;
+    link_up(3'd0);
+    lead_in_extra = 0;
+    #1000.0;
+    relock_in_wait("2.5 GT/s", "2g5", 2);
+
+    change_rate(3'd1, 1'b0);
+    #1000.0;
+    relock_in_wait("5 GT/s", "5g", 6);
+    go_idle(1'b1);
+  endtask
+
+  initial forever begin
+    wait (requested_run == 43);
+    run_lane_relock_in_wait();
+    requested_run = 0;
+  end
+
   // Split a list of runs separated by commas.
   function automatic void split_names(input string list);
     int from;
@@ -5007,6 +5176,7 @@ module cobh_rtm_tb;
       "skp_unmatched": return 26;
       "skp_line_error_5", "skp_line_error_8", "skp_line_error_32": return 41;
       "lane_lost_5", "lane_lost_32": return 42;
+      "lane_relock_in_wait": return 43;
       "idle_peer_target": return 51;
       "drain_reset", "forward_reset": return 52;
       "eios_lost_lane": return 53;
diff --git a/tb/eco3_runs.mk b/tb/eco3_runs.mk
index 73e599b..c663188 100644
--- a/tb/eco3_runs.mk
+++ b/tb/eco3_runs.mk
@@ -17,7 +17,7 @@ ECO3_BENCH_FILES = $(addprefix $(ECO3_RUN_TB)/,rtm_tb_pkg.sv bench_clock.sv phy_
   peer_block_model.sv cobh_rtm_tb.sv)
 ECO3_CASES := skp_line_error_5 skp_line_error_8 skp_line_error_32 lane_lost_5 lane_lost_32 idle_peer_target \
   drain_reset forward_reset eios_lost_lane rate_change_fails rate_lowest_common rate_narrow_link rate_field_error \
-  rate_hunt_drain_done rate_hunt_idle_line
+  rate_hunt_drain_done rate_hunt_idle_line lane_relock_in_wait
 
 # Runs that fail on release 1.3's RTL (make bench-eco3-misses): the latency after a
 # reversal of the clock difference, which takes about 35 s
