# Sign-off checks of our own on the final netlist and database, included by the top Makefile.
# NETLIST belongs to flow.mk (the synthesized netlist), so these take CHECK_NETLIST and CHECK_ODB.

FLOW_BUILD    ?= build/base
CHECK_NETLIST ?= $(FLOW_BUILD)/final/capim_td.v
CHECK_ODB     ?= $(FLOW_BUILD)/final/capim_td.odb
SKEW_ODB      ?= $(CHECK_ODB)
CHECK_BUILD   ?= build/checks
# The specification's Outline: the base near 52.7% of the core, the final drop near 56%.
# The ID register's value of each revision (Capim-TD interface, register table).
ifeq ($(VARIANT),final)
UTIL_BAND     ?= 54.5 57.5
XCHECK_ID     ?= 43540002
else
UTIL_BAND     ?= 51.5 54.5
XCHECK_ID     ?= 43540001
endif
CHECK_OPENROAD ?= timeout 1800 openroad -no_init -exit

.PHONY: checks checks-test scan-flush scan-flush-test xcheck xcheck-test vt-mix vt-mix-test \
        utilization utilization-test clock-skew clock-skew-test logic-sources logic-sources-test

checks: scan-flush xcheck vt-mix utilization clock-skew logic-sources
checks-test: scan-flush-test xcheck-test vt-mix-test utilization-test clock-skew-test logic-sources-test

# Scan flush
scan-flush:
	bash checks/scan_flush.sh $(CHECK_NETLIST) $(CHECK_BUILD)/flush

# The broken netlist is simulated against the good netlist's chain table, so the simulation
# itself must see the bypassed flop; its own trace must fail as well.
scan-flush-test:
	@mkdir -p $(CHECK_BUILD)/flush-test
	python3 checks/scan_trace.py $(CHECK_NETLIST) --mem $(CHECK_BUILD)/flush-test/good.mem > $(CHECK_BUILD)/flush-test/good.log
	python3 checks/bad_inputs.py scan $(CHECK_BUILD)/flush-test/broken.v --input $(CHECK_NETLIST) --chain 7
	@if python3 checks/scan_trace.py $(CHECK_BUILD)/flush-test/broken.v > $(CHECK_BUILD)/flush-test/trace.log 2>&1; then \
	  echo "scan-flush-test FAIL: the trace passed a broken netlist"; exit 1; fi
	@grep -E "^ +7 .*fans out" $(CHECK_BUILD)/flush-test/trace.log || \
	  { echo "scan-flush-test FAIL: the trace did not name chain 7"; exit 1; }
	@if bash checks/scan_flush.sh $(CHECK_BUILD)/flush-test/broken.v $(CHECK_BUILD)/flush-test \
	    $(CHECK_BUILD)/flush-test/good.mem > $(CHECK_BUILD)/flush-test/flush.log 2>&1; then \
	  echo "scan-flush-test FAIL: the flush passed a broken netlist"; exit 1; fi
	@grep -E "^chain  7 .*FAIL$$" $(CHECK_BUILD)/flush-test/flush.log && \
	  grep -q "^scan flush FAIL: 1 of 16 chains" $(CHECK_BUILD)/flush-test/flush.log || \
	  { tail -n 20 $(CHECK_BUILD)/flush-test/flush.log; echo "scan-flush-test FAIL: not failed on chain 7 alone"; exit 1; }
	@echo "scan-flush-test PASS: the bypassed flop fails the trace and chain 7 of the simulation"

# X after reset
xcheck:
	XCHECK_ID=$(XCHECK_ID) bash checks/xcheck.sh $(CHECK_NETLIST) $(CHECK_BUILD)/xcheck

xcheck-test:
	@mkdir -p $(CHECK_BUILD)/xcheck-test
	python3 checks/bad_inputs.py reset $(CHECK_BUILD)/xcheck-test/broken.v --input $(CHECK_NETLIST)
	@if XCHECK_ID=$(XCHECK_ID) bash checks/xcheck.sh $(CHECK_BUILD)/xcheck-test/broken.v $(CHECK_BUILD)/xcheck-test \
	    > $(CHECK_BUILD)/xcheck-test/xcheck.log 2>&1; then \
	  echo "xcheck-test FAIL: the check passed a netlist with a cut reset"; exit 1; fi
	@grep -E "XCHECK ERROR.* is [xz]$$" $(CHECK_BUILD)/xcheck-test/xcheck.log | head -n 3 && \
	  grep -q "^xcheck FAIL" $(CHECK_BUILD)/xcheck-test/xcheck.log || \
	  { tail -n 20 $(CHECK_BUILD)/xcheck-test/xcheck.log; echo "xcheck-test FAIL: not failed on X"; exit 1; }
	@echo "xcheck-test PASS: the cut reset leaves one-bit outputs at X"

# Threshold voltage mix
vt-mix:
	python3 checks/vt_mix.py $(CHECK_NETLIST)

# Fill and decap in the bad netlist would bring SLVT under the limit if they were counted.
vt-mix-test:
	@mkdir -p $(CHECK_BUILD)/vt-test
	python3 checks/bad_inputs.py vt $(CHECK_BUILD)/vt-test/bad.v
	@if python3 checks/vt_mix.py $(CHECK_BUILD)/vt-test/bad.v > $(CHECK_BUILD)/vt-test/vt.log 2>&1; then \
	  echo "vt-mix-test FAIL: 30% SLVT passed"; exit 1; fi
	@grep "^vt-mix FAIL: 10 standard cells.*SLVT 30.0%" $(CHECK_BUILD)/vt-test/vt.log || \
	  { cat $(CHECK_BUILD)/vt-test/vt.log; echo "vt-mix-test FAIL: wrong reason"; exit 1; }
	@echo "vt-mix-test PASS"

# Utilization
utilization:
	ODB=$(CHECK_ODB) LOW=$(word 1,$(UTIL_BAND)) HIGH=$(word 2,$(UTIL_BAND)) $(CHECK_OPENROAD) checks/utilization.tcl

utilization-test:
	@mkdir -p $(CHECK_BUILD)/util-test
	@if ODB=$(CHECK_BUILD)/util-test/missing.odb $(CHECK_OPENROAD) checks/utilization.tcl \
	    > $(CHECK_BUILD)/util-test/missing.log 2>&1; then \
	  echo "utilization-test FAIL: a missing database passed"; exit 1; fi
	@if ODB=$(CHECK_ODB) LOW=10 HIGH=20 $(CHECK_OPENROAD) checks/utilization.tcl > $(CHECK_BUILD)/util-test/band.log 2>&1; then \
	  echo "utilization-test FAIL: a 10-20% band passed"; exit 1; fi
	@grep "^utilization FAIL" $(CHECK_BUILD)/util-test/band.log || \
	  { tail -n 5 $(CHECK_BUILD)/util-test/band.log; echo "utilization-test FAIL: wrong reason"; exit 1; }
	@echo "utilization-test PASS: a missing database and a 10-20% band both fail"

# Clock arrival and skew, one session per corner
clock-skew:
	@mkdir -p $(CHECK_BUILD)/skew
	@status=0; for corner in slow fast; do \
	  ODB=$(SKEW_ODB) CORNER=$$corner $(CHECK_OPENROAD) checks/clock_skew.tcl > $(CHECK_BUILD)/skew/$$corner.log 2>&1 || status=1; \
	  grep -E "register clock pins|port registers|clock-skew|Error" $(CHECK_BUILD)/skew/$$corner.log; \
	  grep -q "^clock-skew PASS" $(CHECK_BUILD)/skew/$$corner.log || status=1; \
	done; exit $$status

clock-skew-test:
	@mkdir -p $(CHECK_BUILD)/skew-test
	@if ODB=$(CHECK_BUILD)/skew-test/missing.odb CORNER=slow $(CHECK_OPENROAD) checks/clock_skew.tcl \
	    > $(CHECK_BUILD)/skew-test/missing.log 2>&1; then \
	  echo "clock-skew-test FAIL: a missing database passed"; exit 1; fi
	@if ODB=$(SKEW_ODB) CORNER=slow LIMIT_PS=1 $(CHECK_OPENROAD) checks/clock_skew.tcl \
	    > $(CHECK_BUILD)/skew-test/tight.log 2>&1; then \
	  echo "clock-skew-test FAIL: a 1 ps limit passed"; exit 1; fi
	@grep "^clock-skew FAIL" $(CHECK_BUILD)/skew-test/tight.log || \
	  { tail -n 5 $(CHECK_BUILD)/skew-test/tight.log; echo "clock-skew-test FAIL: wrong reason"; exit 1; }
	@echo "clock-skew-test PASS: a missing database and a 1 ps limit both fail"

# Scan stitching must leave every data input and output port on its logic source: the stitch
# after placement (scan to global) and again after the tree (gates to tree).
SOURCES := $(CHECK_BUILD)/sources/$(VARIANT)
logic-sources: $(SCAN) $(GLOBAL) $(GATES) $(TREE)
	@mkdir -p $(SOURCES)
	@for stage in scan:$(SCAN) global:$(GLOBAL) gates:$(GATES) tree:$(TREE); do \
	  ODB=$${stage#*:} OUTPUT=$(SOURCES)/$${stage%%:*}.txt $(CHECK_OPENROAD) checks/logic_sources.tcl \
	    > $(SOURCES)/$${stage%%:*}.log 2>&1 || { tail -n 3 $(SOURCES)/$${stage%%:*}.log; exit 1; }; \
	done
	python3 checks/compare_sources.py $(SOURCES)/scan.txt $(SOURCES)/global.txt
	python3 checks/compare_sources.py $(SOURCES)/gates.txt $(SOURCES)/tree.txt

# One logic buffer moved to another flop's output must fail.
logic-sources-test: $(TREE)
	@mkdir -p $(SOURCES)/test
	ODB=$(TREE) OUTPUT=$(SOURCES)/test/rewired.odb $(CHECK_OPENROAD) checks/rewire.tcl > $(SOURCES)/test/rewire.log 2>&1 || \
	  { tail -n 3 $(SOURCES)/test/rewire.log; exit 1; }
	ODB=$(SOURCES)/test/rewired.odb OUTPUT=$(SOURCES)/test/rewired.txt $(CHECK_OPENROAD) checks/logic_sources.tcl > $(SOURCES)/test/sources.log 2>&1
	@if ODB=$(GATES) OUTPUT=$(SOURCES)/test/gates.txt $(CHECK_OPENROAD) checks/logic_sources.tcl > $(SOURCES)/test/gates.log 2>&1 && \
	    python3 checks/compare_sources.py $(SOURCES)/test/gates.txt $(SOURCES)/test/rewired.txt > $(SOURCES)/test/compare.log; then \
	  cat $(SOURCES)/test/compare.log; echo "logic-sources-test FAIL: a rewired buffer passed"; exit 1; fi
	@grep "^logic-sources FAIL" $(SOURCES)/test/compare.log
	@echo "logic-sources-test PASS: a rewired logic input fails"
