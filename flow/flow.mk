# capim_td physical flow, included by the top Makefile (or make -f flow/flow.mk)

FLOW_DIR   := flow
FLOW_BUILD ?= build/flow-dev
PYTHON     ?= python3
YOSYS      ?= yosys
OPENROAD   ?= openroad -no_init -exit
RTL_FILES  ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC   := constraints/capim_td.func.sdc
SHIFT_SDC  := constraints/capim_td.shift.sdc
FLOW_TCL   := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/common.tcl

NETLIST    := $(FLOW_BUILD)/synth/capim_td.v
FLOORPLAN  := $(FLOW_BUILD)/floorplan/floorplan.odb
PDN        := $(FLOW_BUILD)/pdn/pdn.odb
TAPS       := $(FLOW_BUILD)/taps/taps.odb
SCAN       := $(FLOW_BUILD)/scan/scan.odb
GLOBAL     := $(FLOW_BUILD)/global/global.odb
RESIZE     := $(FLOW_BUILD)/resize/resize.odb
DETAIL     := $(FLOW_BUILD)/detail/detail.odb
REPAIR     := $(FLOW_BUILD)/repair/repair.odb
TIMES      := $(FLOW_BUILD)/stage_times.txt

# Each stage runs in its own folder, logs there and records its run time.
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)
	@start=$$(date +%s); \
	$(4) STAGE_DIR=$(FLOW_BUILD)/$(1) INPUT=$(2) $(OPENROAD) $(FLOW_DIR)/$(3) > $(FLOW_BUILD)/$(1)/$(1).log 2>&1; \
	status=$$?; echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(TIMES); \
	tail -n 3 $(FLOW_BUILD)/$(1)/$(1).log; exit $$status
endef

.PHONY: congestion repair groute synth floorplan pdn taps scan global resize detail place report picture ci-place check-floorplan check-floorplan-test

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
taps: $(TAPS)
scan: $(SCAN)
global: $(GLOBAL)
resize: $(RESIZE)
detail: $(DETAIL)
repair: $(REPAIR)
place: $(REPAIR) report

$(NETLIST): $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/settings.tcl
	@mkdir -p $(FLOW_BUILD)/synth
	@start=$$(date +%s); \
	STAGE_DIR=$(FLOW_BUILD)/synth RTL_FILES="$(abspath $(RTL_FILES))" $(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(FLOW_BUILD)/synth/synth.log 2>&1; \
	status=$$?; echo "synth $$(( $$(date +%s) - start )) s exit $$status" >> $(TIMES); \
	tail -n 3 $(FLOW_BUILD)/synth/synth.log; exit $$status

$(FLOORPLAN): $(NETLIST) $(FUNC_SDC) $(FLOW_TCL) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pins.tcl
	@mkdir -p $(FLOW_BUILD)/floorplan
	$(call run_stage,floorplan,$(NETLIST),floorplan.tcl)

$(PDN): $(FLOORPLAN) $(FLOW_DIR)/pdn.tcl
	$(call run_stage,pdn,$(FLOORPLAN),pdn.tcl)

$(TAPS): $(PDN) $(FLOW_DIR)/taps.tcl
	$(call run_stage,taps,$(PDN),taps.tcl)

$(SCAN): $(TAPS) $(FLOW_DIR)/scan.tcl
	$(call run_stage,scan,$(TAPS),scan.tcl)

$(GLOBAL): $(SCAN) $(FLOW_DIR)/place_global.tcl $(FLOW_DIR)/stitch.tcl
	$(call run_stage,global,$(SCAN),place_global.tcl)

$(RESIZE): $(GLOBAL) $(FLOW_DIR)/resize.tcl
	$(call run_stage,resize,$(GLOBAL),resize.tcl)

$(DETAIL): $(RESIZE) $(FLOW_DIR)/place_detail.tcl
	$(call run_stage,detail,$(RESIZE),place_detail.tcl)

$(REPAIR): $(DETAIL) $(FLOW_DIR)/repair_timing.tcl
	$(call run_stage,repair,$(DETAIL),repair_timing.tcl)

report: $(REPAIR) $(FLOW_DIR)/report.tcl
	$(call run_stage,report,$(REPAIR),report.tcl)

picture: $(REPAIR) $(FLOW_DIR)/picture.tcl
	ODB=$(REPAIR) IMAGE=$(FLOW_BUILD)/repair/capim_td.png QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/picture.tcl

# CI: the flow through global placement, then the checks that fail it
ci-place: $(GLOBAL) check-floorplan check-floorplan-test
	$(call run_stage,ci_func,$(GLOBAL),ci_checks.tcl,MODE=func)
	$(call run_stage,ci_shift,$(GLOBAL),ci_checks.tcl,MODE=shift)

check-floorplan: $(GLOBAL) $(FLOW_DIR)/check_floorplan.tcl
	ODB=$(GLOBAL) $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl

# The check must reject a settings file that moves cluster 3 to the east edge.
check-floorplan-test: $(GLOBAL) $(FLOW_DIR)/check_floorplan.tcl
	@if ODB=$(GLOBAL) SETTINGS_OVERRIDE=tests/cases/floorplan_pin_side.tcl $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl \
	    > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad settings file"; exit 1; \
	else grep -q "FAIL.*clu3" $(FLOW_BUILD)/check_floorplan_bad.log && echo "check_floorplan rejects the bad case"; fi

# Trial global route for congestion, from the detailed placement
groute: $(REPAIR) $(FLOW_DIR)/groute.tcl
	$(call run_stage,groute,$(REPAIR),groute.tcl)

# Congestion map from the trial global route's guides
congestion: groute flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py $(FLOW_BUILD)/groute/guides.txt $(FLOW_BUILD)/groute/die.txt $(FLOW_BUILD)/groute/congestion.pgm
	convert $(FLOW_BUILD)/groute/congestion.pgm -resize 400x400 $(FLOW_BUILD)/groute/congestion.png
