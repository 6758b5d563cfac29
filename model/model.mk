MODEL_BUILD := build/model
MODEL_NAMES := recovery rmw_pipeline
MODEL_RUNS := $(addprefix model-,$(MODEL_NAMES))

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%.verifier
	$<
