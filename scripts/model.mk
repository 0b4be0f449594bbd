# Protocol model of the peer SKP exchange

BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

.PHONY: model

# Configurations of model/skp_peer.m, each a list of constants set from their default
# A configuration with an expected error must fail with exactly that message, so that the
# model is seen to catch the release 1.0 rule.
MODEL_CONFIGS := scheme-8b10b-groups scheme-8b10b-flush scheme-128b130b scheme-flush-strict \
  margin-window margin-gap release-ahead release-behind release-flush release-symbol0

# Sets up to 25 symbols apart or at least G - 8, no flush, no liveness check
# Every gap, or the liveness check, brings the run close to five minutes.
MODEL_SET_scheme-8b10b-groups := Flushes=0 CommitLiveness=false CloseSpan=24
MODEL_EXPECT_scheme-8b10b-groups :=

# One flush of either block, sets at least G - 8 symbols apart
MODEL_SET_scheme-8b10b-flush := CloseSpan=0
MODEL_EXPECT_scheme-8b10b-flush :=

# Every gap between sets, up to two flushes
MODEL_128B := Symbols=1 Patterns=1 Gap=12 CloseSpan=12 Slack=0
MODEL_SET_scheme-128b130b := $(MODEL_128B) Flushes=2
MODEL_EXPECT_scheme-128b130b :=

# The set that a flush of one block alone costs, shown as an error
MODEL_SET_scheme-flush-strict := $(MODEL_128B) FlushCostsOneSet=false CommitLiveness=false
MODEL_EXPECT_scheme-flush-strict := blocks edit a set differently after a flush

# A match window one cycle short of the offset and latency, and an eligible gap of 8 rows
MODEL_SET_margin-window := $(MODEL_128B) Flushes=0 MatchWindow=7 CommitLiveness=false
MODEL_EXPECT_margin-window := follower's mark arrives after the leader's window closed

MODEL_SET_margin-gap := Symbols=1 Patterns=1 Gap=8 CloseSpan=8 Slack=0 Flushes=2 CommitLiveness=false
MODEL_EXPECT_margin-gap := leader matches the mark of another set

# The release 1.0 rule, one configuration for each of its failures
MODEL_SET_release-ahead := Release=true FollowerSide=1 Flushes=0 CloseSpan=0 CommitLiveness=false
MODEL_EXPECT_release-ahead := blocks edit a set differently

MODEL_SET_release-behind := Release=true FollowerSide=2 SkewMax=3 Flushes=0 CloseSpan=0 CommitLiveness=false
MODEL_EXPECT_release-behind := lanes replace a command that they still hold

MODEL_SET_release-flush := Release=true FollowerSide=2 SkewMax=3 ReleaseSpacing=4 Symbols=1 Patterns=1 \
  Gap=12 CloseSpan=1 Slack=2 CommitLiveness=false
MODEL_EXPECT_release-flush := blocks edit a set differently after a flush

MODEL_SET_release-symbol0 := Release=true FollowerSide=2 SkewMax=3 ReleaseSpacing=16 Flushes=0 CommitLiveness=false
MODEL_EXPECT_release-symbol0 := blocks edit a set differently

model_sed = $(foreach setting,$(MODEL_SET_$(1)),-e 's/^  $(word 1,$(subst =, ,$(setting))) : .*;/  $(word 1,$(subst =, ,$(setting))) : $(word 2,$(subst =, ,$(setting)));/')

model: $(foreach config,$(MODEL_CONFIGS),$(MODEL_DIR)/$(config).done)

# Set the constants of one configuration, and check that each one was found
$(MODEL_DIR)/%.m: model/skp_peer.m scripts/model.mk
	mkdir -p $(@D)
	sed $(call model_sed,$*) $< > $@
	for setting in $(MODEL_SET_$*); do \
	  grep -q "^  $${setting%%=*} : $${setting#*=};" $@ || { echo "model: no constant $${setting%%=*}"; exit 1; }; \
	done

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run one configuration within the time limit
# A time-out, a crash or an uncovered cover statement fails, like an error.
$(MODEL_DIR)/%.done: $(MODEL_DIR)/%.verifier FORCE
	@echo "model: $* running"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ -z "$(MODEL_EXPECT_$*)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	    grep -E "failed|not hit|rror" $(MODEL_DIR)/$*.log | head -5; echo "model: $* FAILED"; exit 1; fi; \
	  echo "model: $* passed"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -q ": $(MODEL_EXPECT_$*)$$" $(MODEL_DIR)/$*.log; then \
	    grep -E "failed|not hit|rror" $(MODEL_DIR)/$*.log | head -5; \
	    echo "model: $* did not fail with \"$(MODEL_EXPECT_$*)\""; exit 1; fi; \
	  echo "model: $* failed with \"$(MODEL_EXPECT_$*)\", as it must"; \
	fi
	@touch $@
