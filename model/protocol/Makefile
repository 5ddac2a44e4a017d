MODEL_DIR := .
MODEL_OUT := ../../build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT := 300

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16

# Second size of the message model: two writes, two FLUSHes, domain-0 writes and data
# write errors
MESSAGES_FLUSHES_SED := -e 's/^  WRITES: 3;/  WRITES: 2;/' \
                        -e 's/^  FLUSHES: 1;/  FLUSHES: 2;/' \
                        -e 's/^  TARGETS: 4;/  TARGETS: 5;/' \
                        -e 's/^  FLUSH_FROM: 3;/  FLUSH_FROM: 0;/' \
                        -e 's/^  DATA_ERRORS: false;/  DATA_ERRORS: true;/'

.PHONY: model model-messages model-messages-flushes model-pipeline

model: model-messages model-messages-flushes model-pipeline

$(MODEL_OUT):
	mkdir -p $@

$(MODEL_OUT)/messages.m: $(MODEL_DIR)/messages.m | $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/messages-flushes.m: $(MODEL_DIR)/messages.m | $(MODEL_OUT)
	sed $(MESSAGES_FLUSHES_SED) $< > $@
	test $$(grep -c -E '^  (WRITES: 2|FLUSHES: 2|TARGETS: 5|FLUSH_FROM: 0|DATA_ERRORS: true);' $@) -eq 5

$(MODEL_OUT)/pipeline.m: $(MODEL_DIR)/pipeline.m | $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/%: $(MODEL_OUT)/%.m
	rumur $(RUMUR_FLAGS) --output $@.c $<
	cc $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# A run fails on an error trace, a deadlock or the time limit.
model-messages model-messages-flushes model-pipeline: model-%: $(MODEL_OUT)/%
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || { tail -40 $<.log; exit 1; }
	grep -q 'No error found' $<.log
	tail -4 $<.log
