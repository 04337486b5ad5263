# Capim-TD build: bench, models, physical flow and checks
VARIANT    ?= base
THREADS    ?= 8
FLOW_BUILD ?= build/$(VARIANT)
CONFIG     := signoff/capim_td.toml
SIGNOFF    ?= signoff

export FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := help

include flow/flow.mk
include checks/checks.mk

.PHONY: help lint bench model early ci ci-function ci-early signoff

help:
	@echo "make bench        bench runs on the RTL through signoff (design, bench)"
	@echo "make model        Murphi protocol models and the throughput model"
	@echo "make place        synthesis to detailed placement with timing report"
	@echo "make route        clock tree, routing, fill and GDS"
	@echo "make signoff      the flow to GDS, the signoff command and the own checks"
	@echo "make ci           what CI runs"

lint:
	verilator --lint-only -Wall -Wno-MULTITOP $(RTL_FILES) models/*.v --top-module capim_td

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

model:
	command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model/murphi
	python3 model/ctd_rate.py

# Constraints and taps on the globally placed database
early: $(GLOBAL)
	$(SIGNOFF) run $(CONFIG) --early $(GLOBAL) --out build/signoff/early

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: $(GLOBAL)
	$(SIGNOFF) run $(CONFIG) --early $(GLOBAL) --out build/signoff/ci-early

ci:
	bash scripts/ci.sh

# Hours: the whole flow, then every check. Not part of CI.
signoff:
	bash scripts/signoff.sh
