# Murphi models of the chunk protocol and the chunk-state pipeline (rumur)

MODEL_DIR := build/model
MODEL_NAMES := chunk_protocol chunk_pipeline
MODEL_SECONDS := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads 2 --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that times out or reports an error leaves only the .tmp file, so the next make runs it again.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.checker
	timeout $(MODEL_SECONDS) $< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	tail -n 3 $@
