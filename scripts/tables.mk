# Hand-off tables for the documents

BUILD ?= build
ifndef LAYOUT_TOOL
include tools/tools.mk
endif

KIT ?= $(FLOW_HOME)/platforms/asap7
TABLE_DIR := doc/tables
TABLE_WORK := $(BUILD)/tables
TABLE_SCRIPTS := scripts/handoff_tables

# The own checks' reports are read as they stand, so that no table starts a check again.
# Runs that the figures come from, by default the last row of each level in the run table
LANE_RUN ?= $(shell awk -F, '$$2 == "rtm_lane" {run = $$1} END {print run}' runs/runs.csv)
TOP_RUN ?= $(shell awk -F, '$$2 == "cobh_rtm" {run = $$1} END {print run}' runs/runs.csv)
export LANE_RUN TOP_RUN

TABLES := $(addprefix $(TABLE_DIR)/,pin_map.rst scan_chains.rst power.rst clock_report.rst insertion.rst budget_slack.rst \
  peer_route.rst)

.PHONY: tables tables-slack tables-insertion

tables: $(TABLES)
	@echo "tables: figures of lane run $(LANE_RUN) and top run $(TOP_RUN) in $(TABLE_DIR)"

# Routed files of both levels, by content
# A table never starts the flow. It is redone when the content of these files changes.
LAYOUT_FILES := $(foreach level,rtm_lane cobh_rtm,$(addprefix $(BUILD)/$(level)/,final.def final.v final.spef)) \
  $(foreach corner,slow typical fast,$(BUILD)/rtm_lane/rtm_lane_$(corner).lib)
$(eval $(call content_stamp,tables-layout,$(LAYOUT_FILES)))
LAYOUT_STAMP := $(STAMPS)/tables-layout.sum

# Pin map of the top
$(TABLE_DIR)/pin_map.rst: $(LAYOUT_STAMP) $(TABLE_SCRIPTS)/pin_map.tcl $(TABLE_SCRIPTS)/rst.tcl
	tclsh $(TABLE_SCRIPTS)/pin_map.tcl $(BUILD)/cobh_rtm/final.def $(KIT)/lef/asap7_tech_1x_201209.lef $@

# Scan chains of both levels
$(TABLE_DIR)/scan_chains.rst: $(LAYOUT_STAMP) $(TABLE_SCRIPTS)/scan_chains.tcl \
  $(TABLE_SCRIPTS)/netlist.tcl $(TABLE_SCRIPTS)/rst.tcl
	tclsh $(TABLE_SCRIPTS)/scan_chains.tcl $(BUILD)/rtm_lane/final.v $(BUILD)/cobh_rtm/final.v $@

# Power, rail currents and feed points from the idle power check
$(TABLE_DIR)/power.rst: FORCE signoff/cobh_rtm.toml $(TABLE_SCRIPTS)/power_tables.tcl $(TABLE_SCRIPTS)/rst.tcl
	tclsh $(TABLE_SCRIPTS)/power_tables.tcl $(BUILD)/checks/power signoff/cobh_rtm.toml \
	  $(firstword $(call corner_libs,TT)) $@

# Insertion delay of the flat design at each corner
INSERTION_CORNERS := slow typical fast
INSERTION_LIBS_slow = $(call corner_libs,SS)
INSERTION_LIBS_typical = $(call corner_libs,TT)
INSERTION_LIBS_fast = $(call corner_libs,FF)
FLAT_FILES := TOP_NETLIST=$(BUILD)/cobh_rtm/final.v LANE_NETLIST=$(BUILD)/rtm_lane/final.v \
  TOP_SPEF=$(BUILD)/cobh_rtm/final.spef LANE_SPEF=$(BUILD)/rtm_lane/final.spef

tables-insertion: $(foreach corner,$(INSERTION_CORNERS),$(TABLE_WORK)/insertion_$(corner).txt)

$(TABLE_WORK)/insertion_%.txt: $(LAYOUT_STAMP) scripts/read_flat.tcl $(TABLE_SCRIPTS)/insertion.tcl
	mkdir -p $(TABLE_WORK)
	@echo "tables: insertion delay at the $* corner"
	CORNER=$* CELL_LIBS="$(INSERTION_LIBS_$*)" RESULT=$@.new $(FLAT_FILES) \
	  $(call layout,$(TABLE_SCRIPTS)/insertion.tcl,$(TABLE_WORK)/insertion_$*.log)
	mv $@.new $@

$(TABLE_DIR)/clock_report.rst $(TABLE_DIR)/insertion.rst &: FORCE \
  $(foreach corner,$(INSERTION_CORNERS),$(TABLE_WORK)/insertion_$(corner).txt) $(TABLE_SCRIPTS)/clock_tables.tcl $(TABLE_SCRIPTS)/rst.tcl
	tclsh $(TABLE_SCRIPTS)/clock_tables.tcl $(BUILD)/checks/clock_report.rpt $(TABLE_WORK) $(BUILD)/cobh_rtm/final.def $(TABLE_DIR)

# Port group slack of each level alone and flat, in each mode and corner
# The top alone reads the lane's timing view of the same corner.
SLACK_LIBS_slow = $(call corner_libs,SS)
SLACK_LIBS_fast = $(call corner_libs,FF)
SLACK_FILES := $(foreach mode,func shift,$(foreach corner,slow fast, \
  $(foreach level,rtm_lane cobh_rtm flat,$(TABLE_WORK)/slack_$(level)_$(mode)_$(corner).txt)))

tables-slack: $(SLACK_FILES)

define slack_rule
$(TABLE_WORK)/slack_$(1)_$(2)_$(3).txt: $(LAYOUT_STAMP) scripts/read_flat.tcl \
  $(TABLE_SCRIPTS)/port_slack.tcl $(wildcard constraints/*/*.sdc)
	mkdir -p $(TABLE_WORK)
	@echo "tables: port slack of $(1), $(2) mode, $(3) corner"
	LEVEL=$(1) MODE=$(2) CORNER=$(3) CELL_LIBS="$$(SLACK_LIBS_$(3))" RESULT=$$@.new $(FLAT_FILES) \
	  $$(call layout,$(TABLE_SCRIPTS)/port_slack.tcl,$(TABLE_WORK)/slack_$(1)_$(2)_$(3).log)
	mv $$@.new $$@
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(foreach level,rtm_lane cobh_rtm flat, \
  $(eval $(call slack_rule,$(level),$(mode),$(corner))))))

$(TABLE_DIR)/budget_slack.rst $(TABLE_DIR)/peer_route.rst &: $(SLACK_FILES) $(TABLE_SCRIPTS)/budget_tables.tcl \
  $(TABLE_SCRIPTS)/rst.tcl
	tclsh $(TABLE_SCRIPTS)/budget_tables.tcl $(TABLE_WORK) $(TABLE_DIR)/budget_slack.rst $(TABLE_DIR)/peer_route.rst
