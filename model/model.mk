# Protocol models of the write link, the ack tracker pipeline and the read tag

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODELS := mse_link mse_ack_pipeline mse_read_tag

RUMUR ?= rumur
MODEL_CC ?= gcc

.PHONY: model
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.bin)

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits non-zero when it finds an error, and the log keeps the trace
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	$(abspath $<) > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -A 2 'State Space Explored' $@
