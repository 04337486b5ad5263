# Murphi models of Capim-TD, checked with rumur

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(abspath $(MODEL_DIR)/../../build/model)
THREADS ?= 8
TIME_LIMIT ?= 300
MODELS := ctd_messages ctd_retire

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off
CFLAGS := -std=c11 -O2 -mcx16

.PHONY: all clean FORCE
.SECONDARY:

all: $(MODELS:%=check-%)

$(BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or a missing verdict counts as a failure.
check-%: $(BUILD)/%.checker FORCE
	@echo "== $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -v -e 'thread [0-9]*:' -e 'further liveness' $(BUILD)/$*.log \
	  | sed -n -e '/error trace for/,+2p' -e '/violated/p' -e '/^Status:/,$$p' | grep -v '^$$'; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s, log $(BUILD)/$*.log"; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, time-out after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then echo "$*: FAIL"; exit 1; fi; \
	echo "$*: PASS"

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.checker) $(MODELS:%=$(BUILD)/%.log)
FORCE:
