# Murphi models of the home protocol, checked with rumur.
MODEL_BUILD := build/model
MODEL_NAMES := home_message home_pipeline
MODEL_RUMUR_FLAGS := --threads 4 --pack-state off --deadlock-detection stuck
MODEL_TIME_LIMIT := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# The verifier exits non-zero on an error; the summary line guards against a crash or a cut-off run.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $@.partial 2>&1 || { tail -n 40 $@.partial; exit 1; }
	grep -q 'No error found' $@.partial || { tail -n 40 $@.partial; exit 1; }
	mv $@.partial $@
	grep -A 3 'State Space Explored' $@
