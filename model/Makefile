# ============================================================================
# Makefile : builds and runs the protocol models
# ============================================================================

MODEL_BUILD ?= ../build/model
MODELS      := ats_messages ats_pipeline
THREADS     ?= 4
TIME_LIMIT  ?= 300

CC          := cc
CFLAGS      := -std=c11 -O2 -mcx16

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: %.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that errors or passes the time limit fails, and its log is kept as .fail.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1 || { mv $@.tmp $(@:.log=.fail); tail -n 20 $(@:.log=.fail); exit 1; }
	mv $@.tmp $@
	grep -A3 "State Space Explored" $@

clean:
	rm -rf $(MODEL_BUILD)
