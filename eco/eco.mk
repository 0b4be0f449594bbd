# Functional ECO of the released top

ECO_SRC := $(BUILD)/eco/src
ECO_DIR := $(BUILD)/cobh_rtm_eco
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_TREES := rtl tb model models
ECO_TREE_FILES := $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*'))

.PHONY: eco-src eco-synth-cobh_rtm eco-diff-cobh_rtm eco-edit-cobh_rtm eco-place-cobh_rtm
.PHONY: eco-repair-cobh_rtm eco-route-cobh_rtm eco-final-cobh_rtm eco-cobh_rtm eco-except eco-slack-released

# Patched sources
# The stamp holds the patch names as well as the content, so that a renamed or
# reordered patch is applied again.
eco-src: $(ECO_SRC)/applied

$(STAMPS)/eco-src.sum: FORCE
	@mkdir -p $(STAMPS)
	@{ echo $(ECO_PATCHES) $(ECO_TREE_FILES); cat $(ECO_PATCHES) $(ECO_TREE_FILES); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco-src changed"; fi

$(ECO_SRC)/applied: $(STAMPS)/eco-src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@# The lanes are hardened blocks, so no patch may change their RTL.
	@diff -r -q rtl/lane $(ECO_SRC)/rtl/lane || { echo "eco: a patch changes the lane's RTL"; exit 1; }
	echo $(ECO_PATCHES) > $@

# Runs of the patched testbench, bench-eco and bench-pair among them, once
# eco-src has laid it
-include $(ECO_SRC)/tb/eco_runs.mk

# Resynthesis of the patched top, with the settings of the released netlist
# The file lists are read when the recipe runs, as a patch can add a file.
ECO_RTL = $(ECO_SRC)/rtl/common/rtm_pkg.sv \
  $(filter-out %/rtm_pkg.sv,$(sort $(shell ls $(ECO_SRC)/rtl/common/*.sv))) \
  $(sort $(shell ls $(ECO_SRC)/rtl/lane/*.sv)) $(sort $(shell ls $(ECO_SRC)/rtl/top/*.sv))

$(eval $(call content_stamp,synth-cobh_rtm_eco,$(wildcard constraints/cobh_rtm/*.sdc) tools/synth.tcl))

eco-synth-cobh_rtm: $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.v: export SYNTH_TOP = cobh_rtm
$(ECO_DIR)/synth.v: export SYNTH_FILES = $(ECO_RTL)
$(ECO_DIR)/synth.v: export SYNTH_SDC = $(SDC_cobh_rtm)
$(ECO_DIR)/synth.v: export SYNTH_BLACKBOXES = rtm_lane
$(ECO_DIR)/synth.v: export SYNTH_LIBS = $(CELL_LIBS) $(SRAM_LIB)
$(ECO_DIR)/synth.v: export SYNTH_PARAMETERS =
$(ECO_DIR)/synth.v: $(ECO_SRC)/applied $(STAMPS)/synth-cobh_rtm_eco.sum
	$(call synthesize,$(ECO_DIR)/synth)
	@! grep -q "rtm_lane #(" $(ECO_DIR)/synth/synth.v || \
	  (echo "cobh_rtm must instantiate rtm_lane without a parameter override, as a hardened block"; exit 1)
	cp $(ECO_DIR)/synth/synth.v $@

# Testbench of the patched sources, for the own checks on the ECO
ECO_BENCH := $(BUILD)/eco/tb/verilator/$(BENCH_TOP)
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_BENCH_MODELS := $(patsubst models/%,$(ECO_SRC)/models/%,$(BENCH_MODELS))

$(ECO_BENCH): $(ECO_SRC)/applied
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(@D) -o $(BENCH_TOP) \
	  $(ECO_RTL) $(ECO_BENCH_MODELS) $(ECO_BENCH_FILES) > $(@D)/../verilator.log 2>&1 || \
	  (grep "%Error" $(@D)/../verilator.log | head -20; exit 1)

# Logic that differs from the released netlist
ECO_DIFF_LIBS := $(CELL_LIBS)
ECO_DIFF_LEFS := $(KIT)/lef/fakeregfile_64x64.lef $(BUILD)/rtm_lane/rtm_lane.lef

eco-diff-cobh_rtm: $(ECO_DIR)/diff.tcl

$(ECO_DIR)/diff.tcl: $(ECO_DIR)/synth.v $(BUILD)/cobh_rtm/final.v eco/netlist_diff.py
	@echo "eco diff: $(BUILD)/cobh_rtm/final.v against $(ECO_DIR)/synth.v"
	@$(PYTHON_EXE) eco/netlist_diff.py --released $(BUILD)/cobh_rtm/final.v --resynthesized $(ECO_DIR)/synth.v \
	  --liberty $(ECO_DIFF_LIBS) --lef $(ECO_DIFF_LEFS) --tcl $@.new --report $(ECO_DIR)/diff.rpt \
	  | grep -E "^eco diff|^register"
	mv $@.new $@

# Names of the replaced cells, for the sign-off's frozen table
eco-except: $(ECO_DIR)/removed_cells.txt
	$(PYTHON_EXE) eco/frozen_except.py $< signoff/cobh_rtm_eco.toml
	signoff validate signoff/cobh_rtm_eco.toml

# Folder in which cobh_rtm is the ECO's layout and rtm_lane the released lane
# Flow scripts find the top under $BUILD by themselves, so a session that must read the
# ECO's layout runs with BUILD=$(ECO_LEVELS).
ECO_LEVELS := $(BUILD)/eco/levels

define eco_levels
mkdir -p $(ECO_LEVELS)
ln -sfn ../../$(notdir $(ECO_DIR)) $(ECO_LEVELS)/cobh_rtm
ln -sfn ../../rtm_lane $(ECO_LEVELS)/rtm_lane
endef

# Layout stages on the released database, each saved for the next
ECO_LAYOUT_ENV = FUNC_SDC=$(SDC_cobh_rtm) FAST_LIBS="$(FAST_LIBS)"

eco-edit-cobh_rtm: $(ECO_DIR)/edit.odb

$(ECO_DIR)/edit.odb: $(ECO_DIR)/diff.tcl $(BUILD)/cobh_rtm/final.odb eco/edit.tcl
	$(ECO_LAYOUT_ENV) $(call layout,eco/edit.tcl,$(ECO_DIR)/edit.log)
	grep "^eco edit" $(ECO_DIR)/edit.log

$(ECO_DIR)/removed_cells.txt: $(ECO_DIR)/edit.odb
	@test -f $@

eco-place-cobh_rtm: $(ECO_DIR)/place.odb

$(ECO_DIR)/place.odb: $(ECO_DIR)/edit.odb eco/place.tcl eco/start_cells.tcl
	$(ECO_LAYOUT_ENV) $(call layout,eco/place.tcl,$(ECO_DIR)/place.log)
	grep "^eco place" $(ECO_DIR)/place.log

eco-repair-cobh_rtm: $(ECO_DIR)/repair.odb

$(ECO_DIR)/repair.odb: $(ECO_DIR)/place.odb eco/repair.tcl eco/start_cells.tcl flow/cobh_rtm/eco.tcl
	$(ECO_LAYOUT_ENV) $(call layout,eco/repair.tcl,$(ECO_DIR)/repair.log)
	grep "^eco repair" $(ECO_DIR)/repair.log

eco-route-cobh_rtm: $(ECO_DIR)/route.odb

$(ECO_DIR)/route.odb: $(ECO_DIR)/repair.odb eco/route.tcl
	$(ECO_LAYOUT_ENV) $(call layout,eco/route.tcl,$(ECO_DIR)/route.log)
	grep -E "^eco route|DRT-0199" $(ECO_DIR)/route.log

eco-final-cobh_rtm: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.odb: $(ECO_DIR)/route.odb eco/final.tcl eco/slack.tcl flow/lib/report_timing.tcl
	$(ECO_LAYOUT_ENV) $(call layout,eco/final.tcl,$(ECO_DIR)/final.log)
	grep -E "^(eco final|slack)" $(ECO_DIR)/final.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb
	@test -f $@

# Slack of the released layout, measured as the ECO's
eco-slack-released: $(ECO_DIR)/reports/released_slack.rpt

$(ECO_DIR)/reports/released_slack.rpt: $(BUILD)/cobh_rtm/final.odb $(BUILD)/cobh_rtm/final.spef eco/released_slack.tcl eco/slack.tcl
	$(ECO_LAYOUT_ENV) $(call layout,eco/released_slack.tcl,$(ECO_DIR)/released_slack.log)
	cat $@

# GDS, merged as the top's
# The pattern rule of the levels would name the design after the folder, so the ECO has its own.
eco-cobh_rtm: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(BUILD)/rtm_lane/final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/klayout.lyt --lef-files $(LEFS_cobh_rtm) --reference-dir $(ECO_DIR)
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=cobh_rtm -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_files="$(GDS_cobh_rtm)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1 || (tail -20 $(ECO_DIR)/gds.log; exit 1)
	grep -E "ERROR|\[ERROR\]" $(ECO_DIR)/gds.log && exit 1 || true

# Picture of the cells that the ECO added, over the routed top
# Highlights need the GUI, so the script runs under -gui on an offscreen display, bounded by a
# timeout, as the pictures of the levels do.
.PHONY: eco-picture
eco-picture: doc/images/cobh_rtm_eco.png

doc/images/cobh_rtm_eco.png: $(ECO_DIR)/final.def $(BUILD)/cobh_rtm/final.def eco/picture.tcl
	mkdir -p doc/images
	IMAGE=$@ QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -gui eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 || (tail $(ECO_DIR)/picture.log; exit 1)
	grep "^picture:" $(ECO_DIR)/picture.log
