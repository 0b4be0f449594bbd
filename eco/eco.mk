# Functional ECOs of the released top

ECO_TREES := rtl tb model models
ECO_TREE_FILES := $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*'))

# Releases
# Release 1.1 applies eco/patches to release 1.0's sources and is laid on release 1.0's
# routed top. Release 1.2 applies eco/release-1.2 after them and is laid on release 1.1's.
# Their chains start from build/cobh_rtm, which now holds release 1.3, so they give releases
# 1.1 and 1.2 only at the commit that the README names for them.
# New cells and nets of each release take a prefix of their own, so that no name of an
# earlier ECO is taken again. Release 1.2 puts a buffer before the new loads of each start
# cell, spreads its new cells and pads them by a site, because release 1.1 filled the rows
# around the buffer's control logic (run record ECO layout of release 1.2).
ECO_SRC := $(BUILD)/eco/src
ECO_DIR := $(BUILD)/cobh_rtm_eco
ECO_START := $(BUILD)/cobh_rtm
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_PREFIX := eco_
ECO_ISOLATE := 0
ECO_PAD_SITES := 0
ECO_SPREAD_DENSITY :=

ECO2_SRC := $(BUILD)/eco2/src
ECO2_DIR := $(BUILD)/cobh_rtm_eco2
ECO2_START := $(ECO_DIR)
ECO2_PATCHES := $(strip $(ECO_PATCHES) $(sort $(wildcard eco/release-1.2/*.patch)))
ECO2_PREFIX := eco2_
ECO2_ISOLATE := 1
ECO2_PAD_SITES := 1
ECO2_SPREAD_DENSITY := 0.7

# Releases 1.3 to 1.5 repair the lane as well as the top, so their copies may change the
# lane's RTL. Both levels are laid out anew from release 1.5's copy in the build's own folders
# (the Makefile's RELEASE_SRC). The copies of releases 1.3 and 1.4 are kept for the runs that
# must fail on them.
ECO3_SRC := $(BUILD)/eco3/src
ECO3_PATCHES := $(strip $(ECO2_PATCHES) $(sort $(wildcard eco/release-1.3/*.patch)))
ECO3_LANE_CHANGES := 1

ECO4_SRC := $(BUILD)/eco4/src
ECO4_PATCHES := $(strip $(ECO3_PATCHES) $(sort $(wildcard eco/release-1.4/*.patch)))
ECO4_LANE_CHANGES := 1

ECO5_SRC := $(RELEASE_SRC)
ECO5_DIR := $(BUILD)/cobh_rtm
ECO5_PATCHES := $(strip $(ECO4_PATCHES) $(sort $(wildcard eco/release-1.5/*.patch)))
ECO5_LANE_CHANGES := 1

# Patched sources of one release: $(call patched_sources,NAME,VAR)
# Unless VAR_LANE_CHANGES is set, the copy must leave the lane's RTL as released.
# The stamp holds the patch names as well as the content, so that a renamed or
# reordered patch is applied again.
# Each make writes its own temporary stamp, since CI runs several makes side by side.
define patched_sources
.PHONY: $(1)-src
$(1)-src: $$($(2)_SRC)/applied

$$(STAMPS)/$(1)-src.sum: FORCE
	@mkdir -p $$(STAMPS)
	@new=$$$$(mktemp $$@.XXXXXX); \
	{ echo $$($(2)_PATCHES) $$(ECO_TREE_FILES); cat $$($(2)_PATCHES) $$(ECO_TREE_FILES); } | md5sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "inputs of $(1)-src changed"; fi

# The lanes are hardened blocks, so only a release that lays them out again may change their RTL.
$$($(2)_SRC)/applied: $$(STAMPS)/$(1)-src.sum
	rm -rf $$($(2)_SRC)
	mkdir -p $$($(2)_SRC)
	cp -r $$(ECO_TREES) $$($(2)_SRC)/
	find $$($(2)_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $$($(2)_PATCHES); do \
	  echo "$(1): applying $$$$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $$($(2)_SRC) < $$$$patch || exit 1; \
	done
	@test -n "$$($(2)_LANE_CHANGES)" || diff -r -q rtl/lane $$($(2)_SRC)/rtl/lane || \
	  { echo "$(1): a patch changes the lane's RTL"; exit 1; }
	echo $$($(2)_PATCHES) > $$@
endef

$(eval $(call patched_sources,eco,ECO))
$(eval $(call patched_sources,eco2,ECO2))
$(eval $(call patched_sources,eco3,ECO3))
$(eval $(call patched_sources,eco4,ECO4))
$(eval $(call patched_sources,eco5,ECO5))

# Runs of the patched testbenches, bench-eco, bench-pair, bench-eco2 and bench-pair2 among
# them, once the patched copy is laid
-include $(ECO_SRC)/tb/eco_runs.mk
-include $(ECO2_SRC)/tb/eco2_runs.mk
-include $(or $(ECO3_RUN_SRC),$(ECO3_SRC))/tb/eco3_runs.mk
-include $(or $(ECO4_RUN_SRC),$(ECO4_SRC))/tb/eco4_runs.mk
-include $(or $(ECO5_RUN_SRC),$(ECO5_SRC))/tb/eco5_runs.mk

# RTL of a patched copy, read when a recipe runs, as a patch can add a file
eco_rtl = $(1)/rtl/common/rtm_pkg.sv \
  $(filter-out %/rtm_pkg.sv,$(sort $(shell ls $(1)/rtl/common/*.sv))) \
  $(sort $(shell ls $(1)/rtl/lane/*.sv)) $(sort $(shell ls $(1)/rtl/top/*.sv))
ECO_RTL = $(call eco_rtl,$(ECO_SRC))
ECO2_RTL = $(call eco_rtl,$(ECO2_SRC))
ECO3_RTL = $(call eco_rtl,$(ECO3_SRC))
ECO4_RTL = $(call eco_rtl,$(ECO4_SRC))
ECO5_RTL = $(TOP_RTL)

# Files of the copies of releases 1.3 to 1.5, which the build reads by name
$(addprefix $(ECO3_SRC)/,$(ECO_TREE_FILES)): $(ECO3_SRC)/applied
	@test -f $@

$(addprefix $(ECO4_SRC)/,$(ECO_TREE_FILES) tb/eco4_runs.mk): $(ECO4_SRC)/applied
	@test -f $@

$(addprefix $(ECO5_SRC)/,$(ECO_TREE_FILES) tb/eco5_runs.mk): $(ECO5_SRC)/applied
	@test -f $@

# Netlists wait on the patched copy, and release 1.2's on the content of its RTL alone
# Its model and testbench patches change more often than its RTL, and each change of the
# copy would otherwise lay the top out again.
ECO_SYNTH_INPUTS := $(ECO_SRC)/applied
ECO2_SYNTH_INPUTS := $(STAMPS)/eco2-rtl.sum

$(STAMPS)/eco2-rtl.sum: $(ECO2_SRC)/applied FORCE
	@cat $(ECO2_RTL) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "RTL of eco2-src changed"; fi

# Testbench of a patched copy, for the own checks of its release
ECO_CHECK_BENCH := $(BUILD)/eco/tb/verilator/$(BENCH_TOP)
ECO_CHECK_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO2_CHECK_BENCH := $(BUILD)/eco2/tb/verilator/$(BENCH_TOP)
ECO2_CHECK_BENCH_FILES := $(addprefix $(ECO2_SRC)/,$(BENCH_FILES))
ECO5_CHECK_BENCH := $(BUILD)/eco5/tb/verilator/$(BENCH_TOP)
ECO5_CHECK_BENCH_FILES := $(addprefix $(ECO5_SRC)/,$(BENCH_FILES))

$(ECO5_CHECK_BENCH): $(ECO5_SRC)/applied
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(@D) -o $(BENCH_TOP) \
	  $(ECO5_RTL) $(patsubst models/%,$(ECO5_SRC)/models/%,$(BENCH_MODELS)) $(ECO5_CHECK_BENCH_FILES) \
	  > $(@D)/../verilator.log 2>&1 || (grep "%Error" $(@D)/../verilator.log | head -20; exit 1)

# Folder in which cobh_rtm is an ECO's layout and rtm_lane the released lane
# Flow scripts find the top under $BUILD by themselves, so a session that must read an
# ECO's layout runs with BUILD set to this folder.
# Release 1.3's levels are the build's own, so it needs no such folder.
ECO_LEVELS := $(BUILD)/eco/levels
ECO2_LEVELS := $(BUILD)/eco2/levels
ECO5_LEVELS := $(BUILD)

# $(call eco_levels,VAR)
eco_levels = $(if $(filter-out $(BUILD),$($(1)_LEVELS)),mkdir -p $($(1)_LEVELS) && \
  ln -sfn ../../$(notdir $($(1)_DIR)) $($(1)_LEVELS)/cobh_rtm && ln -sfn ../../rtm_lane $($(1)_LEVELS)/rtm_lane,true)

# Logic that differs from the start netlist
ECO_DIFF_LIBS := $(CELL_LIBS)
ECO_DIFF_LEFS := $(KIT)/lef/fakeregfile_64x64.lef $(BUILD)/rtm_lane/rtm_lane.lef

# ECO of one release, from its patched copy to GDS: $(call eco_chain,NAME,VAR[,|])
# Every stage saves its database for the next. The layout scripts take the start folder,
# the ECO's folder and the prefix of new names from the environment. With | the stages of a
# signed-off release wait for the ECO scripts but are not redone when one changes.
define eco_chain
.PHONY: $(1)-synth-cobh_rtm $(1)-diff-cobh_rtm $(1)-edit-cobh_rtm $(1)-place-cobh_rtm $(1)-repair-cobh_rtm
.PHONY: $(1)-route-cobh_rtm $(1)-final-cobh_rtm $(1)-cobh_rtm $(1)-except $(1)-slack-released $(1)-picture

$(2)_LAYOUT_ENV = FUNC_SDC=$$(SDC_cobh_rtm) FAST_LIBS="$$(FAST_LIBS)" ECO_START=$$($(2)_START) ECO_DIR=$$($(2)_DIR) \
  ECO_PREFIX=$$($(2)_PREFIX) ECO_ISOLATE=$$($(2)_ISOLATE) ECO_PAD_SITES=$$($(2)_PAD_SITES) \
  ECO_SPREAD_DENSITY=$$($(2)_SPREAD_DENSITY)

# Resynthesis of the patched top, with the settings of the released netlist
$$(eval $$(call content_stamp,synth-$$(notdir $$($(2)_DIR)),$$(wildcard constraints/cobh_rtm/*.sdc) tools/synth.tcl))

$(1)-synth-cobh_rtm: $$($(2)_DIR)/synth.v

$$($(2)_DIR)/synth.v: export SYNTH_TOP = cobh_rtm
$$($(2)_DIR)/synth.v: export SYNTH_FILES = $$($(2)_RTL)
$$($(2)_DIR)/synth.v: export SYNTH_SDC = $$(SDC_cobh_rtm)
$$($(2)_DIR)/synth.v: export SYNTH_BLACKBOXES = rtm_lane
$$($(2)_DIR)/synth.v: export SYNTH_LIBS = $$(CELL_LIBS) $$(SRAM_LIB)
$$($(2)_DIR)/synth.v: export SYNTH_PARAMETERS =
$$($(2)_DIR)/synth.v: $$($(2)_SYNTH_INPUTS) $$(STAMPS)/synth-$$(notdir $$($(2)_DIR)).sum
	$$(call synthesize,$$($(2)_DIR)/synth)
	@! grep -q "rtm_lane #(" $$($(2)_DIR)/synth/synth.v || \
	  (echo "cobh_rtm must instantiate rtm_lane without a parameter override, as a hardened block"; exit 1)
	cp $$($(2)_DIR)/synth/synth.v $$@

# Difference from the start netlist
$(1)-diff-cobh_rtm: $$($(2)_DIR)/diff.tcl

$$($(2)_DIR)/diff.tcl: $$($(2)_DIR)/synth.v $$($(2)_START)/final.v $(3) eco/netlist_diff.py
	@echo "eco diff: $$($(2)_START)/final.v against $$($(2)_DIR)/synth.v"
	@$$(PYTHON_EXE) eco/netlist_diff.py --released $$($(2)_START)/final.v --resynthesized $$($(2)_DIR)/synth.v \
	  --liberty $$(ECO_DIFF_LIBS) --lef $$(ECO_DIFF_LEFS) --prefix $$($(2)_PREFIX) --tcl $$@.new --report $$($(2)_DIR)/diff.rpt \
	  | grep -E "^eco diff|^register"
	mv $$@.new $$@

# Netlist edit, placement, repair, routing and extraction
$(1)-edit-cobh_rtm: $$($(2)_DIR)/edit.odb

$$($(2)_DIR)/edit.odb: $$($(2)_DIR)/diff.tcl $$($(2)_START)/final.odb $(3) eco/edit.tcl
	$$($(2)_LAYOUT_ENV) $$(call layout,eco/edit.tcl,$$($(2)_DIR)/edit.log)
	grep "^eco edit" $$($(2)_DIR)/edit.log

$$($(2)_DIR)/removed_cells.txt: $$($(2)_DIR)/edit.odb
	@test -f $$@

$(1)-place-cobh_rtm: $$($(2)_DIR)/place.odb

$$($(2)_DIR)/place.odb: $$($(2)_DIR)/edit.odb $(3) eco/place.tcl eco/start_cells.tcl
	$$($(2)_LAYOUT_ENV) $$(call layout,eco/place.tcl,$$($(2)_DIR)/place.log)
	grep "^eco place" $$($(2)_DIR)/place.log

$(1)-repair-cobh_rtm: $$($(2)_DIR)/repair.odb

$$($(2)_DIR)/repair.odb: $$($(2)_DIR)/place.odb $(3) eco/repair.tcl eco/start_cells.tcl flow/cobh_rtm/eco.tcl
	$$($(2)_LAYOUT_ENV) $$(call layout,eco/repair.tcl,$$($(2)_DIR)/repair.log)
	grep "^eco repair" $$($(2)_DIR)/repair.log

$(1)-route-cobh_rtm: $$($(2)_DIR)/route.odb

$$($(2)_DIR)/route.odb: $$($(2)_DIR)/repair.odb $(3) eco/route.tcl
	$$($(2)_LAYOUT_ENV) $$(call layout,eco/route.tcl,$$($(2)_DIR)/route.log)
	grep -E "^eco route|DRT-0199" $$($(2)_DIR)/route.log

$(1)-final-cobh_rtm: $$($(2)_DIR)/final.odb

$$($(2)_DIR)/final.odb: $$($(2)_DIR)/route.odb $(3) eco/final.tcl eco/slack.tcl flow/lib/report_timing.tcl
	$$($(2)_LAYOUT_ENV) $$(call layout,eco/final.tcl,$$($(2)_DIR)/final.log)
	grep -E "^(eco final|slack)" $$($(2)_DIR)/final.log

$$($(2)_DIR)/final.def $$($(2)_DIR)/final.v $$($(2)_DIR)/final.spef: $$($(2)_DIR)/final.odb
	@test -f $$@

# GDS, merged as the top's
# The pattern rule of the levels would name the design after the folder, so an ECO has its own.
$(1)-cobh_rtm: $$($(2)_DIR)/final.gds

$$($(2)_DIR)/final.gds: $$($(2)_DIR)/final.def $$(BUILD)/rtm_lane/final.gds
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(KIT)/KLayout/asap7.lyt \
	  --output $$($(2)_DIR)/klayout.lyt --lef-files $$(LEFS_cobh_rtm) --reference-dir $$($(2)_DIR)
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=cobh_rtm -rd in_def=$$($(2)_DIR)/final.def \
	  -rd in_files="$$(GDS_cobh_rtm)" -rd seal_file="" -rd out_file=$$@ -rd tech_file=$$($(2)_DIR)/klayout.lyt \
	  -rd layer_map="" -r $$(FLOW_HOME)/util/def2stream.py > $$($(2)_DIR)/gds.log 2>&1 || (tail -20 $$($(2)_DIR)/gds.log; exit 1)
	grep -E "ERROR|\[ERROR\]" $$($(2)_DIR)/gds.log && exit 1 || true

# Names of the replaced cells, for the sign-off's frozen table
$(1)-except: $$($(2)_DIR)/removed_cells.txt
	$$(PYTHON_EXE) eco/frozen_except.py $$< signoff/cobh_rtm_$(1).toml
	signoff validate signoff/cobh_rtm_$(1).toml

# Slack of the start layout, measured as the ECO's
$(1)-slack-released: $$($(2)_DIR)/reports/released_slack.rpt

$$($(2)_DIR)/reports/released_slack.rpt: $$($(2)_START)/final.odb $$($(2)_START)/final.spef $(3) eco/released_slack.tcl \
  eco/slack.tcl
	$$($(2)_LAYOUT_ENV) $$(call layout,eco/released_slack.tcl,$$($(2)_DIR)/released_slack.log)
	cat $$@

# Picture of the cells that the ECO added, over the routed top
# Highlights need the GUI, so the script runs under -gui on an offscreen display, bounded by a
# timeout, as the pictures of the levels do.
$(1)-picture: doc/images/cobh_rtm_$(1).png

doc/images/cobh_rtm_$(1).png: $$($(2)_DIR)/final.def $$($(2)_START)/final.def $(3) eco/picture.tcl
	mkdir -p doc/images
	IMAGE=$$@ ECO_START=$$($(2)_START) ECO_DIR=$$($(2)_DIR) QT_QPA_PLATFORM=offscreen timeout 600 \
	  openroad -no_splash -gui eco/picture.tcl > $$($(2)_DIR)/picture.log 2>&1 || (tail $$($(2)_DIR)/picture.log; exit 1)
	grep "^picture:" $$($(2)_DIR)/picture.log

# Testbench of the patched copy, for the own checks
$$($(2)_CHECK_BENCH): $$($(2)_SRC)/applied
	@mkdir -p $$(@D)
	verilator $$(VERILATOR_FLAGS) --top-module $$(BENCH_TOP) --Mdir $$(@D) -o $$(BENCH_TOP) \
	  $$($(2)_RTL) $$(patsubst models/%,$$($(2)_SRC)/models/%,$$(BENCH_MODELS)) $$($(2)_CHECK_BENCH_FILES) \
	  > $$(@D)/../verilator.log 2>&1 || (grep "%Error" $$(@D)/../verilator.log | head -20; exit 1)
endef

# Release 1.1 is signed off, and every change of the ECO scripts must leave its layout as it
# is. A new release shows that on a copy of the build, so the stages of release 1.1 are not
# redone when a script changes.
$(eval $(call eco_chain,eco,ECO,|))
$(eval $(call eco_chain,eco2,ECO2))
