# Protocol models of the write link, the ack tracker pipeline, the read tag and mse_cdc's crossings

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODELS := mse_link mse_ack_pipeline mse_read_tag mse_cdc

RUMUR ?= rumur
MODEL_CC ?= gcc

.PHONY: model check-model-cdc-fails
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

# Planted cases of mse_cdc, with rst_n alone. A run passes only when the
# verifier stops on the check named for it. The released logic fails its two
# corner checks, each run with the other corner check off. ECO 3 without the
# rejected event of a load cut while its stream still runs fails the outcome
# check.
CDC_BUILD := $(MODEL_BUILD)/cdc
CDC_CASES := released_ended released_cut eco3_no_reject_behind_running
CDC_CHECK_released_ended := a stream that ends sets one of its bits
CDC_CHECK_released_cut := a running stream cut by rst_n reports its error
CDC_CHECK_eco3_no_reject_behind_running := every outcome reported
CDC_OFF_ended := CUT_CHECK
CDC_OFF_cut := ENDED_CHECK
.SECONDARY: $(foreach k,m c bin,$(CDC_CASES:%=$(CDC_BUILD)/%.$(k)))

check-model-cdc-fails: $(CDC_CASES:%=$(CDC_BUILD)/%.log)

$(CDC_BUILD)/released_%.m: $(MODEL_DIR)/mse_cdc.m
	mkdir -p $(CDC_BUILD)
	sed -e 's/^\(  ECO3 *:\) true;/\1 false;/' \
	    -e 's/^\(  PRST_COUNT *:\) 1;/\1 0;/' \
	    -e 's/^\(  POWER_DOWNS *:\) 1;/\1 0;/' \
	    -e 's/^\(  $(CDC_OFF_$*) *:\) true;/\1 false;/' \
	    -e 's/^\(  OTHER_CHECKS *:\) true;/\1 false;/' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 5
	mv $@.tmp $@

$(CDC_BUILD)/eco3_no_reject_behind_running.m: $(MODEL_DIR)/mse_cdc.m
	mkdir -p $(CDC_BUILD)
	sed -e 's/^\( *\)| flight_owed & kill;/\1| false;/' \
	    -e 's/^\(  PRST_COUNT *:\) 1;/\1 0;/' \
	    -e 's/^\(  POWER_DOWNS *:\) 1;/\1 0;/' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 3
	mv $@.tmp $@

# One thread keeps the search breadth first, so the trace is a shortest one
$(CDC_BUILD)/%.c: $(CDC_BUILD)/%.m
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $@ $<

$(CDC_BUILD)/%.log: $(CDC_BUILD)/%.bin
	if $(abspath $<) > $@.tmp 2>&1; then tail -n 20 $@.tmp; echo "$* passed, but should fail its check"; exit 1; fi
	grep -q 'invariant "$(CDC_CHECK_$*)" failed' $@.tmp || { tail -n 60 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -A 2 'State Space Explored' $@
