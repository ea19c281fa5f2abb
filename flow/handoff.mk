# Hand-off to chip integration from the final databases of both levels
#
# No rule here names a stage of either level as a prerequisite. The views are keyed on the
# content of the final databases instead, so a hand-off never starts a build upstream.

HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(BUILD)/handoff_views
HANDOFF_SCRIPT := flow/handoff_views.tcl
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
TOP_VIEW_SDC := constraints/spb_top_views.sdc
TOP_ABSTRACT_GDS := $(TOP_DIR)/final_abstract.gds

.PHONY: handoff

# The row's views come from its own flow (make views-row-final) and are not made again here,
# but they must have been made from the final database that is handed off. The check compares
# the hashes in their key with the current files, and the list must follow row_back.mk.
$(HANDOFF_VIEWS)/row_views.check: FORCE
	@$(KEY) $@ $(ROW_DIR)/final.odb flow/views.tcl $(FLOW_COMMON) $(ROW_VIEW_SDC) $(SIGNOFF_SDC)
	@cmp -s <(cut -d' ' -f1 $@) <(cut -d' ' -f1 $(ROW_FINAL_VIEWS)/views.key) || \
	  { echo "handoff: $(ROW_FINAL_VIEWS) is older than $(ROW_DIR)/final.odb or its scripts, run make views-row-final"; exit 1; }

# top abstract and timing models, one corner a session
$(HANDOFF_VIEWS)/top_views.key: $(HANDOFF_VIEWS)/row_views.check FORCE
	@$(KEY) $@ $(TOP_DIR)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/final_$(corner).spef) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(ROW_FINAL_VIEWS)/spb_row_$(corner).lib) \
	  $(HANDOFF_SCRIPT) $(TOP_VIEW_SDC) -- $(SRAM)

$(HANDOFF_VIEWS)/spb_top.lef: $(HANDOFF_VIEWS)/top_views.key
	DESIGN=spb_top VIEW=lef IN=$(TOP_DIR)/final.odb OUT=$@ SRAM=$(SRAM) \
	  $(OPENROAD) $(HANDOFF_SCRIPT) 2>&1 | tee $(HANDOFF_VIEWS)/spb_top_lef.log

$(HANDOFF_VIEWS)/spb_top_%.lib: $(HANDOFF_VIEWS)/top_views.key
	DESIGN=spb_top VIEW=$* IN=$(TOP_DIR)/final.odb SPEF=$(TOP_DIR)/final_$*.spef SDC=$(TOP_VIEW_SDC) OUT=$@ \
	  SRAM=$(SRAM) ROW_VIEWS=$(ROW_FINAL_VIEWS) $(OPENROAD) $(HANDOFF_SCRIPT) 2>&1 | tee $(HANDOFF_VIEWS)/spb_top_$*.log

# Constraints of each mode with the port budgets resolved, one mode a session. Both levels
# measure the clock arrival on their own slow and fast parasitics.
$(HANDOFF_VIEWS)/row_constraints.key: $(HANDOFF_VIEWS)/row_views.check FORCE
	@$(KEY) $@ $(ROW_DIR)/final.odb $(ROW_DIR)/final_slow.spef $(ROW_DIR)/final_fast.spef $(HANDOFF_SCRIPT) \
	  $(foreach mode,$(HANDOFF_MODES),constraints/spb_row_$(mode).sdc) constraints/spb_row_ports.sdc $(SIGNOFF_SDC)

$(HANDOFF_VIEWS)/spb_row_%.sdc: $(HANDOFF_VIEWS)/row_constraints.key
	DESIGN=spb_row VIEW=$* IN=$(ROW_DIR)/final.odb SDC=constraints/spb_row_$*.sdc OUT=$@ \
	  SPEF_FILES="slow $(ROW_DIR)/final_slow.spef fast $(ROW_DIR)/final_fast.spef" \
	  $(OPENROAD) $(HANDOFF_SCRIPT) 2>&1 | tee $(HANDOFF_VIEWS)/spb_row_$*.log

$(HANDOFF_VIEWS)/top_constraints.key: $(HANDOFF_VIEWS)/row_views.check FORCE
	@$(KEY) $@ $(TOP_DIR)/final.odb $(TOP_DIR)/final_slow.spef $(TOP_DIR)/final_fast.spef $(HANDOFF_SCRIPT) \
	  $(ROW_FINAL_VIEWS)/spb_row_slow.lib $(ROW_FINAL_VIEWS)/spb_row_fast.lib \
	  $(foreach mode,$(HANDOFF_MODES),constraints/spb_top_$(mode).sdc) constraints/spb_top_ports.sdc $(SIGNOFF_SDC) \
	  -- $(SRAM)

$(HANDOFF_VIEWS)/spb_top_%.sdc: $(HANDOFF_VIEWS)/top_constraints.key
	DESIGN=spb_top VIEW=$* IN=$(TOP_DIR)/final.odb SDC=constraints/spb_top_$*.sdc OUT=$@ \
	  SPEF_FILES="slow $(TOP_DIR)/final_slow.spef fast $(TOP_DIR)/final_fast.spef" \
	  SRAM=$(SRAM) ROW_VIEWS=$(ROW_FINAL_VIEWS) $(OPENROAD) $(HANDOFF_SCRIPT) 2>&1 | tee $(HANDOFF_VIEWS)/spb_top_$*.log

# spare maps, one line a spare cell
$(HANDOFF_VIEWS)/row_spares.key: FORCE
	@$(KEY) $@ $(ROW_DIR)/final.odb flow/spare_map.tcl

$(HANDOFF_VIEWS)/spb_row_spares.txt: $(HANDOFF_VIEWS)/row_spares.key
	IN=$(ROW_DIR)/final.odb OUT=$@ $(OPENROAD) flow/spare_map.tcl 2>&1 | tee $(HANDOFF_VIEWS)/spb_row_spares.log

$(HANDOFF_VIEWS)/top_spares.key: FORCE
	@$(KEY) $@ $(TOP_DIR)/final.odb flow/spare_map.tcl

$(HANDOFF_VIEWS)/spb_top_spares.txt: $(HANDOFF_VIEWS)/top_spares.key
	IN=$(TOP_DIR)/final.odb OUT=$@ $(OPENROAD) flow/spare_map.tcl 2>&1 | tee $(HANDOFF_VIEWS)/spb_top_spares.log

HANDOFF_MADE := $(HANDOFF_VIEWS)/spb_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/spb_top_$(corner).lib) \
  $(foreach level,spb_row spb_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS)/$(level)_$(mode).sdc)) \
  $(foreach level,spb_row spb_top,$(HANDOFF_VIEWS)/$(level)_spares.txt)

# Copies a file into the hand-off and lists it in the manifest with what made it.
# Arguments: name in the hand-off, source, origin (no commas or quotes).
handoff_file = cp $(2) $(HANDOFF).new/$(1); printf '%-28s %s\n' '$(1)' '$(3)' >> $(HANDOFF).new/MANIFEST;

# The set is assembled beside the last one and replaces it only when every file is there and
# not empty, so a failed hand-off never leaves a set that looks whole.
handoff: $(HANDOFF_MADE) $(TOP_ABSTRACT_GDS)
	rm -rf $(HANDOFF).new
	mkdir -p $(HANDOFF).new/spb_row $(HANDOFF).new/spb_top
	printf 'Broach-SPB hand-off, written by make handoff from these databases:\n' > $(HANDOFF).new/MANIFEST
	printf '  spb_row %s sha256 %s\n' $(ROW_DIR)/final.odb $$(sha256sum < $(ROW_DIR)/final.odb | cut -d' ' -f1) >> $(HANDOFF).new/MANIFEST
	printf '  spb_top %s sha256 %s\n\n' $(TOP_DIR)/final.odb $$(sha256sum < $(TOP_DIR)/final.odb | cut -d' ' -f1) >> $(HANDOFF).new/MANIFEST
	printf 'The SDC files take each port delay from a register clock pin of this layout, so they\n' >> $(HANDOFF).new/MANIFEST
	printf 'apply to the netlist with its SPEF. The Liberty models carry no port budget.\n\n' >> $(HANDOFF).new/MANIFEST

	$(call handoff_file,spb_row/spb_row.gds,$(ROW_DIR)/final.gds,strm2gds from final.def (make gds-row))
	$(call handoff_file,spb_row/spb_row.lef,$(ROW_FINAL_VIEWS)/spb_row.lef,write_abstract_lef in flow/views.tcl (make views-row-final))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,spb_row/spb_row_$(corner).lib,$(ROW_FINAL_VIEWS)/spb_row_$(corner).lib,write_timing_model in flow/views.tcl with $(ROW_VIEW_SDC) (make views-row-final)))
	$(call handoff_file,spb_row/spb_row.v,$(ROW_DIR)/final.v,write_verilog in flow/finish.tcl (make final-row))
	$(call handoff_file,spb_row/spb_row_slow.spef,$(ROW_DIR)/final_slow.spef,OpenRCX in flow/finish.tcl with capacitance x1.12 (make final-row))
	$(call handoff_file,spb_row/spb_row_typ.spef,$(ROW_DIR)/final_nominal.spef,OpenRCX in flow/finish.tcl on the nominal rules (make final-row))
	$(call handoff_file,spb_row/spb_row_fast.spef,$(ROW_DIR)/final_fast.spef,OpenRCX in flow/finish.tcl with capacitance x0.88 (make final-row))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_file,spb_row/spb_row_$(mode).sdc,$(HANDOFF_VIEWS)/spb_row_$(mode).sdc,write_sdc in $(HANDOFF_SCRIPT) from constraints/spb_row_$(mode).sdc (make handoff)))
	$(call handoff_file,spb_row/spb_row_spares.txt,$(HANDOFF_VIEWS)/spb_row_spares.txt,flow/spare_map.tcl on final.odb (make handoff))

	$(call handoff_file,spb_top/spb_top.gds,$(TOP_ABSTRACT_GDS),strm2gds from final.def with spb_row as an empty cell (make gds-top-abstract))
	$(call handoff_file,spb_top/spb_top_merged.gds,$(TOP_DIR)/final.gds,strm2gds from final.def with the GDS of spb_row and the banks (make gds-top))
	$(call handoff_file,spb_top/spb_top.lef,$(HANDOFF_VIEWS)/spb_top.lef,write_abstract_lef in $(HANDOFF_SCRIPT) (make handoff))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,spb_top/spb_top_$(corner).lib,$(HANDOFF_VIEWS)/spb_top_$(corner).lib,write_timing_model in $(HANDOFF_SCRIPT) with $(TOP_VIEW_SDC) (make handoff)))
	$(call handoff_file,spb_top/spb_top.v,$(TOP_DIR)/final.v,write_verilog in flow/top_eco.tcl (make final-top))
	$(call handoff_file,spb_top/spb_top_slow.spef,$(TOP_DIR)/final_slow.spef,OpenRCX in flow/top_eco.tcl with capacitance x1.12 (make final-top))
	$(call handoff_file,spb_top/spb_top_typ.spef,$(TOP_DIR)/final_typ.spef,OpenRCX in flow/top_eco.tcl on the nominal rules (make final-top))
	$(call handoff_file,spb_top/spb_top_fast.spef,$(TOP_DIR)/final_fast.spef,OpenRCX in flow/top_eco.tcl with capacitance x0.88 (make final-top))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_file,spb_top/spb_top_$(mode).sdc,$(HANDOFF_VIEWS)/spb_top_$(mode).sdc,write_sdc in $(HANDOFF_SCRIPT) from constraints/spb_top_$(mode).sdc (make handoff)))
	$(call handoff_file,spb_top/spb_top_spares.txt,$(HANDOFF_VIEWS)/spb_top_spares.txt,flow/spare_map.tcl on final.odb (make handoff))

	cd $(HANDOFF).new && for file in $$(awk '$$1 ~ /^spb_(row|top)\// { print $$1 }' MANIFEST); do \
	  [ -s "$$file" ] || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	cd $(HANDOFF).new && sha256sum spb_row/* spb_top/* > SHA256SUMS
	rm -rf $(HANDOFF)
	mv $(HANDOFF).new $(HANDOFF)
	@cd $(HANDOFF) && ls -l spb_row spb_top
	@echo "hand-off in $(HANDOFF)"
