# Murphi models of the message protocol and the set pipeline, run outside CI
.PHONY: model model-tool

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_NAMES := llc_messages llc_pipeline
MODEL_WEAK_NAMES := llc_messages_weak llc_pipeline_weak llc_pipeline_dirty_weak
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off

model-tool:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }

$(MODEL_BUILD):
	@mkdir -p $@

# weakened copies, each expected to fail its own check
$(MODEL_BUILD)/llc_messages_weak.m: model/llc_messages.m | $(MODEL_BUILD)
	sed 's/RESPONSE_AFTER_WRITES: true;/RESPONSE_AFTER_WRITES: false;/' $< > $@
	grep -q 'RESPONSE_AFTER_WRITES: false;' $@

$(MODEL_BUILD)/llc_pipeline_weak.m: model/llc_pipeline.m | $(MODEL_BUILD)
	sed 's/WEAK_REQUEST_ORDER: false;/WEAK_REQUEST_ORDER: true;/' $< > $@
	grep -q 'WEAK_REQUEST_ORDER: true;' $@

$(MODEL_BUILD)/llc_pipeline_dirty_weak.m: model/llc_pipeline.m | $(MODEL_BUILD)
	sed 's/WEAK_DIRTY_BYPASS: false;/WEAK_DIRTY_BYPASS: true;/' $< > $@
	grep -q 'WEAK_DIRTY_BYPASS: true;' $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD) model-tool
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%_weak.c: $(MODEL_BUILD)/%_weak.m | model-tool
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# a verifier exits 0 with "No error found", 1 on an error; 124 is the time limit
define model_pass
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	summary=$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then echo "model $(1): FAIL, past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  grep -v 'states explored' $(MODEL_BUILD)/$(1).log | tail -n 40; \
	  echo "model $(1): FAIL, exit $$status, see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	echo "model $(1): pass, $$summary"
endef

define model_fail
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '$(2)' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): fails as expected ($(2))"; \
	else \
	  echo "model $(1): FAIL, expected '$(2)', exit $$status, see $(MODEL_BUILD)/$(1).log"; exit 1; fi
endef

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES) $(MODEL_WEAK_NAMES))
	$(call model_pass,llc_messages)
	$(call model_pass,llc_pipeline)
	$(call model_fail,llc_messages_weak,read returned stale data)
	$(call model_fail,llc_pipeline_weak,issued out of arrival order)
	$(call model_fail,llc_pipeline_dirty_weak,dirty victim bypassed)

.SECONDARY: $(foreach name,$(MODEL_NAMES) $(MODEL_WEAK_NAMES),$(MODEL_BUILD)/$(name).c) \
	$(MODEL_BUILD)/llc_messages_weak.m $(MODEL_BUILD)/llc_pipeline_weak.m $(MODEL_BUILD)/llc_pipeline_dirty_weak.m
