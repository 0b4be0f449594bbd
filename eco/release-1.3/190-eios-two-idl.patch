diff --git a/rtl/lane/lane_tx_path.sv b/rtl/lane/lane_tx_path.sv
index 0bbed34..2072254 100644
--- a/rtl/lane/lane_tx_path.sv
+++ b/rtl/lane/lane_tx_path.sv
@@ -76,9 +76,10 @@ module lane_tx_path (
   end
 
   // End the stream where the FIFO runs empty after an EIOS
-  // The drain can wait long for a lane whose EIOS was lost. At 8b/10b the three IDL
-  // symbols mark the EIOS, because a SKP edit can put its COM behind the COM of
-  // another set in one word, whose tag then names that set.
+  // The drain can wait long for a lane whose EIOS was lost. At 8b/10b the IDL symbols
+  // mark the EIOS, because a SKP edit can put its COM behind the COM of another set in
+  // one word, whose tag then names that set. Two of its three IDL end the stream, as
+  // the receive side takes an EIOS with one IDL broken, and no other set carries IDL.
   always_comb begin
     eios_units = 3'(head_word[38:36] == KIND_EIOS);
     if (mode_8b10b) begin
@@ -99,7 +100,7 @@ module lane_tx_path (
     end
   end
 
-  assign eios_sent = (eios_count >= (mode_8b10b ? 3'd3 : 3'd4));
+  assign eios_sent = (eios_count >= (mode_8b10b ? 3'd2 : 3'd4));
   assign stream_end = eios_sent & !head_valid;
 
   // Scramble or encode
diff --git a/tb/eco3_runs.mk b/tb/eco3_runs.mk
index c663188..d7ef447 100644
--- a/tb/eco3_runs.mk
+++ b/tb/eco3_runs.mk
@@ -37,7 +37,7 @@ ECO3_LANE_RTL = $(ECO3_RUN_RTL)/common/rtm_pkg.sv $(ECO3_RUN_RTL)/common/reset_s
   $(ECO3_RUN_RTL)/common/sync_bit.sv $(sort $(wildcard $(ECO3_RUN_RTL)/lane/*.sv))
 ECO3_LANE_FILES = $(ECO3_RUN_TB)/rtm_lane_tb.sv
 ECO3_LANE_RUNS := rx_reset tx_start idle_line header_hunt eieos_flush eieos_after_relock zero_block \
-  eios_broken_idle skp_run_marker status_epoch
+  eios_broken_idle skp_run_marker status_epoch eios_broken_idle_stream
 
 .PHONY: bench-eco3 bench-eco3-misses bench-eco3-signoff bench-eco3-build bench-pair3 bench-pair3-build lane-bench-eco3 \
   lane-bench-eco3-build
diff --git a/tb/rtm_lane_tb.sv b/tb/rtm_lane_tb.sv
index 6079051..d39d347 100644
--- a/tb/rtm_lane_tb.sv
+++ b/tb/rtm_lane_tb.sv
@@ -928,6 +928,55 @@ module rtm_lane_tb;
     $display("FIGURE eios_failures %0d", bad_cases);
   endtask
 
+  // At 2.5 and 5 GT/s, three data words and then an EIOS word whose IDL
+  // symbol n is a data symbol, as the receive side writes an EIOS with one
+  // IDL broken by a code error, with no word after it. The stream must end
+  // after the EIOS: 160 bits in five tx_data words, tx_idle right after them
+  // and no underrun.
+  task automatic run_eios_broken_idle_stream();
+    logic [2:0] rates [2] = '{RATE_2G5, RATE_5G};
+    logic [39:0] eios;
+    int start_cycles;
+    int data_cycles;
+    int cases;
+    int bad_cases;
+
+    cases = 0;
+    bad_cases = 0;
+    foreach (rates[r]) begin
+      start(rates[r], 1'b0);
+      for (int broken = 1; broken <= 3; broken++) begin
+        eios = {1'b1, 3'd2, 4'hF, 32'h7C7C_7CBC};
+        eios[32 + broken] = 1'b0;
+        eios[8 * broken +: 8] = 8'h4A;
+        #(4.0 * line_period);
+        for (int k = 0; k < 3; k++) begin
+          send_word(data_word(k));
+        end
+        send_word(eios);
+        follow_stream(20, start_cycles, data_cycles);
+        #(4.0 * line_period);
+        $display("%t rate %0d, IDL %0d broken: %0d tx_data words, status[9] %0d", $realtime, rates[r], broken,
+                 data_cycles, status[9]);
+        if (start_cycles < 0) begin
+          report_error($sformatf("rate %0d, IDL %0d broken: the stream did not start", rates[r], broken));
+          bad_cases++;
+        end else if (data_cycles != 5 || status[9] !== 1'b0) begin
+          report_error($sformatf("rate %0d, IDL %0d broken: %0d tx_data words, expected 5, status[9] %0d",
+                                 rates[r], broken, data_cycles, status[9]));
+          bad_cases++;
+        end
+        cases++;
+
+        // flush, so that a stream left open does not run into the next case
+        flush_lane();
+        wait_status(3, 1'b1, 40.0 * line_period, "flush");
+      end
+    end
+    $display("FIGURE eios_stream_cases %0d", cases);
+    $display("FIGURE eios_stream_failures %0d", bad_cases);
+  endtask
+
   // Training at 2.5 and 5 GT/s in which each SKP slot carries short sets
   // back to back before the next TS1, among them COM SKP, COM SKP SKP, COM
   // SKP SKP. For each run of sets and each of the 32 bit offsets of the line
@@ -1195,6 +1244,7 @@ module rtm_lane_tb;
       end
       "zero_block": run_zero_block();
       "eios_broken_idle": run_eios_broken_idle();
+      "eios_broken_idle_stream": run_eios_broken_idle_stream();
       "skp_run_marker": begin
         watchdog_ns = 1000000.0;
         run_skp_run_marker();
