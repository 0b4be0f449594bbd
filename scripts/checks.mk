# Floorplan and scan checks, and the DEF that the early sign-off run reads

BUILD ?= build
ifndef LAYOUT_TOOL
include tools/tools.mk
endif

KIT ?= $(FLOW_HOME)/platforms/asap7
export KIT

CHECK_DIR := $(BUILD)/checks

# Placed top, the released one unless given
TOP_DIR ?= $(BUILD)/cobh_rtm
TOP_PLACED_DB ?= $(TOP_DIR)/place.odb

.PHONY: check-floorplan-rtm_lane check-floorplan-cobh_rtm check-floorplan-bad check-floorplan-cobh_rtm-bad def-rtm_lane

# Hold the globally placed partition to the floorplan and scan targets
check-floorplan-rtm_lane: $(BUILD)/rtm_lane/gpl.odb scripts/check_floorplan.tcl
	mkdir -p $(CHECK_DIR)
	LEVEL=rtm_lane DATABASE=$< $(call layout,scripts/check_floorplan.tcl,$(CHECK_DIR)/floorplan_rtm_lane.log)
	grep -E "^(check|floorplan)" $(CHECK_DIR)/floorplan_rtm_lane.log

check-floorplan-cobh_rtm: $(TOP_PLACED_DB) scripts/check_floorplan.tcl
	mkdir -p $(CHECK_DIR)
	LEVEL=cobh_rtm DATABASE=$< $(call layout,scripts/check_floorplan.tcl,$(CHECK_DIR)/floorplan_cobh_rtm.log)
	grep -E "^(check|floorplan)" $(CHECK_DIR)/floorplan_cobh_rtm.log

# Show the check failing on a partition with a PHY pin moved north and routing opened to M7
# The target passes only when the check fails.
check-floorplan-bad: $(BUILD)/rtm_lane/gpl.odb scripts/check_floorplan.tcl tests/cases/floorplan_bad_pins.tcl
	mkdir -p $(CHECK_DIR)
	if LEVEL=rtm_lane DATABASE=$< EDIT=tests/cases/floorplan_bad_pins.tcl \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECK_DIR)/floorplan_bad.log); then \
	  echo "the check passed a misplaced pin"; exit 1; fi
	grep -E "^(check|  |floorplan)" $(CHECK_DIR)/floorplan_bad.log
	echo "the check failed on the bad case, as it must"

# Show the check failing on the placed top with one lockup latch taken out of the core_clk chain
# The target passes only when the check fails on the missing latch.
check-floorplan-cobh_rtm-bad: $(TOP_PLACED_DB) scripts/check_floorplan.tcl tests/cases/scan_no_lockup.tcl
	mkdir -p $(CHECK_DIR)
	if LEVEL=cobh_rtm DATABASE=$< EDIT=tests/cases/scan_no_lockup.tcl \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECK_DIR)/floorplan_cobh_rtm_bad.log); then \
	  echo "the check passed a chain without its lockup latch"; exit 1; fi
	grep -E "^(scan lockup|check|  |floorplan)" $(CHECK_DIR)/floorplan_cobh_rtm_bad.log
	grep -q "without a lockup latch" $(CHECK_DIR)/floorplan_cobh_rtm_bad.log || \
	  { echo "the check failed, but not on the missing latch"; exit 1; }
	echo "the check failed on the bad case, as it must"

# Write the placed partition as DEF for the early sign-off run
def-rtm_lane: $(BUILD)/rtm_lane/gpl.def

$(BUILD)/rtm_lane/gpl.def: $(BUILD)/rtm_lane/gpl.odb scripts/write_def.tcl
	DATABASE=$< DEF=$@ $(call layout,scripts/write_def.tcl,$(BUILD)/rtm_lane/gpl_def.log)
