# Cobh-RTM build

BUILD ?= build

include tools/tools.mk

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT)/lib/NLDM
VTS := RVT LVT SLVT

# Cell libraries of one corner: $(call corner_libs,SS|TT|FF)
corner_libs = $(foreach vt,$(VTS),$(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
CELL_LIBS := $(call corner_libs,SS)
SRAM_LIB := $(KIT_LIBS)/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin, and scan flops, clock gates and negative-edge flops
# are placed by the RTL or the scan step, never by synthesis.
DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*

# Sources
# rtl/ and tb/ hold release 1.0 as it was signed off, and every later release is a patched
# copy of them (eco/eco.mk). Releases 1.3 to 1.5 repair the lane as well as the top, so both
# levels are laid out from release 1.5's copy, which make lays before synthesis. No patch adds
# an RTL file.
RELEASE_SRC := $(BUILD)/eco5/src
COMMON_RTL := rtl/common/rtm_pkg.sv $(filter-out rtl/common/rtm_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_1_0_LANE := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
RTL_1_0_TOP := $(RTL_1_0_LANE) $(sort $(wildcard rtl/top/*.sv))
LANE_RTL ?= $(addprefix $(RELEASE_SRC)/,$(RTL_1_0_LANE))
TOP_RTL ?= $(addprefix $(RELEASE_SRC)/,$(RTL_1_0_TOP))
SDC_rtm_lane ?= constraints/rtm_lane/func.sdc
SDC_cobh_rtm ?= constraints/cobh_rtm/func.sdc

include tb/bench.mk
include scripts/power_checks.mk
include scripts/checks.mk
include scripts/own_checks.mk
include scripts/layout_checks.mk
include scripts/model.mk

export BUILD THREADS
export DONT_USE
export CELL_LIBS

LEVELS := rtm_lane cobh_rtm
STEPS := synth floorplan gpl place picture

.PHONY: all ci-flow clean views-rtm_lane check-rtm_lane prove-rtm_lane
.PHONY: $(foreach step,$(STEPS),$(addprefix $(step)-,$(LEVELS)))
.PHONY: $(addprefix picture-regions-,$(LEVELS))

all: place-rtm_lane place-cobh_rtm picture-rtm_lane picture-cobh_rtm picture-regions-rtm_lane picture-regions-cobh_rtm

# Content stamps
# A checkout lays every file anew, so a stage is redone when the content of its
# inputs changes, not their dates. Each stamp is rewritten only then.
STAMPS := $(BUILD)/stamps

define content_stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@new=$$$$(mktemp $$@.XXXXXX); cat $(2) | md5sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "inputs of $(1) changed"; fi
endef

.PHONY: FORCE

# Keep every file that a pattern rule makes, such as final.def, which make would else delete
.SECONDARY:
FORCE:

$(eval $(call content_stamp,synth-rtm_lane,$(LANE_RTL) $(wildcard constraints/rtm_lane/*.sdc) tools/synth.tcl))
$(eval $(call content_stamp,synth-cobh_rtm,$(TOP_RTL) $(wildcard constraints/cobh_rtm/*.sdc) tools/synth.tcl))

# Lay the release's copy before its RTL is read
$(STAMPS)/synth-rtm_lane.sum $(STAMPS)/synth-cobh_rtm.sum: $(RELEASE_SRC)/applied
$(foreach level,$(LEVELS),$(eval $(call content_stamp,floorplan-$(level),$(addprefix flow/$(level)/,setup.tcl floorplan.tcl pdn.tcl pins.tcl) flow/lib/read_design.tcl flow/lib/scan_swap.tcl)))
$(foreach level,$(LEVELS),$(eval $(call content_stamp,gpl-$(level),flow/lib/global_place.tcl flow/lib/scan_stitch.tcl)))
$(foreach level,$(LEVELS),$(eval $(call content_stamp,place-$(level),flow/$(level)/place.tcl flow/lib/report_timing.tcl)))
$(foreach level,$(LEVELS),$(eval $(call content_stamp,cts-$(level),flow/lib/clock_tree.tcl $(wildcard flow/$(level)/clock*.tcl))))
$(foreach level,$(LEVELS),$(eval $(call content_stamp,route-$(level),flow/lib/route.tcl)))
$(eval $(call content_stamp,views-rtm_lane,constraints/rtm_lane/view.sdc flow/lib/write_views.tcl))
$(eval $(call content_stamp,views-cobh_rtm,constraints/cobh_rtm/view.sdc constraints/cobh_rtm/common.sdc flow/lib/write_block_views.tcl))
$(foreach mode,func shift,$(eval $(call content_stamp,sdc-$(mode)-cobh_rtm,constraints/cobh_rtm/$(mode).sdc constraints/cobh_rtm/common.sdc constraints/cobh_rtm/view.sdc flow/lib/write_mode_sdc.tcl)))

# Synthesis

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))

$(BUILD)/rtm_lane/synth.v: export SYNTH_TOP = rtm_lane
$(BUILD)/rtm_lane/synth.v: export SYNTH_FILES = $(LANE_RTL)
$(BUILD)/rtm_lane/synth.v: export SYNTH_SDC = $(SDC_rtm_lane)
$(BUILD)/rtm_lane/synth.v: export SYNTH_BLACKBOXES =
$(BUILD)/rtm_lane/synth.v: export SYNTH_LIBS = $(CELL_LIBS)
$(BUILD)/rtm_lane/synth.v: export SYNTH_PARAMETERS =
$(BUILD)/rtm_lane/synth.v: $(STAMPS)/synth-rtm_lane.sum
	$(call synthesize,$(BUILD)/rtm_lane/synth)
	cp $(BUILD)/rtm_lane/synth/synth.v $@

$(BUILD)/cobh_rtm/synth.v: export SYNTH_TOP = cobh_rtm
$(BUILD)/cobh_rtm/synth.v: export SYNTH_FILES = $(TOP_RTL)
$(BUILD)/cobh_rtm/synth.v: export SYNTH_SDC = $(SDC_cobh_rtm)
$(BUILD)/cobh_rtm/synth.v: export SYNTH_BLACKBOXES = rtm_lane
$(BUILD)/cobh_rtm/synth.v: export SYNTH_LIBS = $(CELL_LIBS) $(SRAM_LIB)
$(BUILD)/cobh_rtm/synth.v: export SYNTH_PARAMETERS =
$(BUILD)/cobh_rtm/synth.v: $(STAMPS)/synth-cobh_rtm.sum
	$(call synthesize,$(BUILD)/cobh_rtm/synth)
	@! grep -q "rtm_lane #(" $(BUILD)/cobh_rtm/synth/synth.v || \
	  (echo "cobh_rtm must instantiate rtm_lane without a parameter override, as a hardened block"; exit 1)
	cp $(BUILD)/cobh_rtm/synth/synth.v $@

# Layout of each level: floorplan, global placement, placement

$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/floorplan.odb))
$(foreach level,$(LEVELS),$(eval gpl-$(level): $(BUILD)/$(level)/gpl.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/place.odb))

$(BUILD)/rtm_lane/floorplan.odb: export FUNC_SDC = $(SDC_rtm_lane)
$(BUILD)/rtm_lane/gpl.odb: export FUNC_SDC = $(SDC_rtm_lane)
$(BUILD)/rtm_lane/place.odb: export FUNC_SDC = $(SDC_rtm_lane)
$(BUILD)/cobh_rtm/floorplan.odb: export FUNC_SDC = $(SDC_cobh_rtm)
$(BUILD)/cobh_rtm/gpl.odb: export FUNC_SDC = $(SDC_cobh_rtm)
$(BUILD)/cobh_rtm/place.odb: export FUNC_SDC = $(SDC_cobh_rtm)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v $(STAMPS)/floorplan-%.sum
	$(call layout,flow/$*/floorplan.tcl,$(BUILD)/$*/floorplan.log)
	grep -E "^(scan swap|pins):" $(BUILD)/$*/floorplan.log || true

$(BUILD)/cobh_rtm/floorplan.odb: $(BUILD)/rtm_lane/rtm_lane.lef $(BUILD)/rtm_lane/rtm_lane_slow.lib

$(BUILD)/%/gpl.odb: $(BUILD)/%/floorplan.odb $(STAMPS)/gpl-%.sum
	LEVEL=$* $(call layout,flow/lib/global_place.tcl,$(BUILD)/$*/gpl.log)
	grep -E "^scan chain" $(BUILD)/$*/gpl.log

$(BUILD)/%/place.odb: $(BUILD)/%/gpl.odb $(STAMPS)/place-%.sum
	$(call layout,flow/$*/place.tcl,$(BUILD)/$*/place.log)
	cat $(BUILD)/$*/reports/place_summary.rpt

# Clock trees, routing and the final layout
# These stages repair hold at the fast corner too, so they load both corners.

FAST_LIBS := $(call corner_libs,FF)
$(BUILD)/rtm_lane/%.odb: export FUNC_SDC = $(SDC_rtm_lane)
$(BUILD)/cobh_rtm/%.odb: export FUNC_SDC = $(SDC_cobh_rtm)

$(foreach level,$(LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/cts.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/route.odb))
$(foreach level,$(LEVELS),$(eval eco-$(level): $(BUILD)/$(level)/eco.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): $(BUILD)/$(level)/final.odb))
$(foreach level,$(LEVELS),$(eval gds-$(level): $(BUILD)/$(level)/final.gds))

$(BUILD)/cobh_rtm/cts.odb: $(LANE_VIEWS)

$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb $(STAMPS)/cts-%.sum
	LEVEL=$* FAST_LIBS="$(FAST_LIBS)" $(call layout,flow/lib/clock_tree.tcl,$(BUILD)/$*/cts.log)
	cat $(BUILD)/$*/reports/cts_summary.rpt

$(BUILD)/%/route.odb: $(BUILD)/%/cts.odb $(STAMPS)/route-%.sum
	LEVEL=$* FAST_LIBS="$(FAST_LIBS)" $(call layout,flow/lib/route.tcl,$(BUILD)/$*/route.log)
	cat $(BUILD)/$*/reports/grt_summary.rpt

# The stages after routing wait for their scripts but are not redone when one changes, as the
# others are not redone when a file changes only its date. The flow is frozen with release 1.0,
# and a checkout would otherwise redo both levels and every ECO on them.
$(BUILD)/%/eco.odb: $(BUILD)/%/route.odb | flow/lib/eco.tcl flow/%/eco.tcl
	LEVEL=$* FAST_LIBS="$(FAST_LIBS)" $(call layout,flow/lib/eco.tcl,$(BUILD)/$*/eco.log)
	grep -E "^(worst slack|Number of violations)|DRT-0199" $(BUILD)/$*/eco.log | tail -4

# Lane edits of release 1.3 on the routed database, after the flow's own repair: a bare
# reset port gets its buffer, and no chain ends on a synchronizer's first stage
$(eval $(call content_stamp,lane-edits,eco/lane_edits.tcl))

$(BUILD)/rtm_lane/eco.odb: $(BUILD)/rtm_lane/route.odb $(STAMPS)/lane-edits.sum | flow/lib/eco.tcl flow/rtm_lane/eco.tcl
	LEVEL=rtm_lane FAST_LIBS="$(FAST_LIBS)" $(call layout,flow/lib/eco.tcl,$(BUILD)/rtm_lane/eco.log)
	grep -E "^(worst slack|Number of violations)|DRT-0199" $(BUILD)/rtm_lane/eco.log | tail -4
	LEVEL=rtm_lane FAST_LIBS="$(FAST_LIBS)" $(call layout,eco/lane_edits.tcl,$(BUILD)/rtm_lane/lane_edits.log)
	grep -E "^(lane edit|worst slack)|DRT-0199" $(BUILD)/rtm_lane/lane_edits.log

# Top edits of release 1.5 on the routed database, after the flow's own repair: no chain
# branch ends on a synchronizer's first stage
$(eval $(call content_stamp,top-edits,eco/top_edits.tcl))

$(BUILD)/cobh_rtm/eco.odb: $(BUILD)/cobh_rtm/route.odb $(STAMPS)/top-edits.sum | flow/lib/eco.tcl flow/cobh_rtm/eco.tcl
	LEVEL=cobh_rtm FAST_LIBS="$(FAST_LIBS)" $(call layout,flow/lib/eco.tcl,$(BUILD)/cobh_rtm/eco.log)
	grep -E "^(worst slack|Number of violations)|DRT-0199" $(BUILD)/cobh_rtm/eco.log | tail -4
	LEVEL=cobh_rtm FAST_LIBS="$(FAST_LIBS)" $(call layout,eco/top_edits.tcl,$(BUILD)/cobh_rtm/top_edits.log)
	grep -E "^(top edit|worst slack)|DRT-0199" $(BUILD)/cobh_rtm/top_edits.log

$(BUILD)/%/final.odb: $(BUILD)/%/eco.odb | flow/lib/finish.tcl flow/lib/report_latency.tcl
	LEVEL=$* FAST_LIBS="$(FAST_LIBS)" $(call layout,flow/lib/finish.tcl,$(BUILD)/$*/final.log)
	cat $(BUILD)/$*/reports/final_summary.rpt

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb
	@test -f $@

# GDS, merged from the final DEF and the cells' layouts
# The technology file's LEF paths count from the DEF's folder, or the GDS loses its vias.
CELL_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_rtm_lane := $(CELL_GDS)
GDS_cobh_rtm := $(CELL_GDS) $(BUILD)/rtm_lane/final.gds
LEFS_rtm_lane := $(CELL_LEFS)
LEFS_cobh_rtm := $(CELL_LEFS) $(KIT)/lef/fakeregfile_64x64.lef $(BUILD)/rtm_lane/rtm_lane.lef

$(BUILD)/cobh_rtm/final.gds: $(BUILD)/rtm_lane/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(BUILD)/$*/klayout.lyt --lef-files $(LEFS_$*) --reference-dir $(BUILD)/$*
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$* -rd in_def=$(BUILD)/$*/final.def \
	  -rd in_files="$(GDS_$*)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/$*/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$*/gds.log 2>&1 || (tail -20 $(BUILD)/$*/gds.log; exit 1)
	grep -E "ERROR|\[ERROR\]" $(BUILD)/$*/gds.log && exit 1 || true

# Partition views for the top: abstract and timing models of the lane
# The views come from the routed lane, or from the placed one with VIEW_STAGE=place (CI). A view
# is replaced only when its content changes, so that the top is not laid out again for nothing.

VIEW_STAGE ?= final
LANE_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/rtm_lane/rtm_lane_$(corner).lib)
VIEW_INPUTS := $(BUILD)/rtm_lane/$(VIEW_STAGE).odb $(STAMPS)/views-rtm_lane.sum

views-rtm_lane: $(foreach corner,slow typical fast,$(BUILD)/rtm_lane/views_$(corner).done)

# The view constraints leave out the input drivers, which would be counted into every arc.
# Each corner is written in a session of its own.
$(BUILD)/rtm_lane/views_typical.done: export CELL_LIBS = $(call corner_libs,TT)
$(BUILD)/rtm_lane/views_fast.done: export CELL_LIBS = $(call corner_libs,FF)
$(BUILD)/rtm_lane/views_%.done: $(VIEW_INPUTS)
	LEVEL=rtm_lane CORNER=$* STAGE=$(VIEW_STAGE) FUNC_SDC=constraints/rtm_lane/view.sdc \
	  $(call layout,flow/lib/write_views.tcl,$(BUILD)/rtm_lane/views_$*.log)
	for view in $(BUILD)/rtm_lane/views_$*/*; do \
	  cmp -s $$view $(BUILD)/rtm_lane/$$(basename $$view) || cp $$view $(BUILD)/rtm_lane/; \
	done
	touch $@

# A pattern rule without a recipe would cancel the rule, so each has one
$(BUILD)/rtm_lane/rtm_lane.lef: $(BUILD)/rtm_lane/views_slow.done
	@test -f $@
$(BUILD)/rtm_lane/rtm_lane_%.lib: $(BUILD)/rtm_lane/views_%.done
	@test -f $@

# Checks of the partition flow in CI

check-rtm_lane: $(BUILD)/rtm_lane/gpl.odb flow/lib/check_flow.tcl
	LEVEL=rtm_lane FUNC_SDC=$(SDC_rtm_lane) $(call layout,flow/lib/check_flow.tcl,$(BUILD)/rtm_lane/check.log)
	grep -E "^check" $(BUILD)/rtm_lane/check.log
	$(call unmatched_names,$(BUILD)/rtm_lane/check.log)

prove-rtm_lane: export SYNTH_FILES = $(LANE_RTL)
prove-rtm_lane: export SYNTH_LIBS = $(CELL_LIBS)
prove-rtm_lane: SYNTH_PARAMETERS =
prove-rtm_lane: SCAN_OUTPUTS = scan_out
prove-rtm_lane: CLOCK_PORTS = rx_clk tx_clk core_clk
prove-rtm_lane: RESET_PORTS = core_rst_n rx_rst_n tx_rst_n
prove-rtm_lane: $(BUILD)/rtm_lane/gpl.odb
	$(call prove,rtm_lane,$(BUILD)/rtm_lane/prove)

ci-flow: check-rtm_lane prove-rtm_lane

# Layout pictures

$(foreach level,$(LEVELS),$(eval picture-$(level): doc/images/$(level).png))

doc/images/%.png: $(BUILD)/%/final.def flow/lib/picture.tcl
	mkdir -p doc/images
	LEVEL=$* QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || (tail $(BUILD)/$*/picture.log; exit 1)

# Pictures by clock region, with the supply mesh hidden
# Highlights need the GUI, so the script runs under -gui on an offscreen display and ends with exit.
# A failed command leaves the GUI waiting at its prompt, so the run is bounded by a timeout.
$(foreach level,$(LEVELS),$(eval picture-regions-$(level): doc/images/$(level)_regions.png))

doc/images/%_regions.png: $(BUILD)/%/final.def flow/lib/picture_regions.tcl
	mkdir -p doc/images
	LEVEL=$* QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -gui flow/lib/picture_regions.tcl > $(BUILD)/$*/picture_regions.log 2>&1 || (tail $(BUILD)/$*/picture_regions.log; exit 1)
	grep "^picture:" $(BUILD)/$*/picture_regions.log

clean:
	rm -rf $(BUILD)/rtm_lane $(BUILD)/cobh_rtm

# Whole sign-off
# Both levels of release 1.3 are built to GDS. The lane's run comes first because the top's
# check of the levels reads it, and the project's own checks then run on the same layout.
# Every step runs even after a failure, and the target fails if any of them did. The ECO
# layouts of releases 1.1 and 1.2 are no longer built here; the README names the commit at
# which their chains and configurations ran.
SIGNOFF_JOBS ?= 6

# Give SIGNOFF_ARGS=--record to write the figures of both runs to runs/signoff.csv
SIGNOFF_ARGS ?=
OWN_CHECKS := check-floorplan-rtm_lane check-floorplan-cobh_rtm check-scan-rtm_lane check-scan-cobh_rtm \
  check-reset check-flat-timing check-clocks check-vt-util check-idle-power check-liberty-flat

# A failure is kept in a file, not a shell variable, so that the line that starts the own
# checks holds no sign-off run, which make -n would otherwise start with it.
SIGNOFF_FAILED := $(BUILD)/signoff.failed

.PHONY: signoff own-checks own-checks-eco own-checks-eco2
signoff:
	$(MAKE) gds-rtm_lane views-rtm_lane gds-cobh_rtm handoff picture-rtm_lane picture-cobh_rtm \
	  picture-regions-rtm_lane picture-regions-cobh_rtm
	rm -f $(SIGNOFF_FAILED)
	signoff run signoff/rtm_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED)
	signoff run signoff/cobh_rtm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED)
	$(MAKE) own-checks || touch $(SIGNOFF_FAILED)
	@! test -f $(SIGNOFF_FAILED) || { echo "signoff: a sign-off run or an own check failed"; exit 1; }

# Own checks of release 1.5, with the activity of its own testbench
own-checks: $(ECO5_CHECK_BENCH)
	$(MAKE) -k $(OWN_CHECKS) POWER_BENCH=$(ECO5_CHECK_BENCH) POWER_BENCH_FILES="$(ECO5_CHECK_BENCH_FILES)"

# Own checks on an ECO's layout, its patched RTL and its testbench: $(call eco_check_inputs,VAR)
# An ECO has no placed stage of its own, so the floorplan check reads its final database.
# The RTL list is read from the patched copy when the recipe starts, after the copy is laid.
eco_check_inputs = TOP_DIR=$($(1)_DIR) TOP_PLACED_DB=$($(1)_DIR)/final.odb RESET_RTL="$($(1)_RTL)" \
  POWER_BENCH=$($(1)_CHECK_BENCH) POWER_BENCH_FILES="$($(1)_CHECK_BENCH_FILES)"

# The hand-off holds release 1.3's top, so an ECO's timing models are read beside its layout.
own-checks-eco: eco-src
	$(MAKE) -k $(OWN_CHECKS) $(call eco_check_inputs,ECO) LIBERTY_VIEWS=$(ECO_DIR)/views

own-checks-eco2: eco2-src
	$(MAKE) -k $(OWN_CHECKS) $(call eco_check_inputs,ECO2) LIBERTY_VIEWS=$(ECO2_DIR)/views

# Hand-off tables, which read the build through a content stamp of their own
include scripts/tables.mk
include eco/eco.mk

# Hand-off of release 1.3
include scripts/handoff.mk
