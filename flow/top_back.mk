# spb_top after placement: scan chains, clock tree, routing, GDS and sign-off
# Runs alone as make -f Makefile -f flow/top_back.mk TARGET, or included from the Makefile after flow/top.mk.

TOP_CHAINS := $(TOP_DIR)/scan_chains.txt
TOP_KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_GDS_LEFS := $(TOP_KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef,$(TOP_KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef,$(TOP_KIT_REF)/sg13g2_sram/lef/$(SRAM).lef,$(ROW_VIEWS)/spb_row.lef
TOP_GDS_CELLS := $(TOP_KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$(TOP_KIT_REF)/sg13g2_sram/gds/$(SRAM).gds,$(ROW_DIR)/final.gds
TOP_GDS_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TOP_SIGNOFF := $(BUILD)/signoff/spb_top

.PHONY: scan-top cts-top global-route-top route-top final-top gds-top signoff-top

scan-top: $(TOP_DIR)/scan.odb
cts-top: $(TOP_DIR)/cts.odb
global-route-top: $(TOP_DIR)/global_route.odb
route-top: $(TOP_DIR)/route.odb
final-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds

# the top's own part of the four scan chains
$(TOP_DIR)/scan.key: $(TOP_DIR)/place.odb FORCE
	@$(KEY) $@ $< flow/top_scan.tcl $(TOP_COMMON) $(TOP_SDC_FILES)

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.key
	$(TOP_ENV) IN=$(TOP_DIR)/place.odb OUT=$@ CHAINS=$(TOP_CHAINS) \
	  $(OPENROAD) flow/top_scan.tcl 2>&1 | tee $(TOP_DIR)/scan.log

# clock tree with the partitions' trunk, and repair against the propagated clock
$(TOP_DIR)/cts.key: $(TOP_DIR)/scan.odb FORCE
	@$(KEY) $@ $< flow/top_cts.tcl $(TOP_COMMON) $(TOP_SDC_FILES)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.key
	$(TOP_ENV) IN=$(TOP_DIR)/scan.odb OUT=$@ $(OPENROAD) flow/top_cts.tcl 2>&1 | tee $(TOP_DIR)/cts.log

# antenna diodes at the partitions' edges, global routing and repair on its parasitics
$(TOP_DIR)/global_route.key: $(TOP_DIR)/cts.odb FORCE
	@$(KEY) $@ $< flow/top_global_route.tcl flow/route_trace.tcl $(TOP_COMMON) $(TOP_SDC_FILES)

$(TOP_DIR)/global_route.odb: $(TOP_DIR)/global_route.key
	$(TOP_ENV) IN=$(TOP_DIR)/cts.odb OUT=$@ $(OPENROAD) flow/top_global_route.tcl 2>&1 | tee $(TOP_DIR)/global_route.log

$(TOP_DIR)/route.key: $(TOP_DIR)/global_route.odb FORCE
	@$(KEY) $@ $< flow/top_detail_route.tcl flow/route_trace.tcl $(TOP_COMMON) $(TOP_SDC_FILES)

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.key
	$(TOP_ENV) IN=$(TOP_DIR)/global_route.odb OUT=$@ $(OPENROAD) flow/top_detail_route.tcl 2>&1 | tee $(TOP_DIR)/route.log

# The ECO on the routed database, on the parasitics extracted from it, in three rounds: the
# first repairs route.odb and writes eco1.odb with its parasitics, the second repairs what the
# first one's reroute left and writes eco2.odb, the third what the second one's reroute left,
# if anything, then antennas and fill. It writes the final database, DEF, netlist and
# parasitics.
$(TOP_DIR)/eco1.key: $(TOP_DIR)/route.odb FORCE
	@$(KEY) $@ $< $(TOP_DIR)/route_slow.spef $(TOP_DIR)/route_fast.spef flow/top_eco.tcl \
	  $(TOP_COMMON) $(TOP_SDC_FILES)

$(TOP_DIR)/eco1.odb: $(TOP_DIR)/eco1.key
	$(TOP_ENV) ECO_ROUND=1 IN=$(TOP_DIR)/route.odb OUT=$@ $(OPENROAD) flow/top_eco.tcl 2>&1 | tee $(TOP_DIR)/eco1.log

$(TOP_DIR)/eco2.key: $(TOP_DIR)/eco1.odb FORCE
	@$(KEY) $@ $< $(TOP_DIR)/eco1_slow.spef $(TOP_DIR)/eco1_fast.spef flow/top_eco.tcl \
	  $(TOP_COMMON) $(TOP_SDC_FILES)

$(TOP_DIR)/eco2.odb: $(TOP_DIR)/eco2.key
	$(TOP_ENV) ECO_ROUND=2 IN=$(TOP_DIR)/eco1.odb OUT=$@ $(OPENROAD) flow/top_eco.tcl 2>&1 | tee $(TOP_DIR)/eco2.log

$(TOP_DIR)/final.key: $(TOP_DIR)/eco2.odb FORCE
	@$(KEY) $@ $< $(TOP_DIR)/eco2_slow.spef $(TOP_DIR)/eco2_fast.spef flow/top_eco.tcl \
	  flow/top_final_report.tcl $(TOP_COMMON) $(TOP_SDC_FILES)

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.key
	$(TOP_ENV) ECO_ROUND=3 IN=$(TOP_DIR)/eco2.odb OUT=$@ DEF=$(TOP_DIR)/final.def NETLIST=$(TOP_DIR)/final.v \
	  REPORT=$(TOP_DIR)/final_report.txt $(OPENROAD) flow/top_eco.tcl 2>&1 | tee $(TOP_DIR)/final.log

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb

# The partition and the banks come from their own GDS. The routing obstructions that global
# routing keeps beside the partitions have no layer in the GDS and are left out by name. The LEFs are named here, because
# KLayout looks for them beside the DEF otherwise and streams a layout without its vias.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(ROW_DIR)/final.gds
	strm2gds $< $@ --lefdef-map $(TOP_GDS_MAP) --lefdef-no-implicit-lef --lefdef-lefs $(TOP_GDS_LEFS) \
	  --lefdef-macro-resolution-mode 2 --lefdef-lef-layouts $(TOP_GDS_CELLS) 2>&1 | tee $(TOP_DIR)/gds.log
	@! grep -i "warning\|error" $(TOP_DIR)/gds.log

# The top's layout for integration, with spb_row left as an empty cell of that name, which
# integration fills from the partition's own GDS. It is keyed on final.def and not made from
# its rule, so that the hand-off never starts a build of the top.
TOP_ABSTRACT_GDS_CELLS := $(TOP_KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$(TOP_KIT_REF)/sg13g2_sram/gds/$(SRAM).gds

.PHONY: gds-top-abstract
gds-top-abstract: $(TOP_DIR)/final_abstract.gds

$(TOP_DIR)/final_abstract.key: FORCE
	@$(KEY) $@ $(TOP_DIR)/final.def $(ROW_VIEWS)/spb_row.lef -- "$(TOP_GDS_LEFS)" "$(TOP_ABSTRACT_GDS_CELLS)"

$(TOP_DIR)/final_abstract.gds: $(TOP_DIR)/final_abstract.key
	strm2gds $(TOP_DIR)/final.def $@ --lefdef-map $(TOP_GDS_MAP) --lefdef-no-implicit-lef --lefdef-lefs $(TOP_GDS_LEFS) \
	  --lefdef-macro-resolution-mode 2 --lefdef-lef-layouts $(TOP_ABSTRACT_GDS_CELLS) 2>&1 | tee $(TOP_DIR)/gds_abstract.log
	@! grep -i "warning\|error" $(TOP_DIR)/gds_abstract.log

# the whole sign-off run of the top
signoff-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds
	signoff run signoff/spb_top.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(TOP_SIGNOFF) 2>&1 | tee $(TOP_DIR)/signoff.log

# picture of the routed top
$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb flow/top_picture.tcl
	$(TOP_ENV) IN=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top_picture.tcl 2>&1 | tee $(TOP_DIR)/picture.log
