diff --git a/tb/cobh_rtm_pair_tb.sv b/tb/cobh_rtm_pair_tb.sv
index 36f22f7..1f3fb5a 100644
--- a/tb/cobh_rtm_pair_tb.sv
+++ b/tb/cobh_rtm_pair_tb.sv
@@ -77,6 +77,7 @@ module cobh_rtm_pair_tb;
   logic [7:0]  model_word [2][3];
   logic [31:0] rx_data [LANES];
   logic        rx_idle [LANES];
+  logic        line_idle [LANES];
   logic [31:0] tx_data [LANES];
   logic        tx_idle [LANES];
   logic [2:0]  phy_rate [LANES];
@@ -117,6 +118,10 @@ module cobh_rtm_pair_tb;
   logic [31:0] count_start [2];
   logic [31:0] count_end [2];
   int          offset_sign;
+  real         watchdog_ns = 150000.0;
+
+  // rx_idle held at 1 by the bench while the line is already active
+  logic [LANES-1:0] idle_forced = '0;
 
 
   // core and register clocks
@@ -163,11 +168,13 @@ module cobh_rtm_pair_tb;
       .rx_clk(rx_clk[i % 8]),
       .rx_skew_ns(rx_phase[i % 8] + block_delay[i / 8]),
       .rx_data(rx_data[i]),
-      .rx_idle(rx_idle[i]),
+      .rx_idle(line_idle[i]),
       .tx_clk(tx_clk[i % 8]),
       .tx_data(tx_data[i]),
       .tx_idle(tx_idle[i])
     );
+
+    assign rx_idle[i] = line_idle[i] | idle_forced[i];
   end
 
   register_host u_host_leader (
@@ -1127,11 +1134,16 @@ module cobh_rtm_pair_tb;
   endtask
 
   // Take the link through idle at 5 GT/s and retrain with the follower's
-  // receivers reporting idle until the first marker has passed, so that it
-  // relocks and arms one marker after the leader. The training sends 24 TS1
+  // receivers reporting idle until the first marker has passed. The leader
+  // refills on that marker, and the follower, whose lanes arm after it, must
+  // rejoin: both send the relock code once, the leader relocks, and the two
+  // blocks forward the link from the same marker. The training sends 24 TS1
   // before its first SKP ordered set, so that the leader is ready for the
   // first marker.
   task automatic run_relock();
+    realtime deadline;
+    int step [2];
+
     set_offset(chosen_offset(-10.0));
     skp_interval = 64;
     link_up(3'd1);
@@ -1141,9 +1153,10 @@ module cobh_rtm_pair_tb;
     go_idle();
     #300.0;
 
-    $display("%t retrain, the follower a marker later", $realtime);
+    $display("%t retrain, the follower's receivers idle past the first marker", $realtime);
     idle_hold[15:8] = 8'hFF;
     first_skp_position = 24;
+    abort_allowed = '1;
     start_training();
     // A lane model takes a step some words before its bits reach the line, so
     // wait until three TS1 after the marker have been taken.
@@ -1151,20 +1164,43 @@ module cobh_rtm_pair_tb;
       #1.0;
     end
     idle_hold[15:8] = 8'h00;
+
+    // wait for the rejoin, then for the streams that both blocks start after it
+    deadline = $realtime + 20000.0;
+    while ((code_rises[LEADER] == 0 || code_rises[FOLLOWER] == 0) && $realtime < deadline) begin
+      #20.0;
+    end
+    if (code_rises[LEADER] == 0 || code_rises[FOLLOWER] == 0) begin
+      report_error($sformatf("no rejoin within 20 us of the follower's wake: relock codes leader %0d, follower %0d",
+                             code_rises[LEADER], code_rises[FOLLOWER]));
+    end
+    take_snapshot();
     wait_streams(2'b11, 20000.0);
+    abort_allowed = '0;
     set_mode(MODE_DATA);
     first_skp_position = 0;
     #1000.0;
-    $display("%t the leader counts sets from %0d, the follower from %0d", $realtime, first_set(LEADER),
-             first_set(FOLLOWER));
-    if (first_set(FOLLOWER) <= first_set(LEADER)) begin
-      report_error("the follower did not start after the leader");
+
+    // both blocks from one marker
+    for (int block = 0; block < 2; block++) begin
+      step[block] = first_index[8 * block];
+    end
+    $display("%t the leader forwards from step %0d and counts sets from %0d, the follower from step %0d and set %0d",
+             $realtime, step[LEADER], first_set(LEADER), step[FOLLOWER], first_set(FOLLOWER));
+    if (step[LEADER] != step[FOLLOWER]) begin
+      report_error($sformatf("the leader forwards the link from step %0d and the follower from step %0d",
+                             step[LEADER], step[FOLLOWER]));
+    end
+    if (first_set(LEADER) != first_set(FOLLOWER)) begin
+      report_error($sformatf("the leader counts sets from %0d and the follower from %0d", first_set(LEADER),
+                             first_set(FOLLOWER)));
     end
     open_window();
     traffic(12000.0);
     end_run(0);
-    if (code_rises[LEADER] != 0 || code_rises[FOLLOWER] != 0) begin
-      report_error($sformatf("a relock that started in IDLE sent the relock code: leader %0d, follower %0d",
+    $display("%t relock codes: leader %0d, follower %0d", $realtime, code_rises[LEADER], code_rises[FOLLOWER]);
+    if (code_rises[LEADER] != 1 || code_rises[FOLLOWER] != 1) begin
+      report_error($sformatf("one relock code from each block expected, the leader sent %0d and the follower %0d",
                              code_rises[LEADER], code_rises[FOLLOWER]));
     end
   endtask
@@ -1349,6 +1385,297 @@ module cobh_rtm_pair_tb;
     end
   endtask
 
+  // Wake after a rate change in IDLE
+  localparam logic [11:0] REG_RELOCK_TIMEOUT = 12'h00C;
+  localparam logic [2:0] STATE_IDLE = 3'd2;
+  localparam int WAKE_TIMEOUT = 'h2000;
+  localparam real WAKE_PARTNER_NS = 3.0;
+  localparam int WAKE_LEAD_CYCLES = 12;
+
+  // Forwarding is due within the usual relock time and six relock timeouts,
+  // the bound of the rate runs.
+  localparam real WAKE_RELOCK_NS = 4000.0;
+  localparam int WAKE_TIMEOUTS = 6;
+
+  // supported offset between the blocks at 16 GT/s
+  localparam real WAKE_OFFSET_NS = 18.9;
+
+  // Once every lane forwards, a block that started alone has this long to
+  // be restarted with its partner.
+  localparam real WAKE_SETTLE_NS = 2000.0;
+  localparam real WAKE_TRAFFIC_NS = 1500.0;
+
+  longint  core_cycle = 0;
+  logic    wake_garble = 1'b0;
+  realtime tx_started [LANES];
+  int      wake_splits;
+  int      wake_rate_splits;
+  int      wake_steps_apart;
+  real     wake_gap_ns;
+  real     wake_forward_ns;
+
+  always @(posedge core_clk) begin
+    core_cycle <= core_cycle + 1;
+  end
+
+  // The lanes of both blocks share their PHY clocks, so the clocks stay at
+  // the line's rate, and a block whose phy_rate differs gets noise.
+  always @(posedge core_clk) begin
+    if (wake_garble) begin
+      for (int block = 0; block < 2; block++) begin
+        lane_garbage[8 * block +: 8] = (phy_rate[8 * block] != stream_rate) ? 8'hFF : 8'h00;
+      end
+    end
+  end
+
+  for (genvar i = 0; i < LANES; i++) begin : g_tx_start
+    always @(negedge tx_idle[i]) begin
+      tx_started[i] = $realtime;
+    end
+  end
+
+  // Wait for a quarter into a core cycle, clear of both edges.
+  task automatic at_cycle(input longint cycle);
+    while (core_cycle < cycle) begin
+      @(posedge core_clk);
+      #(core_period / 4.0);
+    end
+  endtask
+
+  task automatic hold_peers(input logic hold, input logic [2:0] cap);
+    u_peer_leader.hold_drain = {3{hold}};
+    u_peer_follower.hold_drain = {3{hold}};
+    u_peer_leader.rate_cap = '{cap, cap, cap};
+    u_peer_follower.rate_cap = '{cap, cap, cap};
+  endtask
+
+  // Forward at 32 GT/s, then ask for 16 GT/s and drain with the other
+  // direction still draining, so that both blocks wait in IDLE at 32 GT/s.
+  task automatic drain_for_16g();
+    logic [31:0] state;
+
+    hold_peers(1'b1, 3'd3);
+    #500.0;
+    train_rate_id = rate_id(3'd3, 1'b1);
+    for (int k = 0; k < 4; k++) begin
+      push_kind(UNIT_TS1);
+    end
+    go_idle();
+    #300.0;
+    for (int block = 0; block < 2; block++) begin
+      reg_read(block, REG_STATE, state);
+      if (state[2:0] != STATE_IDLE || state[10:8] != 3'd4 || peer_out[block][3:0] != 4'b1011) begin
+        report_error($sformatf("%s: STATE %h and peer_out %b before the wake, expected IDLE at rate 4 with target 3",
+                               block_name(block), state, peer_out[block]));
+      end
+    end
+  endtask
+
+  // Ask for 32 GT/s, drain, let every peer agree and train at 32 GT/s.
+  task automatic back_to_32g();
+    hold_peers(1'b0, 3'd7);
+    train_rate_id = rate_id(3'd4, 1'b1);
+    for (int k = 0; k < 4; k++) begin
+      push_kind(UNIT_TS1);
+    end
+    go_idle();
+    wait_rate(3'd4, 10000.0);
+    idle_forced = '0;
+    stream_rate = 3'd4;
+    set_clock_rate(3'd4);
+    #100.0;
+    train(10000.0);
+  endtask
+
+  task automatic wake_apart(input int first, input int offset);
+    string label;
+    longint x;
+    realtime woke;
+    realtime deadline;
+    realtime settle_end;
+    logic started;
+    logic same;
+    int step [2];
+    int apart;
+    realtime start [2];
+    real gap;
+    logic [31:0] value;
+
+    label = $sformatf("%s first, d %0d", block_name(first), offset);
+
+    // line active at 16 GT/s, rx_idle still held
+    idle_forced = '1;
+    abort_allowed = '1;
+    stream_rate = 3'd3;
+    set_clock_rate(3'd3);
+    code_rises = '{0, 0};
+    start_training();
+    deadline = $realtime + 2000.0;
+    started = 1'b0;
+    while (!started && $realtime < deadline) begin
+      #10.0;
+      started = 1'b1;
+      for (int i = 0; i < LANES; i++) begin
+        if (line_idle[i] !== 1'b0) begin
+          started = 1'b0;
+        end
+      end
+    end
+    if (!started) begin
+      report_error($sformatf("%s: the line did not leave electrical idle", label));
+    end
+
+    // drain_done of the other direction in cycle x, rx_idle in x + d
+    x = core_cycle + WAKE_LEAD_CYCLES;
+    fork
+      begin
+        at_cycle(x);
+        hold_peers(1'b0, 3'd3);
+      end
+      begin
+        at_cycle(x + offset);
+        woke = $realtime;
+        idle_forced[8 * first +: 8] = 8'h00;
+        #(WAKE_PARTNER_NS);
+        idle_forced[8 * (1 - first) +: 8] = 8'h00;
+      end
+    join
+
+    // A change from IDLE takes phy_rate within 17 cycles.
+    #(20 * core_period);
+    $display("%t %s: peers show drain_done from cycle %0d, the %s's rx_idle fell in cycle %0d, phy_rate %0d and %0d",
+             $realtime, label, x, block_name(first), x + offset, phy_rate[0], phy_rate[8]);
+    if (phy_rate[0] != phy_rate[8]) begin
+      wake_rate_splits++;
+    end
+
+    // Wait until every lane forwards and all sixteen start at one step. A
+    // block that is restarted with its partner may start twice, and its
+    // first stream then ends wherever the flush cuts it.
+    deadline = woke + WAKE_RELOCK_NS + WAKE_TIMEOUTS * WAKE_TIMEOUT * core_period;
+    settle_end = deadline;
+    same = 1'b0;
+    while (!same && $realtime < settle_end) begin
+      #20.0;
+      started = 1'b1;
+      for (int i = 0; i < LANES; i++) begin
+        if (streams[i] == stream_snapshot[i]) begin
+          started = 1'b0;
+        end
+      end
+      if (started && settle_end == deadline) begin
+        settle_end = ($realtime + WAKE_SETTLE_NS < deadline) ? $realtime + WAKE_SETTLE_NS : deadline;
+      end
+      same = started;
+      for (int i = 1; i < LANES; i++) begin
+        if (first_index[i] != first_index[0]) begin
+          same = 1'b0;
+        end
+      end
+    end
+    if (!started) begin
+      report_error($sformatf("%s: not forwarding on every lane %0.0f ns after the first rx_idle fell", label,
+                             deadline - woke));
+      for (int block = 0; block < 2; block++) begin
+        dump_state(block);
+      end
+      finish_run();
+    end
+    abort_allowed = '0;
+
+    for (int block = 0; block < 2; block++) begin
+      step[block] = first_index[8 * block];
+      start[block] = tx_started[8 * block];
+      for (int i = 8 * block + 1; i < 8 * block + 8; i++) begin
+        if (first_index[i] != step[block]) begin
+          report_error($sformatf("%s: lane %0d starts at step %0d, lane %0d at step %0d", label, i, first_index[i],
+                                 8 * block, step[block]));
+        end
+      end
+    end
+    gap = (start[LEADER] > start[FOLLOWER]) ? start[LEADER] - start[FOLLOWER] : start[FOLLOWER] - start[LEADER];
+    $display("%t %s: the leader forwards from step %0d at %t, the follower from step %0d at %t, relock codes %0d and %0d",
+             $realtime, label, step[LEADER], start[LEADER], step[FOLLOWER], start[FOLLOWER], code_rises[LEADER],
+             code_rises[FOLLOWER]);
+    if (step[LEADER] != step[FOLLOWER]) begin
+      wake_splits++;
+      report_error($sformatf("%s: the leader forwards the link from step %0d and the follower from step %0d, %0d blocks apart in the line",
+                             label, step[LEADER], step[FOLLOWER], step[LEADER] - step[FOLLOWER]));
+    end
+    if (gap > WAKE_OFFSET_NS) begin
+      report_error($sformatf("%s: the %s started forwarding %0.1f ns (%0d core cycles) after the %s, beyond the supported offset of %0.1f ns",
+                             label, block_name(start[LEADER] > start[FOLLOWER] ? LEADER : FOLLOWER), gap,
+                             int'(gap / core_period), block_name(start[LEADER] > start[FOLLOWER] ? FOLLOWER : LEADER),
+                             WAKE_OFFSET_NS));
+    end
+    apart = (step[LEADER] > step[FOLLOWER]) ? step[LEADER] - step[FOLLOWER] : step[FOLLOWER] - step[LEADER];
+    if (apart > wake_steps_apart) begin
+      wake_steps_apart = apart;
+    end
+    if (gap > wake_gap_ns) begin
+      wake_gap_ns = gap;
+    end
+    for (int block = 0; block < 2; block++) begin
+      if (start[block] - woke > wake_forward_ns) begin
+        wake_forward_ns = start[block] - woke;
+      end
+    end
+
+    // judge the traffic alone, because lanes may overflow while they wait in RELOCK
+    for (int block = 0; block < 2; block++) begin
+      reg_read(block, REG_ERRORS, value);
+      reg_write(block, REG_ERRORS, value);
+    end
+    take_snapshot();
+    #(WAKE_TRAFFIC_NS);
+    for (int block = 0; block < 2; block++) begin
+      check_errors(block, label);
+      reg_read(block, REG_STATE, value);
+      if (value[2:0] != STATE_FORWARD || value[10:8] != 3'd3 || phy_rate[8 * block] != 3'd3) begin
+        report_error($sformatf("%s: %s STATE %h with phy_rate %0d, expected FORWARD at rate 3", label,
+                               block_name(block), value, phy_rate[8 * block]));
+      end
+    end
+    for (int i = 0; i < LANES; i++) begin
+      if (streams[i] != stream_snapshot[i]) begin
+        report_error($sformatf("%s: lane %0d started again after both blocks forwarded", label, i));
+      end
+    end
+  endtask
+
+  // Both blocks drain at 32 GT/s with target 16 GT/s while the other
+  // direction's blocks hold back drain_done. The line then leaves electrical
+  // idle at 16 GT/s with rx_idle held, the other direction's blocks show
+  // drain_done with target 16 GT/s from cycle x on, and rx_idle of the first
+  // block falls in cycle x + d, its partner's 3 ns later, for d from -6 to 6.
+  // Whatever rate each block took in IDLE, both must forward the link from
+  // the same marker and start within the supported offset of each other, as
+  // blocks that refill together do.
+  task automatic run_wake_apart(input int first);
+    watchdog_ns = 900000.0;
+    wake_splits = 0;
+    wake_rate_splits = 0;
+    wake_steps_apart = 0;
+    wake_gap_ns = 0.0;
+    wake_forward_ns = 0.0;
+    link_up(3'd4);
+    reg_write(LEADER, REG_RELOCK_TIMEOUT, 32'(WAKE_TIMEOUT));
+    reg_write(FOLLOWER, REG_RELOCK_TIMEOUT, 32'(WAKE_TIMEOUT));
+    wake_garble = 1'b1;
+    for (int offset = -6; offset <= 6; offset++) begin
+      drain_for_16g();
+      wake_apart(first, offset);
+      back_to_32g();
+    end
+    wake_garble = 1'b0;
+    lane_garbage = '0;
+    $display("FIGURE wake_rate_splits %0d", wake_rate_splits);
+    $display("FIGURE wake_splits %0d", wake_splits);
+    $display("FIGURE wake_steps_apart %0d", wake_steps_apart);
+    $display("FIGURE wake_start_gap_ns %0.1f", wake_gap_ns);
+    $display("FIGURE wake_forward_ns %0.1f", wake_forward_ns);
+  endtask
+
   // Count the rises of each block's relock code.
   int         code_rises [2] = '{0, 0};
   logic [1:0] code_last [2] = '{2'b00, 2'b00};
@@ -1451,6 +1778,8 @@ module cobh_rtm_pair_tb;
       "pair_flush": run_flush();
       "pair_relock": run_relock();
       "pair_lead_relock", "pair_follow_relock": run_relock_alone((test_name == "pair_lead_relock") ? LEADER : FOLLOWER);
+      "pair_wake_leader_first", "pair_wake_follower_first":
+        run_wake_apart((test_name == "pair_wake_leader_first") ? LEADER : FOLLOWER);
       default: report_error($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
@@ -1458,8 +1787,9 @@ module cobh_rtm_pair_tb;
 
   // watchdog
   initial begin
-    #150000.0;
-    report_error("watchdog: the run did not finish in 150 us");
+    #10.0;
+    #(watchdog_ns - 10.0);
+    report_error($sformatf("watchdog: the run did not finish in %0.0f us", watchdog_ns / 1000.0));
     finish_run();
   end
 
diff --git a/tb/eco4_runs.mk b/tb/eco4_runs.mk
index 53c193e..51fb028 100644
--- a/tb/eco4_runs.mk
+++ b/tb/eco4_runs.mk
@@ -33,7 +33,7 @@ ECO4_SIGNOFF_RUNS := workload full_rate skew_tx_fast,skew_tx_slow idle_rate relo
 ECO4_PAIR_TOP := cobh_rtm_pair_tb
 ECO4_PAIR_FILES = $(addprefix $(ECO4_RUN_TB)/,rtm_tb_pkg.sv bench_clock.sv phy_lane_model.sv register_host.sv \
   peer_block_model.sv cobh_rtm_pair_tb.sv)
-PAIR4_RUNS_NEW :=
+PAIR4_RUNS_NEW := pair_wake_leader_first pair_wake_follower_first
 PAIR4_RUNS = $(PAIR4_RUNS_NEW) pair_ahead pair_behind pair_back_to_back pair_spacing pair_flush pair_relock pair_lead_relock \
   pair_follow_relock
 
