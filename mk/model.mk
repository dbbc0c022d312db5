MODEL_BUILD := build/model
MODELS := resize boundary
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

model_verifiers := $(MODELS:%=$(MODEL_BUILD)/%)

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# a verifier that is cut off by the time limit fails like one that finds an error
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%
	@echo "model $*"
	@timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1 || { head -n 60 $<.log; echo "model $*: failed or ran past $(MODEL_TIME_LIMIT) s, see $<.log"; exit 1; }
	@grep -q 'No error found' $<.log || { head -n 60 $<.log; echo "model $*: no result in $<.log"; exit 1; }
	@grep -E 'cover "|[0-9]+ states, [0-9]+ rules fired' $<.log

$(model_verifiers): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 $< -o $@ -lpthread

$(model_verifiers:%=%.c): $(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@.tmp $<
	mv $@.tmp $@
