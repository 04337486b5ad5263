# Capim-TD build: bench, models, physical flow and checks
VARIANT    ?= base
THREADS    ?= 8
FLOW_BUILD ?= build/$(VARIANT)
CONFIG     := signoff/capim_td.toml
SIGNOFF    ?= signoff

export FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := help

# The final drop is the frozen base with the patches in eco/ applied to a copy.
FINAL_SRC     := build/final/src
FINAL_PATCHES := $(wildcard eco/final.patch eco/final_tb.patch)
FINAL_INPUTS  := $(wildcard rtl/* tb/* models/* constraints/*) design.json

ifeq ($(VARIANT),final)
RTL_FILES  := $(addprefix $(FINAL_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
endif

include flow/flow.mk
include checks/checks.mk

.PHONY: help lint bench model early ci ci-function ci-early signoff final-src

help:
	@echo "make bench        bench runs on the RTL through signoff (design, bench)"
	@echo "make final-src    the final drop's sources in $(FINAL_SRC), patched from the base"
	@echo "make model        Murphi protocol models and the throughput model"
	@echo "make place        synthesis to detailed placement with timing report"
	@echo "make route        clock tree, routing, fill and GDS"
	@echo "make signoff      the flow to GDS, the signoff command and the own checks"
	@echo "make ci           what CI runs"

lint:
	verilator --lint-only -Wall -Wno-MULTITOP $(RTL_FILES) models/*.v --top-module capim_td

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

final-src: $(FINAL_SRC)/.patched

# A patch that fails to apply removes the whole copy. Its design.json would still name the base's
# sources, and a sign-off run of the final drop would then pass on the base.
$(FINAL_SRC)/.patched: $(FINAL_PATCHES) $(FINAL_INPUTS)
	@for file in eco/final.patch eco/final_tb.patch; do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r rtl tb models constraints design.json $(FINAL_SRC)/
	for file in $(FINAL_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(FINAL_SRC) -i $$(realpath $$file) || \
	    { echo "$$file does not apply: $(FINAL_SRC) removed"; rm -rf $(FINAL_SRC); exit 1; }; \
	done
	python3 scripts/final_design.py design.json $(FINAL_SRC) > $(FINAL_SRC)/design.json || \
	  { rm -rf $(FINAL_SRC); exit 1; }
	touch $@

# Flow stages of the final drop hash the patched files, so the copy is made first.
ifeq ($(VARIANT),final)
$(call content,$(RTL_FILES)): $(FINAL_SRC)/.patched
endif

model:
	command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model/murphi
	python3 model/ctd_rate.py

# Constraints and taps on the globally placed database
early: $(GLOBAL)
	$(SIGNOFF) run $(CONFIG) --early $(GLOBAL) --out build/signoff/early

# CI runs each revision, the base's reports in build/signoff/ci-* and the final drop's in ci-final-*.
ifeq ($(VARIANT),final)
CI_REPORTS := build/signoff/ci-final
ci-function: $(FINAL_SRC)/.patched
else
CI_REPORTS := build/signoff/ci
endif

ci-function:
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --only lock,design,bench,coverage,mutants --out $(CI_REPORTS)-function

ci-early: $(GLOBAL)
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --early $(GLOBAL) --out $(CI_REPORTS)-early

ci:
	bash scripts/ci.sh

# Hours: the whole flow, then every check. Not part of CI.
signoff:
	bash scripts/signoff.sh
