# Tool commands

# Pinned, so that layout runs repeat exactly and rebuild the committed views
THREADS ?= 8

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis: $(call synthesize,OUT_DIR)
define synthesize
	mkdir -p $(1)
	SYNTH_OUT=$(1) $(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	grep -E "FLOW-04[012]" $(1)/synth.log || true
endef

# layout step: $(call layout,SCRIPT,LOG)
define layout
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || (tail -30 $(2); exit 1)
endef

# equivalence of the placed partition netlist with its RTL: $(call prove,LEVEL,WORK_DIR)
# The checker refuses inputs in its working folder and paths through links, so it runs
# in the real folder with its inputs one level below.
define prove
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
	  $(foreach parameter,$(SYNTH_PARAMETERS),-G$(parameter)) -o $(2)/in/ref.v $(SYNTH_FILES) > $(2)/ref.log 2>&1
	cp $(BUILD)/$(1)/gpl_eq.v $(2)/in/net.v
	rm -rf $(2)/in/stages && cp -r $(BUILD)/$(1)/synth/stages $(2)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))|' \
	  -e 's|@CLOCKS@|$(subst $(space),$(comma)$(space),$(strip $(CLOCK_PORTS)))|' \
	  -e 's|@RESETS@|$(subst $(space),$(comma)$(space),$(addsuffix :_0,$(strip $(RESET_PORTS))))|' -e "s|:_0|: 0|g" tools/eqcheck_job.yml > $(2)/job.yml
	cd $$(realpath $(2)) && $(EQUIV_TOOL) --config job.yml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; test $$status -eq 0
endef
comma := ,
empty :=
space := $(empty) $(empty)

# constraints that match nothing, from the layout tool's messages: $(call unmatched_names,LOG)
define unmatched_names
	! grep -E "STA-036[0-9]|STA-0471" $(1)
endef

# four-state simulation of one bench run: $(call simulate_bench,FILE_LIST,TOP,PLUSARGS,LOG)
# A failing run is read from its log, so the exit code is not used here.
define simulate_bench
$(SIM_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) $(3) > $(4) 2>&1 || true
endef

# Project checks in the simulator

# four-state run of a check's testbench, cell timing off: $(call simulate_check,FILE_LIST,TOP,PLUSARGS,LOG)
# The exit code is kept, so a failed compile or an $error fails the check.
define simulate_check
$(SIM_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS) $(3) > $(4) 2>&1
endef

# Compiled two-state simulation, for gate-level runs that write activity
# The simulator's verilate mode takes Verilator's options.
VERILATE := $(SIM_TOOL) verilate
