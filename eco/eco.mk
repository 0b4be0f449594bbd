# Functional ECO of the released top

ECO_SRC := $(BUILD)/eco/src
ECO_DIR := $(BUILD)/cobh_rtm_eco
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_TREES := rtl tb model models
ECO_TREE_FILES := $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*'))

.PHONY: eco-src eco-synth-cobh_rtm eco-diff-cobh_rtm eco-edit-cobh_rtm eco-place-cobh_rtm
.PHONY: eco-repair-cobh_rtm eco-route-cobh_rtm eco-final-cobh_rtm eco-cobh_rtm eco-except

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

# Logic that differs from the released netlist
ECO_DIFF_LIBS := $(CELL_LIBS)
ECO_DIFF_LEFS := $(KIT)/lef/fakeregfile_64x64.lef $(BUILD)/rtm_lane/rtm_lane.lef

eco-diff-cobh_rtm: $(ECO_DIR)/diff.json

$(ECO_DIR)/diff.json: $(ECO_DIR)/synth.v $(BUILD)/cobh_rtm/final.v eco/netlist_diff.py
	$(PYTHON_EXE) eco/netlist_diff.py --released $(BUILD)/cobh_rtm/final.v --resynthesized $(ECO_DIR)/synth.v \
	  --liberty $(ECO_DIFF_LIBS) --lef $(ECO_DIFF_LEFS) --json $@.new --report $(ECO_DIR)/diff.rpt \
	  | grep -E "^eco diff|^register"
	mv $@.new $@

# Names of the replaced cells, for the sign-off's frozen table
eco-except: $(ECO_DIR)/removed_cells.txt
	$(PYTHON_EXE) eco/frozen_except.py $< signoff/cobh_rtm_eco.toml
	signoff validate signoff/cobh_rtm_eco.toml
