BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 900
RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16

MODELS = pipeline messages invalidate

all: $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $@.part 2>&1 || { grep -v 'thread [0-9]*:' $@.part | tail -60; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	@echo "$*: $$(grep -A2 'State Space Explored' $@ | tail -1)"

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.log.part)

.PHONY: all clean
.PRECIOUS: $(BUILD)/%.c
