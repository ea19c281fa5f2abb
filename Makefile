# Broach-SPB implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# every tool runs on this many threads
THREADS ?= 8
export THREADS

BUILD := build
KEY := flow/key.sh
OPENROAD := openroad -no_init -exit

PACKAGES := $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv)))
RTL := $(PACKAGES) $(sort $(filter-out $(PACKAGES),$(wildcard rtl/*.sv)))
# The partition is synthesized from its own files only, so that a change in the top's RTL does
# not rebuild it. A module missing from this list stops its elaboration.
ROW_RTL := $(PACKAGES) $(sort rtl/spb_clock_gate.sv $(wildcard rtl/spb_row*.sv))
CLOCK_PERIOD_PS := 7142
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# spb_row: synthesis, floorplan, grid and placement
ROW_DIR := $(BUILD)/spb_row
ROW_PARAMS ?=
ROW_SDC := constraints/spb_row_func.sdc
ROW_SDC_FILES := $(ROW_SDC) constraints/spb_row_ports.sdc $(SIGNOFF_SDC)
ROW_PLACE_DENSITY ?= 0.62
ROW_ENV := DESIGN=spb_row SDC=$(ROW_SDC) SRAMS= TOP_LAYER=Metal4
FLOW_COMMON := flow/kit.tcl flow/procs.tcl flow/spares.tcl

.PHONY: FORCE synth-row floorplan-row pdn-row global-place-row place-row report-row ci-row clean-row
FORCE:

synth-row: $(ROW_DIR)/synth.v
floorplan-row: $(ROW_DIR)/floorplan.odb
pdn-row: $(ROW_DIR)/pdn.odb
global-place-row: $(ROW_DIR)/global_place.odb
place-row: $(ROW_DIR)/place.odb
report-row: $(ROW_DIR)/place_report.txt

$(ROW_DIR)/synth.key: FORCE
	@$(KEY) $@ $(ROW_RTL) flow/synth.tcl -- "$(ROW_PARAMS)" $(CLOCK_PERIOD_PS)

$(ROW_DIR)/synth.v: $(ROW_DIR)/synth.key
	DESIGN=spb_row OUT=$(ROW_DIR) RTL="$(ROW_RTL)" PARAMS="$(ROW_PARAMS)" BLACKBOXES= SRAMS= \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) yosys -q -l $(ROW_DIR)/synth.log -c flow/synth.tcl
	@cat $(ROW_DIR)/synth_report.txt

$(ROW_DIR)/floorplan.key: $(ROW_DIR)/synth.v FORCE
	@$(KEY) $@ $< flow/floorplan.tcl flow/pins.tcl flow/plan.tcl $(FLOW_COMMON) $(ROW_SDC_FILES)

$(ROW_DIR)/floorplan.odb: $(ROW_DIR)/floorplan.key
	$(ROW_ENV) NETLIST=$(ROW_DIR)/synth.v OUT=$@ $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(ROW_DIR)/floorplan.log

$(ROW_DIR)/pdn.key: $(ROW_DIR)/floorplan.odb FORCE
	@$(KEY) $@ $< flow/pdn.tcl flow/plan.tcl $(FLOW_COMMON)

$(ROW_DIR)/pdn.odb: $(ROW_DIR)/pdn.key
	$(ROW_ENV) IN=$(ROW_DIR)/floorplan.odb OUT=$@ $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(ROW_DIR)/pdn.log

$(ROW_DIR)/global_place.key: $(ROW_DIR)/pdn.odb FORCE
	@$(KEY) $@ $< flow/global_place.tcl $(FLOW_COMMON) $(ROW_SDC_FILES) -- $(ROW_PLACE_DENSITY)

$(ROW_DIR)/global_place.odb: $(ROW_DIR)/global_place.key
	$(ROW_ENV) IN=$(ROW_DIR)/pdn.odb OUT=$@ PLACE_DENSITY=$(ROW_PLACE_DENSITY) \
	  $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(ROW_DIR)/global_place.log

$(ROW_DIR)/place.key: $(ROW_DIR)/global_place.odb FORCE
	@$(KEY) $@ $< flow/detail_place.tcl $(FLOW_COMMON) $(ROW_SDC_FILES)

$(ROW_DIR)/place.odb: $(ROW_DIR)/place.key
	$(ROW_ENV) IN=$(ROW_DIR)/global_place.odb OUT=$@ $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(ROW_DIR)/place.log

$(ROW_DIR)/place_report.txt: $(ROW_DIR)/place.odb flow/report.tcl
	$(ROW_ENV) IN=$< OUT=$@ IMAGE=$(ROW_DIR)/place.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report.tcl 2>&1 | tee $(ROW_DIR)/report.log
	@head -12 $@

# CI run of spb_row through global placement, with the checks in both modes
ci-row: $(ROW_DIR)/global_place.odb
	$(ROW_ENV) IN=$< MODE=func SDC=constraints/spb_row_func.sdc REPORT=$(ROW_DIR)/ci_func.txt \
	  $(OPENROAD) flow/ci.tcl 2>&1 | tee $(ROW_DIR)/ci_func.log
	$(ROW_ENV) IN=$< MODE=shift SDC=constraints/spb_row_shift.sdc REPORT=$(ROW_DIR)/ci_shift.txt \
	  $(OPENROAD) flow/ci.tcl 2>&1 | tee $(ROW_DIR)/ci_shift.log
	flow/scan_logs.sh $(ROW_DIR)/floorplan.log $(ROW_DIR)/global_place.log $(ROW_DIR)/ci_func.log $(ROW_DIR)/ci_shift.log

clean-row:
	rm -rf $(ROW_DIR)

# spb_row after placement: scan chains, clock tree, routing, GDS and views
include flow/row_back.mk

# spb_top: synthesis, the partition's views, floorplan, grid and placement
include flow/top.mk

# spb_top after placement: scan, clock tree, routing and GDS
include flow/top_back.mk

# the project's own checks beside the sign-off command
include checks/checks.mk
include checks/assembled.mk
include checks/grid.mk
include checks/bus_plan.mk
include checks/mutants.mk

# Plan check: floorplan and scan targets of the placed row
plan-row: $(ROW_DIR)/global_place.odb
	$(ROW_ENV) IN=$< $(OPENROAD) flow/check_plan.tcl 2>&1 | tee $(ROW_DIR)/plan_check.log

# The plan check must fail on a row whose pin was moved to the wrong edge.
plan-check-selftest: $(ROW_DIR)/global_place.odb
	IN=$< OUT=$(ROW_DIR)/plan_bad.odb $(OPENROAD) tests/cases/plan_bad_pin.tcl > $(ROW_DIR)/plan_bad.log 2>&1
	! $(ROW_ENV) IN=$(ROW_DIR)/plan_bad.odb $(OPENROAD) flow/check_plan.tcl > $(ROW_DIR)/plan_bad_check.log 2>&1
	grep -q 'pin adc_in_data\[0\] is on the south edge, not north' $(ROW_DIR)/plan_bad_check.log
	@echo "plan check failed on the bad input, as it must"

# CI: model, function checks, the row through global placement with its checks,
# early sign-off of both levels, four-state reset and the proofs of the surviving mutants
SIGNOFF_OUT := $(BUILD)/signoff
.PHONY: ci print-ci-steps four-state-ci model-check function-row function-top early-row early-top plan-row plan-check-selftest

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

function-top:
	signoff run signoff/spb_top.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci-top-function

function-row:
	signoff run signoff/spb_row.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci-row-function

early-row: $(ROW_DIR)/global_place.odb
	signoff run signoff/spb_row.toml -j $(THREADS) --early $< --out $(SIGNOFF_OUT)/ci-row-early

early-top: $(TOP_DIR)/synth.v
	signoff run signoff/spb_top.toml -j $(THREADS) --early $< --out $(SIGNOFF_OUT)/ci-top-early

four-state-ci: $(ROW_DIR)/synth.v $(TOP_DIR)/synth.v
	$(MAKE) check-four-state FOUR_STATE_VIEW=rtl
	$(MAKE) check-four-state FOUR_STATE_VIEW=synth
	$(MAKE) selftest-four-state

CI_STEPS := model-check function-top function-row ci-row plan-row plan-check-selftest early-row early-top four-state-ci check-mutant-proofs

ci: $(CI_STEPS)

print-ci-steps:
	@echo $(CI_STEPS)

# Every level from the sources to GDS, the sign-off command on both levels and the project's
# own checks. A step that fails does not stop the others, and the target fails at the end.
# The sign-off runs here write their figures to runs/signoff.csv (--record); run alone,
# signoff-row and signoff-top leave it as it is.
SIGNOFF_STEPS := signoff-row views-row-final signoff-top handoff \
  check-flat-timing check-assembled-bench check-scan-shift,SCAN_LEVEL=row check-scan-shift,SCAN_LEVEL=top \
  check-four-state,FOUR_STATE_VIEW=final check-bus-plan check-tie-load,TIE_LEVEL=spb_row check-tie-load,TIE_LEVEL=spb_top \
  check-grid-current,GRID_LEVEL=spb_row check-grid-current,GRID_LEVEL=spb_top \
  check-ir-budget,GRID_LEVEL=spb_row check-ir-budget,GRID_LEVEL=spb_top \
  check-plan-final,GRID_LEVEL=spb_row check-plan-final,GRID_LEVEL=spb_top
.PHONY: signoff handoff

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) $${step//,/ } SIGNOFF_RECORD=--record || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# hand-off views of both levels
include flow/handoff.mk
