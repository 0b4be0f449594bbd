# Flat timing, clock report, Vt mix, utilization and channels of the routed levels

BUILD ?= build
ifndef LAYOUT_TOOL
include tools/tools.mk
endif

LAYOUT_CHECK_DIR := $(BUILD)/checks
BAD_CASE_DIR := $(LAYOUT_CHECK_DIR)/bad_cases

# Routed inputs, of the released top unless TOP_DIR names the ECO's
# A % in a SPEF name stands for the corner (slow or fast), for the sign-off command's files.
TOP_DIR ?= $(BUILD)/cobh_rtm
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_LANE_NETLIST ?= $(BUILD)/rtm_lane/final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/final.spef
FLAT_LANE_SPEF ?= $(BUILD)/rtm_lane/final.spef
FLAT_TOP_DEF ?= $(TOP_DIR)/final.def
LANE_FINAL_DB ?= $(BUILD)/rtm_lane/final.odb
TOP_FINAL_DB ?= $(TOP_DIR)/final.odb

FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_LIBS_slow = $(call corner_libs,SS)
FLAT_LIBS_fast = $(call corner_libs,FF)
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) \
  $(sort $(foreach corner,$(FLAT_CORNERS),$(subst %,$(corner),$(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF))))
FLAT_SCRIPTS := scripts/read_flat.tcl constraints/cobh_rtm/func.sdc constraints/cobh_rtm/shift.sdc constraints/cobh_rtm/view.sdc \
  constraints/cobh_rtm/common.sdc

.PHONY: check-flat-timing check-clocks check-vt-util check-layout
.PHONY: check-flat-timing-bad check-clocks-bad check-vt-util-bad

# environment of one flat session: $(call flat_session,MODE,CORNER,REPORT_DIR)
flat_session = MODE=$(1) CORNER=$(2) SDC=constraints/cobh_rtm/$(1).sdc CELL_LIBS="$(FLAT_LIBS_$(2))" \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  TOP_SPEF=$(subst %,$(2),$(FLAT_TOP_SPEF)) LANE_SPEF=$(subst %,$(2),$(FLAT_LANE_SPEF)) \
  TOP_DEF=$(FLAT_TOP_DEF) REPORT_DIR=$(3)

# one check session, judged by its exit code and the verdict line of its report:
# $(call check_session,NAME,ENVIRONMENT,SCRIPT,LOG,REPORT,VERDICT)
define check_session
status=0; start=$$(date +%s); \
  $(2) $(call layout,$(strip $(3)),$(strip $(4))) > /dev/null || status=1; \
  if test -f $(strip $(5)); then cat $(strip $(5)); else tail -20 $(strip $(4)); status=1; fi; \
  grep -q "$(6)" $(strip $(5)) 2>/dev/null || status=1; \
  echo "$(strip $(1)): exit $$status after $$(( $$(date +%s) - start )) s, log $(strip $(4))"
endef

# Time the top with the lane netlists, in each mode at each corner
check-flat-timing: $(FLAT_INPUTS) $(FLAT_SCRIPTS) scripts/flat_timing.tcl
	mkdir -p $(LAYOUT_CHECK_DIR)
	rm -f $(LAYOUT_CHECK_DIR)/flat_*.rpt
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  echo "flat timing: $(mode) mode, $(corner) corner"; \
	  $(call check_session,flat timing $(mode) $(corner),$(call flat_session,$(mode),$(corner),$(LAYOUT_CHECK_DIR)), \
	    scripts/flat_timing.tcl,$(LAYOUT_CHECK_DIR)/flat_$(mode)_$(corner).log, \
	    $(LAYOUT_CHECK_DIR)/flat_$(mode)_$(corner).rpt,^flat timing $(mode) $(corner): pass); \
	  test $$status -eq 0 || failed=1; \
	  cat $(LAYOUT_CHECK_DIR)/flat_$(mode)_$(corner).rpt >> $(LAYOUT_CHECK_DIR)/flat_timing.rpt 2>/dev/null || \
	    echo "flat timing $(mode) $(corner): FAIL, no result" >> $(LAYOUT_CHECK_DIR)/flat_timing.rpt;)) \
	echo "flat timing: $$(grep -c ': pass' $(LAYOUT_CHECK_DIR)/flat_timing.rpt) passed, $$(grep -c ': FAIL' $(LAYOUT_CHECK_DIR)/flat_timing.rpt) failed"; \
	test $$failed -eq 0

# Report core_clk, the regional gates and the PHY clocks at the slow corner
check-clocks: $(FLAT_INPUTS) $(FLAT_TOP_DEF) $(FLAT_SCRIPTS) scripts/clock_report.tcl
	mkdir -p $(LAYOUT_CHECK_DIR)
	rm -f $(LAYOUT_CHECK_DIR)/clock_report.rpt
	@echo "clock report: flat design, func mode, slow corner"
	@$(call check_session,clock report,$(call flat_session,func,slow,$(LAYOUT_CHECK_DIR)),scripts/clock_report.tcl, \
	  $(LAYOUT_CHECK_DIR)/clock_report.log,$(LAYOUT_CHECK_DIR)/clock_report.rpt,^clock report: pass); \
	test $$status -eq 0

# Count the Vt mix, the lane utilization and the channels between the partitions
check-vt-util: $(LANE_FINAL_DB) $(TOP_FINAL_DB) scripts/vt_util.tcl
	mkdir -p $(LAYOUT_CHECK_DIR)
	rm -f $(LAYOUT_CHECK_DIR)/vt_util.rpt
	@$(call check_session,vt and utilization,LANE_DB=$(LANE_FINAL_DB) TOP_DB=$(TOP_FINAL_DB) REPORT_DIR=$(LAYOUT_CHECK_DIR), \
	  scripts/vt_util.tcl,$(LAYOUT_CHECK_DIR)/vt_util.log,$(LAYOUT_CHECK_DIR)/vt_util.rpt,^vt and utilization: pass); \
	test $$status -eq 0

check-layout: check-vt-util check-clocks check-flat-timing

# Bad cases
# Each target passes only when its check fails, and for the reason that the case plants.

# A lane 2 flop that launches 900 ps late into the top
check-flat-timing-bad: $(FLAT_INPUTS) $(FLAT_SCRIPTS) scripts/flat_timing.tcl tests/cases/flat_timing_slow_flop.tcl
	mkdir -p $(BAD_CASE_DIR)
	rm -f $(BAD_CASE_DIR)/flat_func_slow*.rpt
	@$(call check_session,flat timing of the bad case,EDIT=tests/cases/flat_timing_slow_flop.tcl \
	  $(call flat_session,func,slow,$(BAD_CASE_DIR)),scripts/flat_timing.tcl,$(BAD_CASE_DIR)/flat_func_slow.log, \
	  $(BAD_CASE_DIR)/flat_func_slow.rpt,^flat timing func slow: pass); \
	if test $$status -eq 0; then echo "the check passed a late flop"; exit 1; fi; \
	grep -q "^flat timing func slow: FAIL, setup wns -" $(BAD_CASE_DIR)/flat_func_slow.rpt && \
	grep -q 'Startpoint: u_lane2/u_core_side.rx_word\[0\]' $(BAD_CASE_DIR)/flat_func_slow_paths.rpt || \
	  { echo "the check failed, but not on the late flop"; exit 1; }
	@echo "the check failed on the bad case, as it must"

# An AND gate in the lane 3 enable and a lane 5 gate 300 ps slow
check-clocks-bad: $(FLAT_INPUTS) $(FLAT_TOP_DEF) $(FLAT_SCRIPTS) scripts/clock_report.tcl tests/cases/clock_bad_gates.tcl
	mkdir -p $(BAD_CASE_DIR)
	rm -f $(BAD_CASE_DIR)/clock_report.rpt
	@$(call check_session,clock report of the bad case,EDIT=tests/cases/clock_bad_gates.tcl \
	  $(call flat_session,func,slow,$(BAD_CASE_DIR)),scripts/clock_report.tcl,$(BAD_CASE_DIR)/clock_report.log, \
	  $(BAD_CASE_DIR)/clock_report.rpt,^clock report: pass); \
	if test $$status -eq 0; then echo "the check passed logic in an enable and a slow gate"; exit 1; fi; \
	grep -q "lane3: bad_enable_and (AND2x2_ASAP7_75t_R) lies between" $(BAD_CASE_DIR)/clock_report.rpt && \
	grep -q "^core_clk from the pin.*: FAIL" $(BAD_CASE_DIR)/clock_report.rpt || \
	  { echo "the check failed, but not on the planted faults"; exit 1; }
	@echo "the check failed on the bad case, as it must"

# A third of the lane cells swapped to SLVT and u_lane3 moved 12 um right
check-vt-util-bad: $(LANE_FINAL_DB) $(TOP_FINAL_DB) scripts/vt_util.tcl tests/cases/vt_util_bad.tcl
	mkdir -p $(BAD_CASE_DIR)
	rm -f $(BAD_CASE_DIR)/vt_util.rpt
	@$(call check_session,vt and utilization of the bad case,EDIT=tests/cases/vt_util_bad.tcl LANE_DB=$(LANE_FINAL_DB) \
	  TOP_DB=$(TOP_FINAL_DB) REPORT_DIR=$(BAD_CASE_DIR),scripts/vt_util.tcl,$(BAD_CASE_DIR)/vt_util.log, \
	  $(BAD_CASE_DIR)/vt_util.rpt,^vt and utilization: pass); \
	if test $$status -eq 0; then echo "the check passed an SLVT swap and a wide channel"; exit 1; fi; \
	grep -q "SLVT is .* of the cells in the lane" $(BAD_CASE_DIR)/vt_util.rpt && \
	grep -q "channel u_lane2 to u_lane3 is 1[0-9.]* um" $(BAD_CASE_DIR)/vt_util.rpt || \
	  { echo "the check failed, but not on the planted faults"; exit 1; }
	@echo "the check failed on the bad case, as it must"

# Block timing model against flat timing
# The block's Liberty of each corner is timed in a wrapper and compared, port by port and clock
# by clock, with both routed levels timed flat. The tolerance is derived in the budgets.
LIBERTY_CORNERS := slow fast
LIBERTY_TOLERANCE := 5
LIBERTY_VIEWS ?= $(BUILD)/handoff
LIBERTY_SCRIPTS := scripts/liberty_flat.tcl scripts/liberty_flat.sdc scripts/liberty_flat_compare.tcl scripts/read_flat.tcl

.PHONY: check-liberty-flat check-liberty-flat-bad

# both sides at every corner, then the comparison: $(call liberty_flat,VIEW_DIR,REPORT_DIR)
define liberty_flat
( start=$$(date +%s); \
  mkdir -p $(2); \
  rm -f $(2)/liberty_*; \
  $(foreach corner,$(LIBERTY_CORNERS), \
    echo "liberty flat: $(corner) corner, $(1)/cobh_rtm_$(corner).lib against both routed levels"; \
    SIDE=flat $(call flat_session,func,$(corner),$(2)) SDC=scripts/liberty_flat.sdc \
      $(call layout,scripts/liberty_flat.tcl,$(2)/liberty_flat_$(corner).log) > /dev/null & \
    SIDE=model CORNER=$(corner) SDC=scripts/liberty_flat.sdc BLOCK_LIB=$(1)/cobh_rtm_$(corner).lib \
      TOP_NETLIST=$(FLAT_TOP_NETLIST) REPORT_DIR=$(2) \
      $(call layout,scripts/liberty_flat.tcl,$(2)/liberty_model_$(corner).log) > /dev/null; \
    wait; \
    grep -hE "^liberty" $(2)/liberty_flat_$(corner).log $(2)/liberty_model_$(corner).log;) \
  tclsh scripts/liberty_flat_compare.tcl $(2) $(LIBERTY_TOLERANCE); \
  status=$$?; \
  cat $(2)/liberty_flat.rpt; \
  echo "liberty flat: exit $$status after $$(( $$(date +%s) - start )) s, report $(2)/liberty_flat.rpt"; \
  test $$status -eq 0 )
endef

check-liberty-flat: $(FLAT_INPUTS) $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_VIEWS)/cobh_rtm_$(corner).lib) $(LIBERTY_SCRIPTS)
	@$(call liberty_flat,$(LIBERTY_VIEWS),$(LAYOUT_CHECK_DIR)/liberty)

# A setup arc of rx_data_5[7] made 50 ps shorter in the slow model
check-liberty-flat-bad: $(FLAT_INPUTS) $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_VIEWS)/cobh_rtm_$(corner).lib) \
  $(LIBERTY_SCRIPTS) tests/cases/liberty_short_arc.tcl
	mkdir -p $(BAD_CASE_DIR)/liberty_views
	tclsh tests/cases/liberty_short_arc.tcl $(LIBERTY_VIEWS)/cobh_rtm_slow.lib $(BAD_CASE_DIR)/liberty_views/cobh_rtm_slow.lib
	cp $(LIBERTY_VIEWS)/cobh_rtm_fast.lib $(BAD_CASE_DIR)/liberty_views/
	@if $(call liberty_flat,$(BAD_CASE_DIR)/liberty_views,$(BAD_CASE_DIR)/liberty); then \
	  echo "the check passed a model with a short arc"; exit 1; fi
	@grep -q 'rx_data_5\[7\] setup .*over$$' $(BAD_CASE_DIR)/liberty/liberty_flat.rpt || \
	  { echo "the check failed, but not on the short arc"; exit 1; }
	@echo "the check failed on the bad case, as it must"
