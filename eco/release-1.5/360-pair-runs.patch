diff --git a/tb/cobh_rtm_pair_tb.sv b/tb/cobh_rtm_pair_tb.sv
index 1f3fb5a..c1583c7 100644
--- a/tb/cobh_rtm_pair_tb.sv
+++ b/tb/cobh_rtm_pair_tb.sv
@@ -96,6 +96,9 @@ module cobh_rtm_pair_tb;
   logic [7:0]  train_rate_id;
   int          train_position;
   int          first_skp_position;
+  int          eieos_period = 4;
+  int          training_skp_period = 8;
+  logic        first_ts_marker = 1'b0;
   int          data_since_skp;
   int          ts_seq;
   int          skp_seq;
@@ -534,11 +537,18 @@ module cobh_rtm_pair_tb;
   function automatic void produce_one();
     case (stream_mode)
       MODE_TRAIN: begin
-        if (!uses_8b10b(stream_rate) && train_position % 4 == 0) begin
+        if (!uses_8b10b(stream_rate) && train_position % eieos_period == 0) begin
           push_kind(UNIT_EIEOS);
-        end else if (uses_8b10b(stream_rate) && train_position % 8 == 7 && train_position >= first_skp_position) begin
+          marker_steps.push_back(schedule_count);
+        end else if (uses_8b10b(stream_rate) && train_position % training_skp_period == training_skp_period - 1
+                     && train_position >= first_skp_position) begin
           push_skp();
+          first_ts_marker = 1'b0;
         end else begin
+          if (first_ts_marker) begin
+            marker_steps.push_back(schedule_count);
+            first_ts_marker = 1'b0;
+          end
           push_kind(UNIT_TS1);
         end
         train_position++;
@@ -566,6 +576,10 @@ module cobh_rtm_pair_tb;
     if (mode == MODE_TRAIN) begin
       train_position = 0;
       marker_steps.delete();
+
+      // At 8b/10b the first TS1 after data follows the last SKP ordered set of
+      // the data, so it is a marker too.
+      first_ts_marker = stream_mode == MODE_DATA && uses_8b10b(stream_rate);
     end
     if (mode == MODE_DATA && stream_mode == MODE_TRAIN && !uses_8b10b(stream_rate)) begin
       sds_due = 1'b1;
@@ -573,6 +587,15 @@ module cobh_rtm_pair_tb;
     stream_mode = mode;
   endfunction
 
+  // Retrain with this many TS1 ahead of the first EIEOS at 128b/130b, or of
+  // the first SKP ordered set at 8b/10b.
+  function automatic void train_after(input int units);
+    int period;
+    set_mode(MODE_TRAIN);
+    period = uses_8b10b(stream_rate) ? training_skp_period : eieos_period;
+    train_position = ((uses_8b10b(stream_rate) ? period - 1 - units : period - units) % period + period) % period;
+  endfunction
+
   // Keep a few steps ahead of the fastest lane.
   initial begin
     int unsigned lead;
@@ -1676,6 +1699,329 @@ module cobh_rtm_pair_tb;
     $display("FIGURE wake_forward_ns %0.1f", wake_forward_ns);
   endtask
 
+  // Both blocks from one marker
+  localparam int RESET_RELOCKS = 10;
+  localparam int SLOW_RESET_RELOCKS = 16;
+  localparam int WAKE_POINTS = 40;
+  localparam int WAKE_STEP_CYCLES = 8;
+  localparam int WAKE_BASE_CYCLES = 40;
+
+  // The ports retrain with an EIEOS before every 32 TS1 at 128b/130b, and
+  // with a SKP ordered set after every 35 TS1 at 8b/10b.
+  localparam int TRAINING_EIEOS_PERIOD = 33;
+  localparam int TRAINING_SKP_PERIOD = 36;
+
+  // A block that is restarted with its partner may need a few more marker
+  // intervals after every lane forwards.
+  localparam int SETTLE_INTERVALS = 4;
+
+  int  relocks_checked;
+  int  marker_splits;
+  int  marker_steps_apart;
+  real marker_gap_ns;
+  int  sets_split;
+
+  function automatic real marker_interval_ns();
+    if (uses_8b10b(stream_rate)) begin
+      return ((TRAINING_SKP_PERIOD - 1) * 16 + 1 + skp_length) * 10.0 * word_period_ns(stream_rate) / 32.0;
+    end
+    return TRAINING_EIEOS_PERIOD * 130.0 * word_period_ns(stream_rate) / 32.0;
+  endfunction
+
+  function automatic int marker_number(input int step);
+    foreach (marker_steps[k]) begin
+      if (marker_steps[k] == step) begin
+        return k;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Wait until every lane of both blocks has started a new stream, and give a
+  // block that is restarted with its partner settle_ns more to start again.
+  // All sixteen lanes must then start at one step.
+  task automatic check_one_marker(input string label, input real timeout_ns, input real settle_ns);
+    realtime deadline;
+    realtime settle_end;
+    logic started;
+    logic same;
+    int step [2];
+    int apart;
+    real gap;
+
+    // wait for every lane, then for one step on all
+    deadline = $realtime + timeout_ns;
+    settle_end = deadline;
+    started = 1'b0;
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
+        settle_end = ($realtime + settle_ns < deadline) ? $realtime + settle_ns : deadline;
+      end
+      same = started;
+      for (int i = 1; i < LANES; i++) begin
+        if (first_index[i] != first_index[0]) begin
+          same = 1'b0;
+        end
+      end
+    end
+    relocks_checked++;
+    if (!started) begin
+      report_error($sformatf("%s: not forwarding on every lane within %0.0f ns", label, timeout_ns));
+      for (int block = 0; block < 2; block++) begin
+        dump_state(block);
+      end
+      finish_run();
+    end
+
+    // compare the lanes of each block, then the blocks
+    for (int block = 0; block < 2; block++) begin
+      step[block] = first_index[8 * block];
+      for (int i = 8 * block + 1; i < 8 * block + 8; i++) begin
+        if (first_index[i] != step[block]) begin
+          report_error($sformatf("%s: lane %0d starts at step %0d, lane %0d at step %0d", label, i, first_index[i],
+                                 8 * block, step[block]));
+        end
+      end
+    end
+    gap = (tx_started[0] > tx_started[8]) ? tx_started[0] - tx_started[8] : tx_started[8] - tx_started[0];
+    $display("%t %s: the leader forwards from step %0d (marker %0d), the follower from step %0d (marker %0d), %0.1f ns apart, relock codes %0d and %0d",
+             $realtime, label, step[LEADER], marker_number(step[LEADER]), step[FOLLOWER],
+             marker_number(step[FOLLOWER]), gap, code_rises[LEADER], code_rises[FOLLOWER]);
+    apart = (step[LEADER] > step[FOLLOWER]) ? step[LEADER] - step[FOLLOWER] : step[FOLLOWER] - step[LEADER];
+    if (apart != 0) begin
+      marker_splits++;
+      report_error($sformatf("%s: the leader forwards the link from step %0d and the follower from step %0d, %0d steps apart",
+                             label, step[LEADER], step[FOLLOWER], apart));
+    end
+    if (apart > marker_steps_apart) begin
+      marker_steps_apart = apart;
+    end
+    if (gap > marker_gap_ns) begin
+      marker_gap_ns = gap;
+    end
+  endtask
+
+  // Every SKP set that left since start must carry one edit on all sixteen lanes.
+  function automatic void check_same_edits(input string label, input realtime start);
+    int set;
+    int edit;
+    int lane;
+
+    for (int count = (skp_seq > SETS) ? skp_seq - SETS : 0; count < skp_seq; count++) begin
+      set = count % SETS;
+      edit = 99;
+      lane = -1;
+      for (int i = 0; i < LANES; i++) begin
+        if (skp_edit[i][set] == 99 || skp_departure[i][set] < start) begin
+          continue;
+        end
+        if (edit == 99) begin
+          edit = skp_edit[i][set];
+          lane = i;
+        end else if (skp_edit[i][set] != edit) begin
+          sets_split++;
+          report_error($sformatf("%s: SKP set %0d edited by %0d on lane %0d and by %0d on lane %0d", label, count, edit,
+                                 lane, skp_edit[i][set], i));
+          break;
+        end
+      end
+    end
+  endfunction
+
+  // Clear ERRORS, because lanes that waited in RELOCK may have overflowed,
+  // then hold traffic with neither block restarting.
+  task automatic hold_traffic(input string label, input real length_ns);
+    logic [31:0] value;
+    realtime start;
+
+    for (int block = 0; block < 2; block++) begin
+      reg_read(block, REG_ERRORS, value);
+      reg_write(block, REG_ERRORS, value);
+    end
+    take_snapshot();
+    start = $realtime;
+    traffic(length_ns);
+    check_same_edits(label, start);
+    for (int block = 0; block < 2; block++) begin
+      check_errors(block, label);
+      reg_read(block, REG_STATE, value);
+      if (value[2:0] != STATE_FORWARD) begin
+        report_error($sformatf("%s: %s STATE %h after the traffic, expected FORWARD", label, block_name(block), value));
+      end
+    end
+    for (int i = 0; i < LANES; i++) begin
+      if (streams[i] != stream_snapshot[i]) begin
+        report_error($sformatf("%s: lane %0d started again after both blocks forwarded", label, i));
+      end
+    end
+  endtask
+
+  function automatic void show_markers();
+    $display("FIGURE relocks %0d", relocks_checked);
+    $display("FIGURE marker_splits %0d", marker_splits);
+    $display("FIGURE marker_steps_apart %0d", marker_steps_apart);
+    $display("FIGURE marker_gap_ns %0.1f", marker_gap_ns);
+    $display("FIGURE skp_sets_split %0d", sets_split);
+  endfunction
+
+  // Hold rx_rst_n of one lane low for three of its rx_clk cycles in FORWARD,
+  // phase_ns after a clock edge, while the ports retrain with this many TS1
+  // ahead of their first EIEOS or SKP ordered set.
+  task automatic rx_reset_relock(input int block, input int lane, input int units, input real phase_ns);
+    string label;
+    string first;
+
+    first = "EIEOS";
+    if (uses_8b10b(stream_rate)) begin
+      first = "SKP ordered set";
+    end
+    label = $sformatf("%s lane %0d, %0d TS1 before the first %s", block_name(block), lane, units, first);
+    take_snapshot();
+    abort_allowed = '1;
+    code_rises = '{0, 0};
+    @(posedge rx_clk[lane]);
+    #(phase_ns);
+    $display("%t %s: receive reset", $realtime, label);
+    rx_rst_n[8 * block + lane] = 1'b0;
+    train_after(units);
+    repeat (3) begin
+      @(posedge rx_clk[lane]);
+    end
+    #(phase_ns);
+    rx_rst_n[8 * block + lane] = 1'b1;
+
+    // both blocks from one marker, then traffic
+    check_one_marker(label, 20000.0 + SETTLE_INTERVALS * marker_interval_ns(), SETTLE_INTERVALS * marker_interval_ns());
+    abort_allowed = '0;
+    set_mode(MODE_DATA);
+    hold_traffic(label, uses_8b10b(stream_rate) ? 3000.0 : 1000.0);
+  endtask
+
+  // A receive reset of one lane of one block at 32 GT/s, repeated with the
+  // lane, the phase of the reset and the place of the first EIEOS swept. The
+  // reset block sends the relock code, and whether its lanes or its partner's
+  // take the first EIEOS, both blocks must forward the link from one marker.
+  task automatic run_rx_reset(input int block);
+    set_offset(chosen_offset((block == LEADER) ? -4.0 : 4.0));
+    skp_interval = 16;
+    link_up(3'd4);
+    show_offset();
+    set_ppm(chosen_ppm(3000));
+    eieos_period = TRAINING_EIEOS_PERIOD;
+    traffic(1000.0);
+    for (int relock = 0; relock < RESET_RELOCKS; relock++) begin
+      rx_reset_relock(block, (4 + 3 * relock) % 8, TRAINING_EIEOS_PERIOD * relock / RESET_RELOCKS,
+                      0.25 * (relock % 4));
+    end
+    eieos_period = 4;
+    show_markers();
+  endtask
+
+  // The same at 2.5 GT/s, alternately in each block, where the markers are the
+  // first TS1 after each SKP ordered set of the training.
+  task automatic run_rx_reset_8b10b();
+    watchdog_ns = 400000.0;
+    set_offset(chosen_offset(6.0));
+    skp_interval = 64;
+    link_up(3'd0);
+    show_offset();
+    set_ppm(chosen_ppm(-3000));
+    training_skp_period = TRAINING_SKP_PERIOD;
+    traffic(2000.0);
+    for (int relock = 0; relock < SLOW_RESET_RELOCKS; relock++) begin
+      rx_reset_relock(relock % 2, (4 + 3 * (relock / 2)) % 8, 9 * relock % (TRAINING_SKP_PERIOD - 1),
+                      1.6 * (relock % 8));
+    end
+    training_skp_period = 8;
+    show_markers();
+  endtask
+
+  // Both blocks wait in IDLE at 32 GT/s with target 16 GT/s while the line
+  // leaves electrical idle at 16 GT/s with rx_idle held. The other direction
+  // then shows drain_done, both blocks change rate in IDLE, and their lanes
+  // lock on the next EIEOS. rx_idle of all sixteen lanes falls point times
+  // WAKE_STEP_CYCLES after that, so both blocks enter RELOCK in one cycle.
+  // The follower's stream is 8 ns behind the leader's, more than a step, and
+  // the points span more than an EIEOS interval, so at least one point makes
+  // the lanes ready while an EIEOS has reached one block and not the other.
+  task automatic wake_after_change(input int point);
+    string label;
+    realtime deadline;
+    logic started;
+    int marker;
+    longint anchor;
+
+    label = $sformatf("wake point %0d", point);
+    idle_forced = '1;
+    abort_allowed = '1;
+    stream_rate = 3'd3;
+    set_clock_rate(3'd3);
+    code_rises = '{0, 0};
+    eieos_period = TRAINING_EIEOS_PERIOD;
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
+    // change rate in IDLE, then anchor on the next EIEOS
+    hold_peers(1'b0, 3'd3);
+    wait_rate(3'd3, 1000.0);
+    marker = marker_steps.size();
+    while (marker_steps.size() <= marker || lane_pointer[0] <= marker_steps[marker]) begin
+      @(posedge core_clk);
+    end
+    anchor = core_cycle;
+
+    // wake both blocks together
+    at_cycle(anchor + WAKE_BASE_CYCLES + point * WAKE_STEP_CYCLES);
+    idle_forced = '0;
+    $display("%t %s: rx_idle falls %0d cycles after marker %0d, phy_rate %0d and %0d", $realtime, label,
+             core_cycle - anchor, marker, phy_rate[0], phy_rate[8]);
+
+    check_one_marker(label, 20000.0, SETTLE_INTERVALS * marker_interval_ns());
+    abort_allowed = '0;
+    eieos_period = 4;
+    set_mode(MODE_DATA);
+    hold_traffic(label, 600.0);
+  endtask
+
+  task automatic run_wake_rate_sweep();
+    watchdog_ns = 900000.0;
+    set_offset(chosen_offset(8.0));
+    link_up(3'd4);
+    show_offset();
+    reg_write(LEADER, REG_RELOCK_TIMEOUT, 32'(WAKE_TIMEOUT));
+    reg_write(FOLLOWER, REG_RELOCK_TIMEOUT, 32'(WAKE_TIMEOUT));
+    wake_garble = 1'b1;
+    for (int point = 0; point < WAKE_POINTS; point++) begin
+      drain_for_16g();
+      wake_after_change(point);
+      back_to_32g();
+    end
+    wake_garble = 1'b0;
+    lane_garbage = '0;
+    show_markers();
+  endtask
+
   // Count the rises of each block's relock code.
   int         code_rises [2] = '{0, 0};
   logic [1:0] code_last [2] = '{2'b00, 2'b00};
@@ -1780,6 +2126,10 @@ module cobh_rtm_pair_tb;
       "pair_lead_relock", "pair_follow_relock": run_relock_alone((test_name == "pair_lead_relock") ? LEADER : FOLLOWER);
       "pair_wake_leader_first", "pair_wake_follower_first":
         run_wake_apart((test_name == "pair_wake_leader_first") ? LEADER : FOLLOWER);
+      "pair_rx_reset_leader", "pair_rx_reset_follower":
+        run_rx_reset((test_name == "pair_rx_reset_leader") ? LEADER : FOLLOWER);
+      "pair_rx_reset_8b10b": run_rx_reset_8b10b();
+      "pair_wake_rate_sweep": run_wake_rate_sweep();
       default: report_error($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
