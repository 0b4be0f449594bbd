# Scan shift and reset checks

BUILD ?= build
ifndef SIM_TOOL
include tools/tools.mk
endif

KIT ?= $(FLOW_HOME)/platforms/asap7
SCAN_DIR := $(BUILD)/checks/scan
RESET_DIR := $(BUILD)/checks/reset
CHECK_TIMEOUT ?= 900

.PHONY: check-scan-rtm_lane check-scan-cobh_rtm check-scan-bad check-scan-cobh_rtm-bad check-reset check-reset-bad

# Cell models for gate-level runs
# The kit models RVT cells only, so the LVT and SLVT cells are copies renamed by their
# suffix, with the primitives kept only in the first copy.
CELL_MODELS := $(addprefix $(KIT)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

$(SCAN_DIR)/cells.v: $(CELL_MODELS)
	mkdir -p $(@D)
	cat $^ > $@.new
	for vt in L SL; do sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^ >> $@.new; done
	mv $@.new $@

# Netlists: the finished one where it exists, else the globally placed one
# The top is the released one unless TOP_DIR names the ECO's.
TOP_DIR ?= $(BUILD)/cobh_rtm
LANE_NETLIST ?= $(firstword $(wildcard $(BUILD)/rtm_lane/final.v) $(BUILD)/rtm_lane/gpl.v)
TOP_NETLIST ?= $(firstword $(wildcard $(TOP_DIR)/final.v) $(TOP_DIR)/gpl.v)

SCAN_SOURCES := models/fakeregfile_64x64.sv scripts/scan_shift/scan_shifter.sv

# scan shift run as one command: $(call scan_shift,NAME,TESTBENCH,NETLISTS,CHAINS)
# The expected flop count is every SDFH of the first netlist plus those of the last
# netlist for each rtm_lane instance in the first.
define scan_shift
( for netlist in $(3); do test -f $$netlist || { echo "scan check: no netlist $$netlist"; exit 1; }; done; \
  echo "scan check of $(1) on $(3)"; \
  mkdir -p $(SCAN_DIR); \
  rm -f $(SCAN_DIR)/$(1).log; \
  printf '%s\n' $(SCAN_DIR)/cells.v $(3) $(SCAN_SOURCES) scripts/scan_shift/$(2).sv > $(SCAN_DIR)/$(1).f; \
  flops=$$(( $$(grep -cE '^\s*SDFH' $(firstword $(3))) + \
    $$(grep -cE '^\s*rtm_lane\s' $(firstword $(3))) * $$(grep -cE '^\s*SDFH' $(lastword $(3))) )); \
  start=$$(date +%s); \
  timeout $(CHECK_TIMEOUT) $(call simulate_check,$(SCAN_DIR)/$(1).f,$(2),+scan_flops=$$flops,$(SCAN_DIR)/$(1).log); \
  status=$$?; \
  grep -E "^(scan shift|chain|SCAN)" $(SCAN_DIR)/$(1).log; \
  echo "scan check of $(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(SCAN_DIR)/$(1).log"; \
  test $$status -eq 0 && grep -q "^SCAN PASS $(4) chains" $(SCAN_DIR)/$(1).log )
endef

# Shift every chain of the lane netlist
check-scan-rtm_lane: NETLIST ?= $(LANE_NETLIST)
check-scan-rtm_lane: $(SCAN_DIR)/cells.v $(SCAN_SOURCES) scripts/scan_shift/scan_tb_rtm_lane.sv
	@$(call scan_shift,rtm_lane,scan_tb_rtm_lane,$(NETLIST),3)

# Shift every chain of the top netlist, with the lane netlist in each partition
check-scan-cobh_rtm: NETLIST ?= $(TOP_NETLIST)
check-scan-cobh_rtm: $(SCAN_DIR)/cells.v $(SCAN_SOURCES) scripts/scan_shift/scan_tb_cobh_rtm.sv
	@$(call scan_shift,cobh_rtm,scan_tb_cobh_rtm,$(NETLIST) $(LANE_NETLIST),26)

# Show the scan check failing on a lane netlist with one scan input left open
# The target passes only when the check fails with its own verdict.
check-scan-bad: NETLIST ?= $(LANE_NETLIST)
check-scan-bad: $(SCAN_DIR)/cells.v $(SCAN_SOURCES) scripts/scan_shift/scan_tb_rtm_lane.sv tests/cases/scan_cut_chain.tcl
	mkdir -p $(SCAN_DIR)
	tclsh tests/cases/scan_cut_chain.tcl $(NETLIST) $(SCAN_DIR)/rtm_lane_cut.v
	@if $(call scan_shift,rtm_lane_cut,scan_tb_rtm_lane,$(SCAN_DIR)/rtm_lane_cut.v,3); then \
	  echo "the scan check passed a cut chain"; exit 1; fi
	@grep -q "^SCAN FAIL" $(SCAN_DIR)/rtm_lane_cut.log || { echo "the scan check gave no verdict on the cut chain"; exit 1; }
	@echo "the scan check failed on the cut chain, as it must"

# Show the scan check failing on a top netlist with one scan input left open
# The target passes only when the check fails with its own verdict.
check-scan-cobh_rtm-bad: NETLIST ?= $(TOP_NETLIST)
check-scan-cobh_rtm-bad: $(SCAN_DIR)/cells.v $(SCAN_SOURCES) scripts/scan_shift/scan_tb_cobh_rtm.sv tests/cases/scan_cut_chain.tcl
	mkdir -p $(SCAN_DIR)
	tclsh tests/cases/scan_cut_chain.tcl $(NETLIST) $(SCAN_DIR)/cobh_rtm_cut.v
	@if $(call scan_shift,cobh_rtm_cut,scan_tb_cobh_rtm,$(SCAN_DIR)/cobh_rtm_cut.v $(LANE_NETLIST),26); then \
	  echo "the scan check passed a cut chain"; exit 1; fi
	@grep -q "^SCAN FAIL" $(SCAN_DIR)/cobh_rtm_cut.log || { echo "the scan check gave no verdict on the cut chain"; exit 1; }
	@echo "the scan check failed on the cut chain, as it must"

# Four-state reset check of the RTL top, this checkout's unless RESET_RTL gives the ECO's
RESET_RTL ?= $(TOP_RTL)
RESET_MODELS := models/fakeregfile_64x64.sv $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# reset run as one command: $(call reset_run,NAME,RTL_FILES)
define reset_run
( mkdir -p $(RESET_DIR); \
  rm -f $(RESET_DIR)/$(1).log; \
  printf '%s\n' $(2) $(RESET_MODELS) scripts/reset_check/reset_tb.sv > $(RESET_DIR)/$(1).f; \
  start=$$(date +%s); \
  timeout $(CHECK_TIMEOUT) $(call simulate_check,$(RESET_DIR)/$(1).f,reset_tb,,$(RESET_DIR)/$(1).log); \
  status=$$?; \
  grep -E "^(reset check|RESET)" $(RESET_DIR)/$(1).log; \
  echo "reset check of $(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(RESET_DIR)/$(1).log"; \
  test $$status -eq 0 && grep -q "^RESET PASS" $(RESET_DIR)/$(1).log )
endef

check-reset: $(RESET_RTL) $(RESET_MODELS) scripts/reset_check/reset_tb.sv
	@$(call reset_run,cobh_rtm,$(RESET_RTL))

# Show the reset check failing on a copy of the RTL whose mgmt_ack flop has lost its reset
# The target passes only when the check fails with its own verdict.
RESET_BAD_FILE := $(filter %rtl/top/reg_port.sv,$(RESET_RTL))
RESET_BAD_COPY := $(RESET_DIR)/bad/$(notdir $(RESET_BAD_FILE))

check-reset-bad: $(RESET_RTL) $(RESET_MODELS) scripts/reset_check/reset_tb.sv tests/cases/reset_bad_ack.sed
	mkdir -p $(RESET_DIR)/bad
	sed -f tests/cases/reset_bad_ack.sed $(RESET_BAD_FILE) > $(RESET_BAD_COPY)
	@! cmp -s $(RESET_BAD_FILE) $(RESET_BAD_COPY) || { echo "the bad case changed nothing"; exit 1; }
	@if $(call reset_run,broken,$(filter-out $(RESET_BAD_FILE),$(RESET_RTL)) $(RESET_BAD_COPY)); then \
	  echo "the reset check passed a flop without reset"; exit 1; fi
	@grep -q "^RESET FAIL" $(RESET_DIR)/broken.log || { echo "the reset check gave no verdict on the bad case"; exit 1; }
	@echo "the reset check failed on the bad case, as it must"
