# Idle power check

BUILD ?= build
ifndef LAYOUT_TOOL
include tools/tools.mk
endif

KIT ?= $(FLOW_HOME)/platforms/asap7
POWER_DIR := $(BUILD)/checks/power
POWER_TIMEOUT ?= 5400

# Routed netlists and parasitics of both levels, of the released top unless TOP_DIR names the ECO's
TOP_DIR ?= $(BUILD)/cobh_rtm
POWER_TOP_NETLIST ?= $(TOP_DIR)/final.v
POWER_LANE_NETLIST ?= $(BUILD)/rtm_lane/final.v
POWER_TOP_SPEF ?= $(TOP_DIR)/final.spef
POWER_LANE_SPEF ?= $(BUILD)/rtm_lane/final.spef

# Testbench that gives the windows and the activity, and its sources
POWER_BENCH ?= $(BENCH_DIR)/verilator/$(BENCH_TOP)
POWER_BENCH_FILES ?= $(BENCH_FILES)

# Runs and windows: each window is printed by the testbench as FIGURE NAME_start_ns and NAME_end_ns
POWER_WINDOWS := load:workload idle:idle_rate

.PHONY: check-idle-power check-idle-power-bad
.PRECIOUS: $(POWER_DIR)/%.saif $(POWER_DIR)/%.result

# Cell models for the gate-level runs
# With the kit's behavioural models the simulator had not finished its front end on the whole
# design after half an hour, so each cell is modelled at zero delay from its function in the typical Liberty,
# the clock gates latching their enables while the clock is low. The tap and fill cells are
# the kit's empty modules, renamed for each Vt.
$(POWER_DIR)/cells.v: scripts/power/cell_models.py $(KIT)/verilog/stdcell/empty.v
	mkdir -p $(@D)
	python3 scripts/power/cell_models.py $@.new $(call corner_libs,TT)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT)/verilog/stdcell/empty.v >> $@.new; done
	mv $@.new $@

# Window times from the RTL runs
# The testbench runs the same on the netlists, which the gate-level run checks by the
# start time that it prints. The file list names the testbench's sources, so the windows are
# taken again when the check moves between the released top and the ECO.
$(POWER_DIR)/windows.txt: $(POWER_BENCH) $(POWER_DIR)/files.f
	mkdir -p $(@D)
	rm -f $@.new
	for entry in $(POWER_WINDOWS); do \
	  window=$${entry%%:*}; run=$${entry##*:}; \
	  echo "power: RTL run $$run for the $$window window"; \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD) > $(POWER_DIR)/rtl_$$run.log 2>&1; \
	  grep -q "^BENCH PASS" $(POWER_DIR)/rtl_$$run.log || { echo "power: RTL run $$run failed"; exit 1; }; \
	  start=$$(awk -v name=$${window}_start_ns '$$1 == "FIGURE" && $$2 == name {print $$3}' $(POWER_DIR)/rtl_$$run.log); \
	  end=$$(awk -v name=$${window}_end_ns '$$1 == "FIGURE" && $$2 == name {print $$3}' $(POWER_DIR)/rtl_$$run.log); \
	  test -n "$$start" -a -n "$$end" || { echo "power: run $$run prints no $$window window"; exit 1; }; \
	  echo "$$window $$run $$start $$end" >> $@.new; \
	done
	mv $@.new $@
	cat $@

# Gate-level testbench
POWER_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(THREADS) --trace-saif --trace-underscore \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
  -Wno-MULTIDRIVEN

$(POWER_DIR)/files.f: $(POWER_DIR)/cells.v $(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST) FORCE
	mkdir -p $(@D)
	printf '%s\n' $(POWER_DIR)/cells.v $(POWER_LANE_NETLIST) $(POWER_TOP_NETLIST) models/fakeregfile_64x64.sv \
	  $(POWER_BENCH_FILES) scripts/power/power_bench.sv > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/obj/power_bench: $(POWER_DIR)/files.f $(POWER_DIR)/cells.v $(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST) \
  models/fakeregfile_64x64.sv $(POWER_BENCH_FILES) scripts/power/power_bench.sv
	@echo "power: building the gate-level testbench"
	@start=$$(date +%s); \
	$(VERILATE) $(POWER_VERILATOR_FLAGS) --top-module power_bench --Mdir $(POWER_DIR)/obj -o power_bench \
	  -f $(POWER_DIR)/files.f > $(POWER_DIR)/build.log 2>&1 || { grep "%Error" $(POWER_DIR)/build.log | head -20; exit 1; }; \
	echo "power: gate-level testbench built in $$(( $$(date +%s) - start )) s"

# Activity of each window, from the gate-level run
$(POWER_DIR)/%.saif: $(POWER_DIR)/obj/power_bench $(POWER_DIR)/windows.txt scripts/power/run_window.sh
	bash scripts/power/run_window.sh $* $(POWER_DIR)/windows.txt $< $(POWER_DIR) $(POWER_TIMEOUT) $(BENCH_PERIOD)

# Power of each window at the typical corner
# EDIT names a script that changes the design after the activity is read.
$(POWER_DIR)/%.result: export CELL_LIBS = $(call corner_libs,TT)
$(POWER_DIR)/%.result: $(POWER_DIR)/%.saif scripts/power/window_power.tcl $(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST) $(SDC_cobh_rtm)
	rm -f $@
	WINDOW=$* ACTIVITY=$< SCOPE=power_bench/u_bench/dut RESULT=$@ EDIT=$(EDIT) \
	  TOP_NETLIST=$(POWER_TOP_NETLIST) LANE_NETLIST=$(POWER_LANE_NETLIST) TOP_SPEF=$(POWER_TOP_SPEF) \
	  LANE_SPEF=$(POWER_LANE_SPEF) SDC=$(SDC_cobh_rtm) $(call layout,scripts/power/window_power.tcl,$(POWER_DIR)/$*.log)
	grep -E "^power" $(POWER_DIR)/$*.log

# Idle to full-load ratio of the standard cells, limit 15 %
IDLE_POWER_LIMIT := 15

check-idle-power: $(POWER_DIR)/load.result $(POWER_DIR)/idle.result scripts/power/idle_ratio.tcl
	tclsh scripts/power/idle_ratio.tcl $(POWER_DIR)/load.result $(POWER_DIR)/idle.result $(IDLE_POWER_LIMIT)

# Show the check failing on an idle window whose lane and buffer gates are held open
# The target passes only when the check fails.
$(POWER_DIR)/idle_gates_open.saif: $(POWER_DIR)/idle.saif
	ln -sf idle.saif $@

$(POWER_DIR)/idle_gates_open.result: EDIT = tests/cases/idle_power_gates_open.tcl
$(POWER_DIR)/idle_gates_open.result: tests/cases/idle_power_gates_open.tcl

check-idle-power-bad: $(POWER_DIR)/load.result $(POWER_DIR)/idle_gates_open.result scripts/power/idle_ratio.tcl
	if tclsh scripts/power/idle_ratio.tcl $(POWER_DIR)/load.result $(POWER_DIR)/idle_gates_open.result $(IDLE_POWER_LIMIT); then \
	  echo "the check passed an idle window with the gates open"; exit 1; fi
	echo "the check failed on the bad case, as it must"
