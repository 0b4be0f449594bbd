diff -ruN a/tb/eco5_runs.mk b/tb/eco5_runs.mk
--- /dev/null
+++ b/tb/eco5_runs.mk
@@ -0,0 +1,134 @@
+# Runs of release 1.5
+# Included from the release Makefile once the sources of release 1.5 are laid in
+# ECO5_SRC. ECO5_RUN_SRC picks the tree of the testbench and ECO5_RUN_RTL the RTL
+# under test, so that a run of release 1.5 can be repeated on release 1.4 with
+# ECO5_RUN_RTL=$(ECO4_SRC)/rtl, where the runs that release 1.5 adds must fail.
+
+ECO5_RUN_SRC ?= $(ECO5_SRC)
+ECO5_RUN_RTL ?= $(ECO5_RUN_SRC)/rtl
+ECO5_RUN_TB = $(ECO5_RUN_SRC)/tb
+ECO5_RUN_SOURCES = $(ECO5_RUN_RTL)/common/rtm_pkg.sv \
+  $(filter-out %/rtm_pkg.sv,$(sort $(wildcard $(ECO5_RUN_RTL)/common/*.sv))) \
+  $(sort $(wildcard $(ECO5_RUN_RTL)/lane/*.sv)) $(sort $(wildcard $(ECO5_RUN_RTL)/top/*.sv)) $(BENCH_MODELS)
+ECO5_RUN_DIR = $(BUILD)/tb_eco5/$(subst /,_,$(ECO5_RUN_TB))$(subst /,_,$(ECO5_RUN_RTL))
+
+# The single-block bench: the runs that release 1.5 adds, those of releases 1.4 and 1.3, and the sign-off list
+ECO5_BENCH_FILES = $(addprefix $(ECO5_RUN_TB)/,rtm_tb_pkg.sv bench_clock.sv phy_lane_model.sv register_host.sv \
+  peer_block_model.sv cobh_rtm_tb.sv)
+ECO5_CASES_EIOS := eios_behind_skp_2g5 eios_behind_skp_5g
+ECO5_CASES_SKP := skp_line_error_x2_slow
+ECO5_CASES_1_4 := eios_broken_lane eios_broken_early_idle skp_lengths_rx_fast skp_lengths_rx_slow
+ECO5_CASES_1_3 := skp_line_error_5 skp_line_error_8 skp_line_error_32 lane_lost_5 lane_lost_32 idle_peer_target \
+  drain_reset forward_reset eios_lost_lane rate_change_fails rate_lowest_common rate_narrow_link rate_field_error \
+  rate_hunt_drain_done rate_hunt_idle_line lane_relock_in_wait
+ECO5_CASES = $(ECO5_CASES_EIOS) $(ECO5_CASES_SKP) $(ECO5_CASES_1_4) $(ECO5_CASES_1_3)
+
+# Runs that fail on release 1.5's RTL (make bench-eco5-misses): the latency after a
+# reversal of the clock difference, which takes about 35 s, and an x2 link whose SKP
+# edits stop for two sets after a line error in the reference lane's first SKP
+ECO5_MISSES := latency_reversal skp_line_error_x2_fast
+ECO5_SIGNOFF_RUNS := workload full_rate skew_tx_fast,skew_tx_slow idle_rate relock_errors no_relock resets \
+  registers rate_8b10b lane_skew skp_cases latency_start,latency_refill
+
+# The pair bench: a leader and a follower block of one x16 direction
+ECO5_PAIR_TOP := cobh_rtm_pair_tb
+ECO5_PAIR_FILES = $(addprefix $(ECO5_RUN_TB)/,rtm_tb_pkg.sv bench_clock.sv phy_lane_model.sv register_host.sv \
+  peer_block_model.sv cobh_rtm_pair_tb.sv)
+PAIR5_RUNS_NEW := pair_rx_reset_follower pair_rx_reset_leader pair_wake_rate_sweep
+PAIR5_RUNS = $(PAIR5_RUNS_NEW) pair_wake_leader_first pair_wake_follower_first pair_ahead pair_behind \
+  pair_back_to_back pair_spacing pair_flush pair_relock pair_lead_relock pair_follow_relock
+
+# Pair runs that fail on release 1.5's RTL (make bench-pair5-misses): receive-domain resets
+# at 2.5 GT/s where the markers of the two blocks come one TS1 and one SKP ordered set apart
+PAIR5_MISSES := pair_rx_reset_8b10b
+
+# The lane partition bench
+ECO5_LANE_RTL = $(ECO5_RUN_RTL)/common/rtm_pkg.sv $(ECO5_RUN_RTL)/common/reset_sync.sv \
+  $(ECO5_RUN_RTL)/common/sync_bit.sv $(sort $(wildcard $(ECO5_RUN_RTL)/lane/*.sv))
+ECO5_LANE_FILES = $(ECO5_RUN_TB)/rtm_lane_tb.sv
+ECO5_LANE_RUNS_1_3 := rx_reset tx_start idle_line header_hunt eieos_flush eieos_after_relock zero_block \
+  eios_broken_idle skp_run_marker status_epoch eios_broken_idle_stream
+ECO5_LANE_RUNS = $(ECO5_LANE_RUNS_1_3)
+
+.PHONY: bench-eco5 bench-eco5-misses bench-eco5-signoff bench-eco5-build bench-pair5 bench-pair5-build bench-pair5-misses \
+  lane-bench-eco5 lane-bench-eco5-build
+
+bench-eco5-build: $(ECO5_RUN_DIR)/single/$(BENCH_TOP)
+
+$(ECO5_RUN_DIR)/single/$(BENCH_TOP): $(ECO5_RUN_SOURCES) $(ECO5_BENCH_FILES)
+	@mkdir -p $(ECO5_RUN_DIR)
+	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(ECO5_RUN_DIR)/single -o $(BENCH_TOP) \
+	  $(ECO5_RUN_SOURCES) $(ECO5_BENCH_FILES) > $(ECO5_RUN_DIR)/single.log 2>&1 \
+	  || (grep "%Error" $(ECO5_RUN_DIR)/single.log | head -20; exit 1)
+
+bench-eco5: BENCH_RUNS = $(ECO5_CASES)
+bench-eco5: bench-eco5-build
+	$(call run_all,$(ECO5_RUN_DIR)/single/$(BENCH_TOP),$(ECO5_RUN_DIR)/logs)
+
+bench-eco5-misses: BENCH_RUNS = $(ECO5_MISSES)
+bench-eco5-misses: bench-eco5-build
+	$(call run_all,$(ECO5_RUN_DIR)/single/$(BENCH_TOP),$(ECO5_RUN_DIR)/logs)
+
+bench-eco5-signoff: BENCH_RUNS = $(ECO5_SIGNOFF_RUNS)
+bench-eco5-signoff: bench-eco5-build
+	$(call run_all,$(ECO5_RUN_DIR)/single/$(BENCH_TOP),$(ECO5_RUN_DIR)/logs)
+
+bench-pair5-build: $(ECO5_RUN_DIR)/pair/$(ECO5_PAIR_TOP)
+
+$(ECO5_RUN_DIR)/pair/$(ECO5_PAIR_TOP): $(ECO5_RUN_SOURCES) $(ECO5_PAIR_FILES)
+	@mkdir -p $(ECO5_RUN_DIR)
+	verilator $(VERILATOR_FLAGS) --top-module $(ECO5_PAIR_TOP) --Mdir $(ECO5_RUN_DIR)/pair -o $(ECO5_PAIR_TOP) \
+	  $(ECO5_RUN_SOURCES) $(ECO5_PAIR_FILES) > $(ECO5_RUN_DIR)/pair.log 2>&1 \
+	  || (grep "%Error" $(ECO5_RUN_DIR)/pair.log | head -20; exit 1)
+
+bench-pair5: BENCH_RUNS = $(PAIR5_RUNS)
+bench-pair5: bench-pair5-build
+	$(call run_all,$(ECO5_RUN_DIR)/pair/$(ECO5_PAIR_TOP),$(ECO5_RUN_DIR)/pair_logs)
+
+bench-pair5-misses: BENCH_RUNS = $(PAIR5_MISSES)
+bench-pair5-misses: bench-pair5-build
+	$(call run_all,$(ECO5_RUN_DIR)/pair/$(ECO5_PAIR_TOP),$(ECO5_RUN_DIR)/pair_logs)
+
+lane-bench-eco5-build: $(ECO5_RUN_DIR)/lane/$(LANE_BENCH_TOP)
+
+$(ECO5_RUN_DIR)/lane/$(LANE_BENCH_TOP): $(ECO5_LANE_RTL) $(ECO5_LANE_FILES)
+	@mkdir -p $(ECO5_RUN_DIR)
+	verilator $(VERILATOR_FLAGS) --top-module $(LANE_BENCH_TOP) --Mdir $(ECO5_RUN_DIR)/lane -o $(LANE_BENCH_TOP) \
+	  $(ECO5_LANE_RTL) $(ECO5_LANE_FILES) > $(ECO5_RUN_DIR)/lane.log 2>&1 \
+	  || (grep "%Error" $(ECO5_RUN_DIR)/lane.log | head -20; exit 1)
+
+lane-bench-eco5: BENCH_RUNS = $(ECO5_LANE_RUNS)
+lane-bench-eco5: lane-bench-eco5-build
+	$(call run_all,$(ECO5_RUN_DIR)/lane/$(LANE_BENCH_TOP),$(ECO5_RUN_DIR)/lane_logs)
+
+# Power-on states: the single-block bench built with random initial values,
+# one run of each power-on run for every seed
+ECO5_POWER_ON_RUNS := power_on_relock
+ECO5_POWER_ON_SEEDS := $(shell seq 1 30)
+
+.PHONY: bench-eco5-power-on bench-eco5-power-on-build
+
+bench-eco5-power-on-build: $(ECO5_RUN_DIR)/power_on/$(BENCH_TOP)
+
+$(ECO5_RUN_DIR)/power_on/$(BENCH_TOP): $(ECO5_RUN_SOURCES) $(ECO5_BENCH_FILES)
+	@mkdir -p $(ECO5_RUN_DIR)
+	verilator $(VERILATOR_FLAGS) --x-initial unique --top-module $(BENCH_TOP) --Mdir $(ECO5_RUN_DIR)/power_on \
+	  -o $(BENCH_TOP) $(ECO5_RUN_SOURCES) $(ECO5_BENCH_FILES) > $(ECO5_RUN_DIR)/power_on.log 2>&1 \
+	  || (grep "%Error" $(ECO5_RUN_DIR)/power_on.log | head -20; exit 1)
+
+bench-eco5-power-on: bench-eco5-power-on-build
+	@mkdir -p $(ECO5_RUN_DIR)/power_on_logs
+	@failed=0; total=0; \
+	for run in $(or $(RUNS),$(ECO5_POWER_ON_RUNS)); do \
+	  for seed in $(ECO5_POWER_ON_SEEDS); do \
+	    log=$(ECO5_RUN_DIR)/power_on_logs/$${run}_$$seed.log; \
+	    $(ECO5_RUN_DIR)/power_on/$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD) \
+	      +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
+	    total=$$((total + 1)); \
+	    if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
+	      result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
+	    printf "%-16s seed %-3s %-5s %s\n" $$run $$seed $$result "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
+	  done; \
+	done; \
+	printf "%d of %d power-on states failed\n" $$failed $$total; \
+	test $$failed -eq 0
