MODEL_BUILD ?= build/model
MURPHI_MODELS = rlic_messages rlic_arbiter_cycle

.PHONY: model
.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(MURPHI_MODELS))
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MURPHI_MODELS)))

$(MODEL_BUILD)/%: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --pack-state off --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# a verifier that finds an error, leaves a cover unreached or runs past five minutes fails the target
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout 300 $< > $@.running 2>&1 || { grep -v ':Undefined$$' $@.running | tail -60; exit 1; }
	grep -q 'No error found' $@.running
	mv $@.running $@
	grep 'states,' $@ | tail -1
