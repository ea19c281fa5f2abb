# spb_row after placement: scan chains, clock tree, routing, GDS, views and sign-off

ROW_CHAINS := $(ROW_DIR)/scan_chains.txt
ROW_FINAL_VIEWS := $(ROW_DIR)/final_views
ROW_CORNERS := slow typ fast
ROW_VIEW_SDC := constraints/spb_row_views.sdc
ROW_GDS_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
ROW_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
ROW_GDS_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
ROW_SIGNOFF := $(BUILD)/signoff/spb_row

.PHONY: scan-row cts-row global-route-row route-row final-row gds-row views-row-final signoff-row

scan-row: $(ROW_DIR)/scan.odb
cts-row: $(ROW_DIR)/cts.odb
global-route-row: $(ROW_DIR)/global_route.odb
route-row: $(ROW_DIR)/route.odb
final-row: $(ROW_DIR)/final.odb
gds-row: $(ROW_DIR)/final.gds
views-row-final: $(ROW_FINAL_VIEWS)/spb_row.lef $(foreach corner,$(ROW_CORNERS),$(ROW_FINAL_VIEWS)/spb_row_$(corner).lib)

# scan chains, four of them by location
$(ROW_DIR)/scan.key: $(ROW_DIR)/place.odb FORCE
	@$(KEY) $@ $< flow/scan.tcl $(FLOW_COMMON) $(ROW_SDC_FILES)

$(ROW_DIR)/scan.odb: $(ROW_DIR)/scan.key
	$(ROW_ENV) IN=$(ROW_DIR)/place.odb OUT=$@ CHAINS=$(ROW_CHAINS) \
	  $(OPENROAD) flow/scan.tcl 2>&1 | tee $(ROW_DIR)/scan.log

# clock tree and repair against the propagated clock
$(ROW_DIR)/cts.key: $(ROW_DIR)/scan.odb FORCE
	@$(KEY) $@ $< flow/cts.tcl $(FLOW_COMMON) $(ROW_SDC_FILES)

$(ROW_DIR)/cts.odb: $(ROW_DIR)/cts.key
	$(ROW_ENV) IN=$(ROW_DIR)/scan.odb OUT=$@ $(OPENROAD) flow/cts.tcl 2>&1 | tee $(ROW_DIR)/cts.log

$(ROW_DIR)/global_route.key: $(ROW_DIR)/cts.odb FORCE
	@$(KEY) $@ $< flow/global_route.tcl $(FLOW_COMMON) $(ROW_SDC_FILES)

$(ROW_DIR)/global_route.odb: $(ROW_DIR)/global_route.key
	$(ROW_ENV) IN=$(ROW_DIR)/cts.odb OUT=$@ $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(ROW_DIR)/global_route.log

$(ROW_DIR)/route.key: $(ROW_DIR)/global_route.odb FORCE
	@$(KEY) $@ $< flow/detail_route.tcl $(FLOW_COMMON)

$(ROW_DIR)/route.odb: $(ROW_DIR)/route.key
	$(ROW_ENV) IN=$(ROW_DIR)/global_route.odb OUT=$@ $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(ROW_DIR)/route.log

# antennas, fill, and the final database, DEF and netlist
$(ROW_DIR)/final.key: $(ROW_DIR)/route.odb FORCE
	@$(KEY) $@ $< flow/finish.tcl $(FLOW_COMMON) $(ROW_SDC_FILES)

$(ROW_DIR)/final.odb: $(ROW_DIR)/final.key
	$(ROW_ENV) IN=$(ROW_DIR)/route.odb OUT=$@ DEF=$(ROW_DIR)/final.def NETLIST=$(ROW_DIR)/final.v \
	  REPORT=$(ROW_DIR)/final_report.txt $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ROW_DIR)/final.log

$(ROW_DIR)/final.def $(ROW_DIR)/final.v: $(ROW_DIR)/final.odb

# The LEFs are named here, because KLayout looks for them beside the DEF otherwise and
# streams a layout without its vias, with only a warning.
$(ROW_DIR)/final.gds: $(ROW_DIR)/final.def
	strm2gds $< $@ --lefdef-map $(ROW_GDS_MAP) --lefdef-no-implicit-lef --lefdef-lefs $(ROW_GDS_LEFS) \
	  --lefdef-macro-resolution-mode 2 --lefdef-lef-layouts $(ROW_GDS_CELLS) 2>&1 | tee $(ROW_DIR)/gds.log
	@! grep -i "warning\|error" $(ROW_DIR)/gds.log

# views for the top, one corner a session
$(ROW_FINAL_VIEWS)/views.key: $(ROW_DIR)/final.odb FORCE
	@$(KEY) $@ $< flow/views.tcl $(FLOW_COMMON) $(ROW_VIEW_SDC) $(SIGNOFF_SDC)

$(ROW_FINAL_VIEWS)/spb_row.lef: $(ROW_FINAL_VIEWS)/views.key
	$(ROW_ENV) SDC=$(ROW_VIEW_SDC) IN=$(ROW_DIR)/final.odb VIEW=lef OUT=$@ \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(ROW_FINAL_VIEWS)/lef.log

$(ROW_FINAL_VIEWS)/spb_row_%.lib: $(ROW_FINAL_VIEWS)/views.key
	$(ROW_ENV) SDC=$(ROW_VIEW_SDC) IN=$(ROW_DIR)/final.odb VIEW=$* OUT=$@ SPEF=$(ROW_FINAL_VIEWS)/spb_row_$*.spef \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(ROW_FINAL_VIEWS)/$*.log

# the whole sign-off run of the partition
signoff-row: $(ROW_DIR)/final.odb $(ROW_DIR)/final.gds
	signoff run signoff/spb_row.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(ROW_SIGNOFF) 2>&1 | tee $(ROW_DIR)/signoff.log
