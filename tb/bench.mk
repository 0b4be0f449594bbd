# Top-level testbench of cobh_rtm

BENCH_TOP := cobh_rtm_tb
# These rules build release 1.0's testbench on its own RTL. Release 1.5's runs, on its patched
# copy, are in that copy's tb/eco5_runs.mk (bench-eco5, bench-eco5-signoff and the rest).
BENCH_RTL := $(RTL_1_0_TOP)
BENCH_FILES := tb/rtm_tb_pkg.sv tb/bench_clock.sv tb/phy_lane_model.sv tb/register_host.sv \
  tb/peer_block_model.sv tb/cobh_rtm_tb.sv
BENCH_RUNS := workload full_rate skew_tx_fast skew_tx_slow skp_peer idle_rate relock_errors \
  no_relock resets registers rate_8b10b lane_skew
BENCH_PERIOD := 0.888889
BENCH_DIR := $(BUILD)/tb

# The clock gate cell has no model of its own in the RTL, so the kit's is used.
BENCH_MODELS := models/fakeregfile_64x64.sv $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD

.PHONY: bench bench-build bench-one bench-depths bench-sim bench-misses bench-long bench-trace lane-bench \
  lane-bench-build

# Run every entry in turn and print its time; RUNS=... picks some.
define run_all
	@mkdir -p $(2)
	@failed=0; total=0; \
	for run in $(or $(RUNS),$(BENCH_RUNS)); do \
	  start=$$(date +%s.%N); \
	  $(1) +test=$$run +period_ns=$(BENCH_PERIOD) > $(2)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  if grep -q "^BENCH PASS" $(2)/$$run.log && ! grep -q "BENCH FAIL" $(2)/$$run.log; then \
	    result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-14s %-5s %6.2f s  %s\n" $$run $$result $$seconds "$$(grep '^FIGURE' $(2)/$$run.log | tr '\n' ' ')"; \
	done; \
	printf "all runs %0.2f s, %d failed\n" $$total $$failed; \
	test $$failed -eq 0
endef

bench-build: $(BENCH_DIR)/verilator/$(BENCH_TOP)

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 || (grep "%Error" $(BENCH_DIR)/verilator.log | head -20; exit 1)

bench: bench-build
	$(call run_all,$(BENCH_DIR)/verilator/$(BENCH_TOP),$(BENCH_DIR)/logs)

# Runs that fail on the design as it stands, each with its open review row or listed
# weakness. They are kept out of BENCH_RUNS and the sign-off runs, which must all pass
# before coverage and mutants are scored.
BENCH_MISSES := skp_peer_runs latency_start latency_refill

bench-misses: RUNS = $(BENCH_MISSES)
bench-misses: bench-build
	$(call run_all,$(BENCH_DIR)/verilator/$(BENCH_TOP),$(BENCH_DIR)/logs)

# Runs that pass but are too long for sign-off, which takes twelve runs at most and
# about 40 seconds for all of them.
BENCH_LONG := latency_reversal

bench-long: RUNS = $(BENCH_LONG)
bench-long: bench-build
	$(call run_all,$(BENCH_DIR)/verilator/$(BENCH_TOP),$(BENCH_DIR)/logs)

# one run with its log on the terminal: make bench-one RUN=resets
bench-one: bench-build
	$(BENCH_DIR)/verilator/$(BENCH_TOP) +test=$(RUN) +period_ns=$(BENCH_PERIOD)

# Credit loop of lane 0, one line a cycle on each clock, outside sign-off. The trace
# reaches into the RTL's hierarchy, so it is a separate top around the testbench, and
# it is compiled without optimization, which takes minutes instead of 20.
# make bench-trace RUN=full_rate FROM=3000 TO=3030
TRACE_DIR := $(BENCH_DIR)/trace
TRACE_OPT := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

$(TRACE_DIR)/credit_trace: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/credit_trace.sv
	@mkdir -p $(TRACE_DIR)
	verilator $(VERILATOR_FLAGS) -MAKEFLAGS "$(TRACE_OPT)" --top-module credit_trace --Mdir $(TRACE_DIR) -o credit_trace \
	  $(BENCH_SOURCES) tb/credit_trace.sv > $(BENCH_DIR)/trace.log 2>&1 || (grep "%Error" $(BENCH_DIR)/trace.log | head -20; exit 1)

bench-trace: $(TRACE_DIR)/credit_trace
	$< +test=$(RUN) +period_ns=$(BENCH_PERIOD) +trace_from_ns=$(FROM) +trace_to_ns=$(TO)

# The smallest and largest accepted FIFO depths, outside sign-off. The bench
# never overrides a parameter, so each depth builds a copy of the lane with
# another default.
BENCH_DEPTHS := 18 24

define depth_rules
$(BENCH_DIR)/depth$(1)/rtm_lane.sv: rtl/lane/rtm_lane.sv
	@mkdir -p $$(@D)
	sed 's/parameter int FIFO_DEPTH = [0-9]*/parameter int FIFO_DEPTH = $(1)/' $$< > $$@
	grep -q "FIFO_DEPTH = $(1)" $$@

$(BENCH_DIR)/depth$(1)/obj/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_DIR)/depth$(1)/rtm_lane.sv
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/depth$(1)/obj -o $(BENCH_TOP) \
	  $(filter-out rtl/lane/rtm_lane.sv,$(BENCH_RTL)) $(BENCH_DIR)/depth$(1)/rtm_lane.sv $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/depth$(1)/verilator.log 2>&1 || (grep "%Error" $(BENCH_DIR)/depth$(1)/verilator.log | head -20; exit 1)

bench-depth$(1): $(BENCH_DIR)/depth$(1)/obj/$(BENCH_TOP)
	@echo "FIFO_DEPTH=$(1)"
	$$(call run_all,$(BENCH_DIR)/depth$(1)/obj/$(BENCH_TOP),$(BENCH_DIR)/depth$(1)/logs)
endef

$(foreach depth,$(BENCH_DEPTHS),$(eval $(call depth_rules,$(depth))))

bench-depths: $(foreach depth,$(BENCH_DEPTHS),bench-depth$(depth))

# The same runs in the four-state simulator; its command line is kept with the
# other tool commands (simulate_bench in tools/).
$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_SOURCES) > $@

bench-sim: $(BENCH_DIR)/files.f
	@$(if $(value simulate_bench),true,echo "simulate_bench is not defined in tools/"; exit 1)
	@mkdir -p $(BENCH_DIR)/sim
	@for run in $(or $(RUNS),$(BENCH_RUNS)); do \
	  $(call simulate_bench,$(BENCH_DIR)/files.f,$(BENCH_TOP),+test=$$run +period_ns=$(BENCH_PERIOD),$(BENCH_DIR)/sim/$$run.log); \
	  printf "%-14s %s\n" $$run "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/sim/$$run.log | tail -1)"; \
	done

# Lane partition bench, for rules at the partition's own ports that the top
# cannot reach. Sign-off runs it as an extra bench of rtm_lane.
LANE_BENCH_TOP := rtm_lane_tb
LANE_BENCH_FILES := tb/rtm_lane_tb.sv
LANE_BENCH_RUNS := rx_reset tx_start idle_line header_hunt eieos_flush
LANE_BENCH_RTL := rtl/common/rtm_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv $(sort $(wildcard rtl/lane/*.sv))
LANE_BENCH_DIR := $(BUILD)/lane_tb

lane-bench-build: $(LANE_BENCH_DIR)/verilator/$(LANE_BENCH_TOP)

$(LANE_BENCH_DIR)/verilator/$(LANE_BENCH_TOP): $(LANE_BENCH_RTL) $(LANE_BENCH_FILES)
	@mkdir -p $(LANE_BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module $(LANE_BENCH_TOP) --Mdir $(LANE_BENCH_DIR)/verilator -o $(LANE_BENCH_TOP) \
	  $(LANE_BENCH_RTL) $(LANE_BENCH_FILES) > $(LANE_BENCH_DIR)/verilator.log 2>&1 || (grep "%Error" $(LANE_BENCH_DIR)/verilator.log | head -20; exit 1)

lane-bench: BENCH_RUNS = $(LANE_BENCH_RUNS)
lane-bench: lane-bench-build
	$(call run_all,$(LANE_BENCH_DIR)/verilator/$(LANE_BENCH_TOP),$(LANE_BENCH_DIR)/logs)
