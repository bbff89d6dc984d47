# layout through global placement; tools/tools.mk holds the tool command lines
LAYOUT_INPUTS = flow/common.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
PLACED_DEF = $(FLOW_DIR)/placed/$(DESIGN).def

# $(call layout_stage,STAGE,PREVIOUS,SCRIPT,ENVIRONMENT)
define layout_stage
$(FLOW_DIR)/$(1)/inputs.sha: $(FLOW_DIR)/$(2)/inputs.sha FORCE
	$$(call content_stamp,$$@,$$(LAYOUT_VERSION),$(FLOW_DIR)/$(2)/inputs.sha $$(LAYOUT_INPUTS) flow/$(3))

$(FLOW_DIR)/$(1)/$(DESIGN).odb: $(FLOW_DIR)/$(1)/inputs.sha | $(if $(filter synth,$(2)),$(SYNTH_NETLIST),$(FLOW_DIR)/$(2)/$(DESIGN).odb)
	$$(call run_layout,$(1),flow/$(3),$(4))

.PHONY: $(1)
$(1): $(FLOW_DIR)/$(1)/$(DESIGN).odb
endef

$(eval $(call layout_stage,floorplan,synth,floorplan.tcl))
$(eval $(call layout_stage,scan_swap,floorplan,scan_swap.tcl))
$(eval $(call layout_stage,pdn,scan_swap,pdn.tcl))
$(eval $(call layout_stage,place,pdn,place.tcl,PLACE_PASS=first))
$(eval $(call layout_stage,scan_stitch,place,scan_stitch.tcl))
$(eval $(call layout_stage,placed,scan_stitch,place.tcl,PLACE_PASS=final))

# timing after placement, slow corner
PLACE_MODES = func bist
$(FLOW_DIR)/report_place/%.summary.txt: $(FLOW_DIR)/placed/$(DESIGN).odb flow/report_place.tcl
	$(call run_layout,report_place/$*,flow/report_place.tcl,MODE=$*)

# picture of the placement
$(FLOW_DIR)/placed/$(DESIGN).png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) openroad -exit -no_init -no_splash flow/picture.tcl > $(FLOW_DIR)/placed/picture.log 2>&1

# floorplan and scan targets of the placed design
$(FLOW_DIR)/check_floorplan.txt: $(PLACED_DEF) scripts/check_floorplan.tcl flow/settings.tcl
	FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(PLACED_DEF) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	@mv $@.log $@
	@tail -3 $@

# the check must refuse a placement with a flipped macro
check-floorplan-fails: $(PLACED_DEF)
	@mkdir -p $(FLOW_DIR)/cases
	sed -f tests/cases/flipped_macro.sed $(PLACED_DEF) > $(FLOW_DIR)/cases/flipped_macro.def
	@if FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(FLOW_DIR)/cases/flipped_macro.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FLOW_DIR)/cases/flipped_macro.log 2>&1; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; fi
	@grep "FAIL orientation *u_mem_base0" $(FLOW_DIR)/cases/flipped_macro.log

.PHONY: layout placed-def report-place picture check-floorplan check-floorplan-fails
$(PLACED_DEF): $(FLOW_DIR)/placed/$(DESIGN).odb
placed-def: $(PLACED_DEF)
report-place: $(PLACE_MODES:%=$(FLOW_DIR)/report_place/%.summary.txt)
picture: $(FLOW_DIR)/placed/$(DESIGN).png
check-floorplan: $(FLOW_DIR)/check_floorplan.txt
layout: report-place check-floorplan
