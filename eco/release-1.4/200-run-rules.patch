diff -ruN a/tb/eco4_runs.mk b/tb/eco4_runs.mk
--- /dev/null
+++ b/tb/eco4_runs.mk
@@ -0,0 +1,127 @@
+# Runs of release 1.4
+# Included from the release Makefile once the sources of release 1.4 are laid in
+# ECO4_SRC. ECO4_RUN_SRC picks the tree of the testbench and ECO4_RUN_RTL the RTL
+# under test, so that a run of release 1.4 can be repeated on release 1.3 with
+# ECO4_RUN_RTL=$(ECO3_SRC)/rtl, where the runs that release 1.4 adds must fail.
+
+ECO4_RUN_SRC ?= $(ECO4_SRC)
+ECO4_RUN_RTL ?= $(ECO4_RUN_SRC)/rtl
+ECO4_RUN_TB = $(ECO4_RUN_SRC)/tb
+ECO4_RUN_SOURCES = $(ECO4_RUN_RTL)/common/rtm_pkg.sv \
+  $(filter-out %/rtm_pkg.sv,$(sort $(wildcard $(ECO4_RUN_RTL)/common/*.sv))) \
+  $(sort $(wildcard $(ECO4_RUN_RTL)/lane/*.sv)) $(sort $(wildcard $(ECO4_RUN_RTL)/top/*.sv)) $(BENCH_MODELS)
+ECO4_RUN_DIR = $(BUILD)/tb_eco4/$(subst /,_,$(ECO4_RUN_TB))$(subst /,_,$(ECO4_RUN_RTL))
+
+# The single-block bench: the runs that release 1.4 adds, those of release 1.3, and the sign-off list
+ECO4_BENCH_FILES = $(addprefix $(ECO4_RUN_TB)/,rtm_tb_pkg.sv bench_clock.sv phy_lane_model.sv register_host.sv \
+  peer_block_model.sv cobh_rtm_tb.sv)
+ECO4_CASES_EIOS :=
+ECO4_CASES_SKP :=
+ECO4_CASES_PAIR :=
+ECO4_CASES_1_3 := skp_line_error_5 skp_line_error_8 skp_line_error_32 lane_lost_5 lane_lost_32 idle_peer_target \
+  drain_reset forward_reset eios_lost_lane rate_change_fails rate_lowest_common rate_narrow_link rate_field_error \
+  rate_hunt_drain_done rate_hunt_idle_line lane_relock_in_wait
+ECO4_CASES = $(ECO4_CASES_EIOS) $(ECO4_CASES_SKP) $(ECO4_CASES_PAIR) $(ECO4_CASES_1_3)
+
+# Runs that fail on release 1.4's RTL (make bench-eco4-misses): the latency after a
+# reversal of the clock difference, which takes about 35 s
+ECO4_MISSES := latency_reversal
+ECO4_SIGNOFF_RUNS := workload full_rate skew_tx_fast,skew_tx_slow idle_rate relock_errors no_relock resets \
+  registers rate_8b10b lane_skew skp_cases latency_start,latency_refill
+
+# The pair bench: a leader and a follower block of one x16 direction
+ECO4_PAIR_TOP := cobh_rtm_pair_tb
+ECO4_PAIR_FILES = $(addprefix $(ECO4_RUN_TB)/,rtm_tb_pkg.sv bench_clock.sv phy_lane_model.sv register_host.sv \
+  peer_block_model.sv cobh_rtm_pair_tb.sv)
+PAIR4_RUNS_NEW :=
+PAIR4_RUNS = $(PAIR4_RUNS_NEW) pair_ahead pair_behind pair_back_to_back pair_spacing pair_flush pair_relock pair_lead_relock \
+  pair_follow_relock
+
+# The lane partition bench
+ECO4_LANE_RTL = $(ECO4_RUN_RTL)/common/rtm_pkg.sv $(ECO4_RUN_RTL)/common/reset_sync.sv \
+  $(ECO4_RUN_RTL)/common/sync_bit.sv $(sort $(wildcard $(ECO4_RUN_RTL)/lane/*.sv))
+ECO4_LANE_FILES = $(ECO4_RUN_TB)/rtm_lane_tb.sv
+ECO4_LANE_RUNS_EIOS :=
+ECO4_LANE_RUNS_SKP :=
+ECO4_LANE_RUNS_1_3 := rx_reset tx_start idle_line header_hunt eieos_flush eieos_after_relock zero_block \
+  eios_broken_idle skp_run_marker status_epoch eios_broken_idle_stream
+ECO4_LANE_RUNS = $(ECO4_LANE_RUNS_EIOS) $(ECO4_LANE_RUNS_SKP) $(ECO4_LANE_RUNS_1_3)
+
+.PHONY: bench-eco4 bench-eco4-misses bench-eco4-signoff bench-eco4-build bench-pair4 bench-pair4-build lane-bench-eco4 \
+  lane-bench-eco4-build
+
+bench-eco4-build: $(ECO4_RUN_DIR)/single/$(BENCH_TOP)
+
+$(ECO4_RUN_DIR)/single/$(BENCH_TOP): $(ECO4_RUN_SOURCES) $(ECO4_BENCH_FILES)
+	@mkdir -p $(ECO4_RUN_DIR)
+	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(ECO4_RUN_DIR)/single -o $(BENCH_TOP) \
+	  $(ECO4_RUN_SOURCES) $(ECO4_BENCH_FILES) > $(ECO4_RUN_DIR)/single.log 2>&1 \
+	  || (grep "%Error" $(ECO4_RUN_DIR)/single.log | head -20; exit 1)
+
+bench-eco4: BENCH_RUNS = $(ECO4_CASES)
+bench-eco4: bench-eco4-build
+	$(call run_all,$(ECO4_RUN_DIR)/single/$(BENCH_TOP),$(ECO4_RUN_DIR)/logs)
+
+bench-eco4-misses: BENCH_RUNS = $(ECO4_MISSES)
+bench-eco4-misses: bench-eco4-build
+	$(call run_all,$(ECO4_RUN_DIR)/single/$(BENCH_TOP),$(ECO4_RUN_DIR)/logs)
+
+bench-eco4-signoff: BENCH_RUNS = $(ECO4_SIGNOFF_RUNS)
+bench-eco4-signoff: bench-eco4-build
+	$(call run_all,$(ECO4_RUN_DIR)/single/$(BENCH_TOP),$(ECO4_RUN_DIR)/logs)
+
+bench-pair4-build: $(ECO4_RUN_DIR)/pair/$(ECO4_PAIR_TOP)
+
+$(ECO4_RUN_DIR)/pair/$(ECO4_PAIR_TOP): $(ECO4_RUN_SOURCES) $(ECO4_PAIR_FILES)
+	@mkdir -p $(ECO4_RUN_DIR)
+	verilator $(VERILATOR_FLAGS) --top-module $(ECO4_PAIR_TOP) --Mdir $(ECO4_RUN_DIR)/pair -o $(ECO4_PAIR_TOP) \
+	  $(ECO4_RUN_SOURCES) $(ECO4_PAIR_FILES) > $(ECO4_RUN_DIR)/pair.log 2>&1 \
+	  || (grep "%Error" $(ECO4_RUN_DIR)/pair.log | head -20; exit 1)
+
+bench-pair4: BENCH_RUNS = $(PAIR4_RUNS)
+bench-pair4: bench-pair4-build
+	$(call run_all,$(ECO4_RUN_DIR)/pair/$(ECO4_PAIR_TOP),$(ECO4_RUN_DIR)/pair_logs)
+
+lane-bench-eco4-build: $(ECO4_RUN_DIR)/lane/$(LANE_BENCH_TOP)
+
+$(ECO4_RUN_DIR)/lane/$(LANE_BENCH_TOP): $(ECO4_LANE_RTL) $(ECO4_LANE_FILES)
+	@mkdir -p $(ECO4_RUN_DIR)
+	verilator $(VERILATOR_FLAGS) --top-module $(LANE_BENCH_TOP) --Mdir $(ECO4_RUN_DIR)/lane -o $(LANE_BENCH_TOP) \
+	  $(ECO4_LANE_RTL) $(ECO4_LANE_FILES) > $(ECO4_RUN_DIR)/lane.log 2>&1 \
+	  || (grep "%Error" $(ECO4_RUN_DIR)/lane.log | head -20; exit 1)
+
+lane-bench-eco4: BENCH_RUNS = $(ECO4_LANE_RUNS)
+lane-bench-eco4: lane-bench-eco4-build
+	$(call run_all,$(ECO4_RUN_DIR)/lane/$(LANE_BENCH_TOP),$(ECO4_RUN_DIR)/lane_logs)
+
+# Power-on states: the single-block bench built with random initial values,
+# one run of each power-on run for every seed
+ECO4_POWER_ON_RUNS := power_on_relock
+ECO4_POWER_ON_SEEDS := $(shell seq 1 30)
+
+.PHONY: bench-eco4-power-on bench-eco4-power-on-build
+
+bench-eco4-power-on-build: $(ECO4_RUN_DIR)/power_on/$(BENCH_TOP)
+
+$(ECO4_RUN_DIR)/power_on/$(BENCH_TOP): $(ECO4_RUN_SOURCES) $(ECO4_BENCH_FILES)
+	@mkdir -p $(ECO4_RUN_DIR)
+	verilator $(VERILATOR_FLAGS) --x-initial unique --top-module $(BENCH_TOP) --Mdir $(ECO4_RUN_DIR)/power_on \
+	  -o $(BENCH_TOP) $(ECO4_RUN_SOURCES) $(ECO4_BENCH_FILES) > $(ECO4_RUN_DIR)/power_on.log 2>&1 \
+	  || (grep "%Error" $(ECO4_RUN_DIR)/power_on.log | head -20; exit 1)
+
+bench-eco4-power-on: bench-eco4-power-on-build
+	@mkdir -p $(ECO4_RUN_DIR)/power_on_logs
+	@failed=0; total=0; \
+	for run in $(or $(RUNS),$(ECO4_POWER_ON_RUNS)); do \
+	  for seed in $(ECO4_POWER_ON_SEEDS); do \
+	    log=$(ECO4_RUN_DIR)/power_on_logs/$${run}_$$seed.log; \
+	    $(ECO4_RUN_DIR)/power_on/$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD) \
+	      +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
+	    total=$$((total + 1)); \
+	    if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
+	      result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
+	    printf "%-16s seed %-3s %-5s %s\n" $$run $$seed $$result "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
+	  done; \
+	done; \
+	printf "%d of %d power-on states failed\n" $$failed $$total; \
+	test $$failed -eq 0
