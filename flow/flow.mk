# capim_td physical flow, included by the top Makefile (or make -f flow/flow.mk)

FLOW_DIR   := flow
FLOW_BUILD ?= build/flow-dev
PYTHON     ?= python3
YOSYS      ?= yosys
OPENROAD   ?= openroad -no_init -exit
OPENROAD_TCLSH ?= tclsh
RTL_FILES  ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC   := constraints/capim_td.func.sdc
SHIFT_SDC  := constraints/capim_td.shift.sdc
FLOW_TCL   := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/common.tcl
ROUTE_TCL  := $(FLOW_TCL) $(FLOW_DIR)/settings_route.tcl

NETLIST    := $(FLOW_BUILD)/synth/capim_td.v
FLOORPLAN  := $(FLOW_BUILD)/floorplan/floorplan.odb
PDN        := $(FLOW_BUILD)/pdn/pdn.odb
TAPS       := $(FLOW_BUILD)/taps/taps.odb
SCAN       := $(FLOW_BUILD)/scan/scan.odb
GLOBAL     := $(FLOW_BUILD)/global/global.odb
RESIZE     := $(FLOW_BUILD)/resize/resize.odb
DETAIL     := $(FLOW_BUILD)/detail/detail.odb
REPAIR     := $(FLOW_BUILD)/repair/repair.odb
GATES      := $(FLOW_BUILD)/gates/gates.odb
TREE       := $(FLOW_BUILD)/tree/tree.odb
CTS        := $(FLOW_BUILD)/cts/cts.odb
SCAN_HOLD  := $(FLOW_BUILD)/scan_hold/scan_hold.odb
GRT        := $(FLOW_BUILD)/grt/route_global.odb
DRT        := $(FLOW_BUILD)/drt/route_detail.odb
ECO        := $(FLOW_BUILD)/eco/eco.odb
ROUTE_FIX  := $(FLOW_BUILD)/route_fix/route_fix.odb
CLOCK_FIX  := $(FLOW_BUILD)/clock_fix/clock_fix.odb
FINAL      := $(FLOW_BUILD)/final/capim_td.odb
GDS        := $(FLOW_BUILD)/final/capim_td.gds
TIMES      := $(FLOW_BUILD)/stage_times.txt

# Stages follow the content of their inputs, not their dates: each input has a stamp that is
# rewritten only when the file's hash changes.
STAMPS     := $(FLOW_BUILD)/stamps
content     = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(dir $@); sum=$$(sha256sum $* | cut -d' ' -f1); \
	[ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

.PHONY: FORCE
FORCE:

# Each stage runs in its own folder, logs there and records its run time.
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)
	@start=$$(date +%s); \
	$(4) STAGE_DIR=$(FLOW_BUILD)/$(1) INPUT=$(2) $(OPENROAD) $(FLOW_DIR)/$(3) > $(FLOW_BUILD)/$(1)/$(1).log 2>&1; \
	status=$$?; echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(TIMES); \
	tail -n 3 $(FLOW_BUILD)/$(1)/$(1).log; exit $$status
endef

.PHONY: bumps pins gates tree cts scan_hold grt drt eco route_fix clock_fix final gds handoff route congestion repair groute synth floorplan pdn taps scan global resize detail place report picture ci-place check-floorplan check-floorplan-test shift-gate-test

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

$(NETLIST): $(call content,$(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/settings.tcl)
	@mkdir -p $(FLOW_BUILD)/synth
	@start=$$(date +%s); \
	STAGE_DIR=$(FLOW_BUILD)/synth RTL_FILES="$(abspath $(RTL_FILES))" $(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(FLOW_BUILD)/synth/synth.log 2>&1; \
	status=$$?; echo "synth $$(( $$(date +%s) - start )) s exit $$status" >> $(TIMES); \
	tail -n 3 $(FLOW_BUILD)/synth/synth.log; exit $$status

$(FLOORPLAN): $(NETLIST) $(call content,$(FUNC_SDC) $(FLOW_TCL) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pins.tcl)
	@mkdir -p $(FLOW_BUILD)/floorplan
	$(call run_stage,floorplan,$(NETLIST),floorplan.tcl)

$(PDN): $(FLOORPLAN) $(call content,$(FLOW_DIR)/pdn.tcl)
	$(call run_stage,pdn,$(FLOORPLAN),pdn.tcl)

$(TAPS): $(PDN) $(call content,$(FLOW_DIR)/taps.tcl)
	$(call run_stage,taps,$(PDN),taps.tcl)

$(SCAN): $(TAPS) $(call content,$(FLOW_DIR)/scan.tcl)
	$(call run_stage,scan,$(TAPS),scan.tcl)

$(GLOBAL): $(SCAN) $(call content,$(FLOW_DIR)/place_global.tcl $(FLOW_DIR)/stitch.tcl $(FLOW_DIR)/chains.tcl)
	$(call run_stage,global,$(SCAN),place_global.tcl)

$(RESIZE): $(GLOBAL) $(call content,$(FLOW_DIR)/resize.tcl)
	$(call run_stage,resize,$(GLOBAL),resize.tcl)

$(DETAIL): $(RESIZE) $(call content,$(FLOW_DIR)/place_detail.tcl)
	$(call run_stage,detail,$(RESIZE),place_detail.tcl)

$(REPAIR): $(DETAIL) $(call content,$(FLOW_DIR)/repair_timing.tcl)
	$(call run_stage,repair,$(DETAIL),repair_timing.tcl)

gates: $(GATES)
tree: $(TREE)
cts: $(CTS)
scan_hold: $(SCAN_HOLD)
grt: $(GRT)
drt: $(DRT)
eco: $(ECO)
route_fix: $(ROUTE_FIX)
clock_fix: $(CLOCK_FIX)
final: $(FINAL)
gds: $(GDS)
route: $(GDS)

$(GATES): $(REPAIR) $(call content,$(ROUTE_TCL) $(FLOW_DIR)/gates.tcl)
	$(call run_stage,gates,$(REPAIR),gates.tcl)

$(TREE): $(GATES) $(call content,$(ROUTE_TCL) $(FLOW_DIR)/tree.tcl $(FLOW_DIR)/restitch.tcl $(FLOW_DIR)/chains.tcl)
	$(call run_stage,tree,$(GATES),tree.tcl)

$(CTS): $(TREE) $(call content,$(ROUTE_TCL) $(FLOW_DIR)/cts.tcl)
	$(call run_stage,cts,$(TREE),cts.tcl)

$(SCAN_HOLD): $(CTS) $(call content,$(ROUTE_TCL) $(SHIFT_SDC) $(FLOW_DIR)/scan_hold.tcl)
	$(call run_stage,scan_hold,$(CTS),scan_hold.tcl,SDC=$(SHIFT_SDC))

$(GRT): $(SCAN_HOLD) $(call content,$(ROUTE_TCL) $(FLOW_DIR)/route_global.tcl)
	$(call run_stage,grt,$(SCAN_HOLD),route_global.tcl)

$(DRT): $(GRT) $(call content,$(ROUTE_TCL) $(FLOW_DIR)/route_detail.tcl)
	$(call run_stage,drt,$(GRT),route_detail.tcl)

# One ECO round per session, until a round finds nothing to swap (at most twelve)
$(ECO): $(DRT) $(call content,$(ROUTE_TCL) $(FLOW_DIR)/route_eco.tcl $(FLOW_DIR)/extract.tcl)
	@mkdir -p $(FLOW_BUILD)/eco
	@start=$$(date +%s); status=0; \
	STAGE_DIR=$(FLOW_BUILD)/eco INPUT=$(DRT) $(OPENROAD) $(FLOW_DIR)/extract.tcl > $(FLOW_BUILD)/eco/extract.log 2>&1 || status=1; \
	[ $$status -eq 0 ] && for round in 0 1 2 3 4 5 6 7 8 9 10 11; do \
	  ECO_ROUND=$$round STAGE_DIR=$(FLOW_BUILD)/eco INPUT=$(DRT) $(OPENROAD) $(FLOW_DIR)/route_eco.tcl \
	    > $(FLOW_BUILD)/eco/eco_$$round.log 2>&1 || { status=1; break; }; \
	  grep "^round $$round:" $(FLOW_BUILD)/eco/eco_$$round.log; \
	  grep -q "^ECO: done" $(FLOW_BUILD)/eco/eco_$$round.log && break; \
	done; \
	echo "eco $$(( $$(date +%s) - start )) s exit $$status" >> $(TIMES); exit $$status

# Slew and capacitance misses that no flavour swap mends get a buffer and their nets routed
# again. Not in the chain yet: the router stops in its first iteration on a pin of a net that
# was not touched (DRT-1231), see flow/route_fix.tcl.
# A stop on a pin without access (DRT-1231) adds that pin's net to the nets routed again, and
# the stage runs again, at most eight times.
$(ROUTE_FIX): $(ECO) $(call content,$(ROUTE_TCL) $(FLOW_DIR)/route_fix.tcl)
	@mkdir -p $(FLOW_BUILD)/route_fix
	@rm -f $(FLOW_BUILD)/route_fix/pin_access_nets.txt
	@start=$$(date +%s); status=1; \
	for attempt in 1 2 3 4 5 6 7 8; do \
	  STAGE_DIR=$(FLOW_BUILD)/route_fix INPUT=$(ECO) ECO_DIR=$(FLOW_BUILD)/eco $(OPENROAD) $(FLOW_DIR)/route_fix.tcl \
	    > $(FLOW_BUILD)/route_fix/route_fix_$$attempt.log 2>&1 && { status=0; break; }; \
	  pin=$$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(FLOW_BUILD)/route_fix/route_fix_$$attempt.log | head -n 1); \
	  [ -n "$$pin" ] || break; \
	  echo "attempt $$attempt: no access point at $$pin"; \
	  echo "$$pin" >> $(FLOW_BUILD)/route_fix/pin_access_nets.txt; \
	done; \
	echo "route_fix $$(( $$(date +%s) - start )) s exit $$status" >> $(TIMES); exit $$status

# A register clock pin over sign-off's clock slew limit at typical, on a net that also drives
# tree buffers, moves onto the nearest leaf net, and the two nets are routed again in a scratch
# copy where every other routed net is fixed (see flow/clock_fix.tcl). Their new wiring goes
# into the database; every other wire is kept. With no such pin the database goes on
# unchanged. The router's rule check on the spliced database must name no changed net: the
# other nets that a violation there names are kept regular (neighbours.txt) in the next
# round's scratch copy, three rounds at most. The stage fails if a violation of the scratch
# route names a changed net, if one of the rule check is left after the third round, or if a
# register clock pin is still over the limit. The copy of an unchanged database keeps the
# input's date, so the output is touched: else make found the stage out of date on every run.
CLOCK_FIX_DIR := $(FLOW_BUILD)/clock_fix
clock_fix_step = CLOCK_FIX_STEP=$(1) STAGE_DIR=$(CLOCK_FIX_DIR) INPUT=$(ECO) $(OPENROAD) $(FLOW_DIR)/clock_fix.tcl \
	> $(CLOCK_FIX_DIR)/$(1).log 2>&1 || status=1
$(CLOCK_FIX): $(ECO) $(call content,$(ROUTE_TCL) $(FLOW_DIR)/clock_fix.tcl $(FLOW_DIR)/clock_fix_def.py)
	@rm -rf $(CLOCK_FIX_DIR)
	@mkdir -p $(CLOCK_FIX_DIR)
	@start=$$(date +%s); status=0; \
	$(call clock_fix_step,find); grep "^clock fix:" $(CLOCK_FIX_DIR)/find.log; \
	[ $$status -eq 0 ] && { $(call clock_fix_step,def); }; \
	if [ $$status -eq 0 ] && [ -s $(CLOCK_FIX_DIR)/moves.txt ]; then \
	  : > $(CLOCK_FIX_DIR)/neighbours.txt; round=1; \
	  while [ $$status -eq 0 ]; do \
	    echo "clock_fix round $$round: neighbours $$(tr '\n' ' ' < $(CLOCK_FIX_DIR)/neighbours.txt)"; \
	    $(PYTHON) $(FLOW_DIR)/clock_fix_def.py scratch $(CLOCK_FIX_DIR)/moved.def $(CLOCK_FIX_DIR)/scratch.def \
	      $(CLOCK_FIX_DIR)/neighbours.txt $$(cat $(CLOCK_FIX_DIR)/changed.txt) || status=1; \
	    [ $$status -eq 0 ] && { $(call clock_fix_step,scratch); }; \
	    cp $(CLOCK_FIX_DIR)/scratch.log $(CLOCK_FIX_DIR)/scratch.$$round.log; \
	    grep "Number of violations" $(CLOCK_FIX_DIR)/scratch.log | tail -n 1; \
	    [ $$status -eq 0 ] && { $(PYTHON) $(FLOW_DIR)/clock_fix_def.py markers $(CLOCK_FIX_DIR)/route_drc.rpt - \
	      $$(cat $(CLOCK_FIX_DIR)/changed.txt) || status=1; }; \
	    [ $$status -eq 0 ] && { $(PYTHON) $(FLOW_DIR)/clock_fix_def.py ops $(CLOCK_FIX_DIR)/scratch_routed.def \
	      $(CLOCK_FIX_DIR)/ops.txt $$(cat $(CLOCK_FIX_DIR)/changed.txt) || status=1; }; \
	    [ $$status -eq 0 ] && { $(call clock_fix_step,splice); grep "^clock fix:" $(CLOCK_FIX_DIR)/splice.log; }; \
	    [ $$status -eq 0 ] && { $(call clock_fix_step,rules); grep "^clock fix:" $(CLOCK_FIX_DIR)/rules.log; }; \
	    [ $$status -eq 0 ] || break; \
	    cp $(CLOCK_FIX_DIR)/route_check.rpt $(CLOCK_FIX_DIR)/route_check.$$round.rpt; \
	    $(PYTHON) $(FLOW_DIR)/clock_fix_def.py markers $(CLOCK_FIX_DIR)/route_check.rpt $(CLOCK_FIX_DIR)/neighbours.txt \
	      $$(cat $(CLOCK_FIX_DIR)/changed.txt); code=$$?; \
	    [ $$code -eq 0 ] && break; \
	    [ $$code -eq 3 ] && [ $$round -lt 3 ] || status=1; \
	    round=$$((round + 1)); \
	  done; \
	else \
	  [ $$status -eq 0 ] && { $(call clock_fix_step,splice); }; \
	fi; \
	[ $$status -eq 0 ] && { $(call clock_fix_step,check); grep "^clock fix:" $(CLOCK_FIX_DIR)/check.log; }; \
	rm -f $(CLOCK_FIX_DIR)/*.def $(CLOCK_FIX_DIR)/*.spef; \
	[ $$status -eq 0 ] || rm -f $(CLOCK_FIX_DIR)/clock_fix.odb; \
	[ $$status -eq 0 ] && touch $(CLOCK_FIX_DIR)/clock_fix.odb; \
	echo "clock_fix $$(( $$(date +%s) - start )) s exit $$status" >> $(TIMES); exit $$status

FINAL_INPUT := $(CLOCK_FIX)

$(FINAL): $(FINAL_INPUT) $(call content,$(ROUTE_TCL) $(FLOW_DIR)/finish.tcl)
	$(call run_stage,final,$(FINAL_INPUT),finish.tcl)

# Bump feed points for sign-off's IR check, from the power grid; the committed copy must match.
BUMPS := signoff/capim_td.bumps.toml
bumps: $(PDN) $(call content,$(FLOW_DIR)/settings_route.tcl $(FLOW_DIR)/bumps.tcl)
	INPUT=$(PDN) OUTPUT=$(FLOW_BUILD)/pdn/bumps.toml $(OPENROAD) $(FLOW_DIR)/bumps.tcl > $(FLOW_BUILD)/pdn/bumps.log 2>&1 || (tail $(FLOW_BUILD)/pdn/bumps.log; exit 1)
	diff -q $(FLOW_BUILD)/pdn/bumps.toml $(BUMPS) || (echo "$(BUMPS) is stale: copy $(FLOW_BUILD)/pdn/bumps.toml"; exit 1)

# Pin table for the chip team, from the floorplan, where the pins are placed for good. The committed copy must match.
PINS := signoff/capim_td.pins.csv
pins: $(FLOORPLAN)
	INPUT=$(FLOORPLAN) OUTPUT=$(FLOW_BUILD)/floorplan/pins.csv $(OPENROAD) $(FLOW_DIR)/pin_table.tcl > $(FLOW_BUILD)/floorplan/pins.log 2>&1 || (tail $(FLOW_BUILD)/floorplan/pins.log; exit 1)
	diff $(PINS) $(FLOW_BUILD)/floorplan/pins.csv > $(FLOW_BUILD)/floorplan/pins.diff || (head -n 20 $(FLOW_BUILD)/floorplan/pins.diff; echo "$(PINS) is stale: copy $(FLOW_BUILD)/floorplan/pins.csv"; exit 1)

# GDS: the final DEF streamed with the cells' layouts. The banks are abstracts with no layout.
KLAYOUT_LYT := $(FLOW_BUILD)/final/klayout.lyt
$(GDS): $(FINAL)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(KLAYOUT_LYT) --reference-dir $(FLOW_BUILD)/final \
	    --lef-files $$($(OPENROAD_TCLSH) $(FLOW_DIR)/lefs.tcl)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=capim_td -rd in_def=$(FLOW_BUILD)/final/capim_td.def \
	    -rd in_files="$(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(KLAYOUT_LYT) -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/final/gds.log 2>&1 || (tail $(FLOW_BUILD)/final/gds.log; rm -f $@; exit 1)

# Hand-off views of the final database, each step an OpenROAD session of its own
HANDOFF     := $(FLOW_BUILD)/handoff
HANDOFF_TCL := $(call content,$(FLOW_TCL) $(FLOW_DIR)/handoff.tcl)
LIMITS      := signoff/capim_td.limits.toml
HANDOFF_FILES := $(addprefix $(HANDOFF)/,capim_td.gds capim_td.lef capim_td.v capim_td_pg.v \
    $(foreach corner,SS TT FF,capim_td.$(corner).spef capim_td_$(corner).lib) \
    $(foreach mode,func shift,capim_td.$(mode).sdc timing_$(mode)_SS.rpt timing_$(mode)_FF.rpt) \
    ir_VDD.rpt ir_VSS.rpt)

define run_handoff
	@mkdir -p $(HANDOFF)
	@start=$$(date +%s); \
	$(3) STAGE_DIR=$(HANDOFF) INPUT=$(FINAL) HANDOFF_STEP=$(1) $(OPENROAD) $(FLOW_DIR)/handoff.tcl > $(HANDOFF)/$(2).log 2>&1; \
	status=$$?; echo "handoff $(2) $$(( $$(date +%s) - start )) s exit $$status" >> $(TIMES); \
	tail -n 3 $(HANDOFF)/$(2).log; exit $$status
endef

# The pin table goes along once the pins check has found the committed copy current.
ifneq ($(wildcard $(FLOW_DIR)/pin_table.tcl),)
HANDOFF_FILES += $(HANDOFF)/capim_td.pins.csv
$(HANDOFF)/capim_td.pins.csv: pins
	@mkdir -p $(HANDOFF)
	cp $(PINS) $@
endif

handoff: $(HANDOFF_FILES)

# Every session loads the whole block, so they run one at a time even under make -j.
.NOTPARALLEL: handoff

$(HANDOFF)/capim_td.gds: $(GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/%.v: $(FINAL)
	@mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/final/$*.v $@

$(HANDOFF)/capim_td.lef: $(FINAL) $(HANDOFF_TCL)
	$(call run_handoff,lef,lef)

$(HANDOFF)/capim_td.SS.spef $(HANDOFF)/capim_td.TT.spef $(HANDOFF)/capim_td.FF.spef &: $(FINAL) $(HANDOFF_TCL)
	$(call run_handoff,spef,spef)

# The views' SDC is the functional one without its port drivers.
$(HANDOFF)/capim_td_views.sdc: $(call content,$(FUNC_SDC))
	@mkdir -p $(HANDOFF)
	grep -v '^ *set_driving_cell' $(FUNC_SDC) > $@
	@! grep -q '^[^#]*set_driving_cell' $@ || (echo "$@ still sets a driving cell"; rm $@; exit 1)

$(HANDOFF)/capim_td_%.lib: $(HANDOFF)/capim_td.%.spef $(HANDOFF)/capim_td_views.sdc $(HANDOFF_TCL)
	$(call run_handoff,model,model_$*,HANDOFF_CORNER=$* SDC=$(HANDOFF)/capim_td_views.sdc)

# Setup at SS, where each mode's SDC is also written, and hold at FF
$(HANDOFF)/timing_%_SS.rpt $(HANDOFF)/capim_td.%.sdc: $(HANDOFF)/capim_td.SS.spef $(call content,constraints/capim_td.%.sdc) $(HANDOFF_TCL)
	$(call run_handoff,timing,timing_$*_SS,HANDOFF_CORNER=SS HANDOFF_MODE=$* SDC=constraints/capim_td.$*.sdc)

$(HANDOFF)/timing_%_FF.rpt: $(HANDOFF)/capim_td.FF.spef $(call content,constraints/capim_td.%.sdc) $(HANDOFF_TCL)
	$(call run_handoff,timing,timing_$*_FF,HANDOFF_CORNER=FF HANDOFF_MODE=$* SDC=constraints/capim_td.$*.sdc)

$(HANDOFF)/ir_VDD.rpt $(HANDOFF)/ir_VSS.rpt &: $(HANDOFF)/capim_td.TT.spef $(call content,$(FUNC_SDC) $(BUMPS) $(LIMITS)) $(HANDOFF_TCL)
	$(call run_handoff,ir,ir,SDC=$(FUNC_SDC) BUMPS=$(BUMPS) LIMITS=$(LIMITS))

report: $(REPAIR) $(FLOW_DIR)/report.tcl
	$(call run_stage,report,$(REPAIR),report.tcl)

picture: $(REPAIR) $(FLOW_DIR)/picture.tcl
	ODB=$(REPAIR) IMAGE=$(FLOW_BUILD)/repair/capim_td.png QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/picture.tcl

# CI: the flow through global placement, then the checks that fail it
ci-place: $(GLOBAL) check-floorplan check-floorplan-test shift-gate-test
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

# The hand-off's shift-mode timing must report a chain behind a clock gate held by scan_en.
shift-gate-test: $(FLOW_DIR)/common.tcl tests/cases/shift_gate.tcl tests/cases/shift_gate.v
	@mkdir -p $(FLOW_BUILD)/shift_gate
	STAGE_DIR=$(FLOW_BUILD)/shift_gate $(OPENROAD) tests/cases/shift_gate.tcl > $(FLOW_BUILD)/shift_gate/shift_gate.log 2>&1 || \
	  { tail -n 20 $(FLOW_BUILD)/shift_gate/shift_gate.log; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/shift_gate/shift_gate.log

# Trial global route for congestion, from the detailed placement
groute: $(REPAIR) $(FLOW_DIR)/groute.tcl
	$(call run_stage,groute,$(REPAIR),groute.tcl)

# Congestion map from the trial global route's guides
congestion: groute flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py $(FLOW_BUILD)/groute/guides.txt $(FLOW_BUILD)/groute/die.txt $(FLOW_BUILD)/groute/congestion.pgm
	convert $(FLOW_BUILD)/groute/congestion.pgm -resize 400x400 $(FLOW_BUILD)/groute/congestion.png
