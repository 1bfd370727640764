# MURPHI MODELS

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_RUMUR_FLAGS := --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck

MODELS := engine_context queue_pages

# model:switch:property that the variant must fail
MODEL_BUGS := \
  engine_context:NoForwarding:data \
  engine_context:AdjacentOnly:data \
  engine_context:NoResetSweep:data \
  engine_context:ReadNotHeld:port \
  engine_context:StallAll:deadlock \
  queue_pages:HoldAtInput:order \
  queue_pages:KeepEndedTail:ownership \
  queue_pages:NoSnoop:data \
  queue_pages:DeferredLink:ownership \
  queue_pages:EarlyFull:full \
  queue_pages:NoSpill:deadlock

model_field = $(word $(2),$(subst :, ,$(1)))
MODEL_BUG_NAMES := $(foreach bug,$(MODEL_BUGS),$(call model_field,$(bug),2))

.PHONY: model model-bug model-clean $(addprefix model-,$(MODELS)) $(addprefix model-bug-,$(MODEL_BUG_NAMES))

model: $(addprefix model-,$(MODELS))

model-bug: $(addprefix model-bug-,$(MODEL_BUG_NAMES))

model-clean:
	rm -rf $(MODEL_BUILD)

# VERIFIERS
$(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# CORRECT MODELS
# A run that times out, crashes or ends without the summary line fails.
define model_rule
model-$(1): $(MODEL_BUILD)/$(1).bin
	@echo "model $(1)"
	@status=0; timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	  grep -E 'No error found|error\(s\) found|states, .* rules fired' $(MODEL_BUILD)/$(1).log; \
	  test $$$$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$(1).log || \
	  { echo "model $(1) FAILED (exit $$$$status), see $(MODEL_BUILD)/$(1).log"; exit 1; }
endef

$(foreach model,$(MODELS),$(eval $(call model_rule,$(model))))

# FAULT VARIANTS
# A variant passes only when its verifier reports an error on the expected property.
define model_bug_rule
$(MODEL_BUILD)/bug_$(2).m: $(MODEL_DIR)/$(1).m
	@mkdir -p $$(@D)
	grep -q '^  $(2) : false;' $$<
	sed 's/^  $(2) : false;/  $(2) : true;/' $$< > $$@

model-bug-$(2): $(MODEL_BUILD)/bug_$(2).bin
	@echo "model $(1) with $(2), must fail on $(3)"
	@status=0; timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/bug_$(2).log 2>&1 || status=$$$$?; \
	  grep -E -m 1 '(invariant|liveness property) "|Assertion failed' $(MODEL_BUILD)/bug_$(2).log; \
	  test $$$$status -eq 1 && \
	  grep -E -q '((invariant|liveness property) "|Assertion failed: [^ ]+ )$(3):' $(MODEL_BUILD)/bug_$(2).log || \
	  { echo "variant $(2) did not fail on $(3) (exit $$$$status), see $(MODEL_BUILD)/bug_$(2).log"; exit 1; }
endef

$(foreach bug,$(MODEL_BUGS),$(eval $(call model_bug_rule,$(call model_field,$(bug),1),$(call model_field,$(bug),2),$(call model_field,$(bug),3))))

.SECONDARY: $(foreach name,$(MODELS) $(addprefix bug_,$(MODEL_BUG_NAMES)),$(addprefix $(MODEL_BUILD)/$(name),.m .c .bin))
