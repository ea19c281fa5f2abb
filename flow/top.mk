# spb_top: synthesis, the partition's views, floorplan, grid and placement
# Runs alone as make -f flow/top.mk TARGET from the repository root, or included from the Makefile.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
export THREADS

BUILD ?= build
KEY ?= flow/key.sh
OPENROAD ?= openroad -no_init -exit
PACKAGES ?= $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv)))
RTL ?= $(PACKAGES) $(sort $(filter-out $(PACKAGES),$(wildcard rtl/*.sv)))
CLOCK_PERIOD_PS ?= 7142
SRAM ?= RM_IHPSG13_1P_256x32_c2_bm_bist
SIGNOFF_SDC ?= /opt/signoff/sdc.tcl
FLOW_COMMON ?= flow/kit.tcl flow/procs.tcl
ROW_DIR ?= $(BUILD)/spb_row

TOP_DIR := $(BUILD)/spb_top
TOP_PARAMS ?=
TOP_SDC := constraints/spb_top_func.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/spb_top_ports.sdc $(SIGNOFF_SDC)
TOP_PLACE_DENSITY ?= 0.60
# The top reads the routed partition's views, or with TOP_ROW_VIEWS=provisional the placed
# partition's, which let the top start before the partition is routed.
TOP_ROW_VIEWS ?= final
ROW_PROVISIONAL_VIEWS := $(ROW_DIR)/views
ROW_FINAL_VIEWS ?= $(ROW_DIR)/final_views
ROW_VIEWS := $(if $(filter provisional,$(TOP_ROW_VIEWS)),$(ROW_PROVISIONAL_VIEWS),$(ROW_FINAL_VIEWS))
ROW_VIEW_FILES := $(ROW_VIEWS)/spb_row.lef $(ROW_VIEWS)/spb_row_slow.lib $(ROW_VIEWS)/spb_row_typ.lib \
                  $(ROW_VIEWS)/spb_row_fast.lib
ROW_PROVISIONAL_FILES := $(ROW_PROVISIONAL_VIEWS)/spb_row.lef $(ROW_PROVISIONAL_VIEWS)/spb_row_slow.lib \
                         $(ROW_PROVISIONAL_VIEWS)/spb_row_typ.lib $(ROW_PROVISIONAL_VIEWS)/spb_row_fast.lib
TOP_COMMON := flow/top_kit.tcl flow/top_groups.tcl flow/top_spares.tcl flow/spares.tcl flow/kit.tcl flow/procs.tcl \
              flow/plan.tcl $(ROW_VIEW_FILES)
TOP_ENV := DESIGN=spb_top SDC=$(TOP_SDC) SRAMS=$(SRAM) TOP_LAYER=TopMetal1 ROW_VIEWS=$(ROW_VIEWS)

.PHONY: FORCE views-row synth-top floorplan-top pdn-top global-place-top place-top report-top clean-top
FORCE:

views-row: $(ROW_PROVISIONAL_FILES)
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
pdn-top: $(TOP_DIR)/pdn.odb
global-place-top: $(TOP_DIR)/global_place.odb
place-top: $(TOP_DIR)/place.odb
report-top: $(TOP_DIR)/place_report.txt

# provisional views of the placed partition, one corner a session
$(ROW_PROVISIONAL_VIEWS)/views.key: $(ROW_DIR)/place.odb FORCE
	@$(KEY) $@ $< flow/top_views.tcl flow/kit.tcl -- $(CLOCK_PERIOD_PS)

$(ROW_PROVISIONAL_VIEWS)/spb_row.lef: $(ROW_PROVISIONAL_VIEWS)/views.key
	IN=$(ROW_DIR)/place.odb VIEW=lef OUT=$@ $(OPENROAD) flow/top_views.tcl 2>&1 | tee $(ROW_PROVISIONAL_VIEWS)/lef.log

$(ROW_PROVISIONAL_VIEWS)/spb_row_%.lib: $(ROW_PROVISIONAL_VIEWS)/views.key
	IN=$(ROW_DIR)/place.odb VIEW=$* OUT=$@ CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  $(OPENROAD) flow/top_views.tcl 2>&1 | tee $(ROW_PROVISIONAL_VIEWS)/$*.log

# synthesis, spb_row and the SRAMs as black boxes
$(TOP_DIR)/synth.key: FORCE
	@$(KEY) $@ $(RTL) flow/synth.tcl -- "$(TOP_PARAMS)" $(CLOCK_PERIOD_PS)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.key
	DESIGN=spb_top OUT=$(TOP_DIR) RTL="$(RTL)" PARAMS="$(TOP_PARAMS)" BLACKBOXES=spb_row SRAMS=$(SRAM) \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) yosys -q -l $(TOP_DIR)/synth.log -c flow/synth.tcl
	@cat $(TOP_DIR)/synth_report.txt

# floorplan: outline, partitions, banks, keep-outs and pins
# The partition's views are made first, so that a clean checkout builds them.
$(TOP_DIR)/floorplan.key: $(TOP_DIR)/synth.v $(ROW_VIEW_FILES) FORCE
	@$(KEY) $@ $< flow/top_floorplan.tcl flow/top_macros.tcl flow/top_pins.tcl flow/top_registers.tcl \
	  $(TOP_COMMON) $(TOP_SDC_FILES)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.key
	$(TOP_ENV) NETLIST=$(TOP_DIR)/synth.v OUT=$@ $(OPENROAD) flow/top_floorplan.tcl 2>&1 | tee $(TOP_DIR)/floorplan.log

$(TOP_DIR)/pdn.key: $(TOP_DIR)/floorplan.odb FORCE
	@$(KEY) $@ $< flow/top_pdn.tcl $(TOP_COMMON)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.key
	$(TOP_ENV) IN=$(TOP_DIR)/floorplan.odb OUT=$@ $(OPENROAD) flow/top_pdn.tcl 2>&1 | tee $(TOP_DIR)/pdn.log

$(TOP_DIR)/global_place.key: $(TOP_DIR)/pdn.odb FORCE
	@$(KEY) $@ $< flow/top_global_place.tcl flow/top_global_repair.tcl $(TOP_COMMON) $(TOP_SDC_FILES) -- $(TOP_PLACE_DENSITY)

# global placement with the spares and shared ties, then its repair in a session of its own
$(TOP_DIR)/global_place.odb: $(TOP_DIR)/global_place.key
	$(TOP_ENV) IN=$(TOP_DIR)/pdn.odb OUT=$(TOP_DIR)/global_place_ties.odb PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  $(OPENROAD) flow/top_global_place.tcl 2>&1 | tee $(TOP_DIR)/global_place.log
	$(TOP_ENV) IN=$(TOP_DIR)/global_place_ties.odb OUT=$@ \
	  $(OPENROAD) flow/top_global_repair.tcl 2>&1 | tee $(TOP_DIR)/global_repair.log

$(TOP_DIR)/place.key: $(TOP_DIR)/global_place.odb FORCE
	@$(KEY) $@ $< flow/top_detail_place.tcl $(TOP_COMMON) $(TOP_SDC_FILES)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.key
	$(TOP_ENV) IN=$(TOP_DIR)/global_place.odb OUT=$@ $(OPENROAD) flow/top_detail_place.tcl 2>&1 | tee $(TOP_DIR)/place.log

$(TOP_DIR)/place_report.txt: $(TOP_DIR)/place.odb flow/top_report.tcl
	$(TOP_ENV) IN=$< OUT=$@ IMAGE=$(TOP_DIR)/place.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top_report.tcl 2>&1 | tee $(TOP_DIR)/report.log
	@head -40 $@

clean-top:
	rm -rf $(TOP_DIR)
