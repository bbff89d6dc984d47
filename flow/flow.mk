# layout through global placement; tools/tools.mk holds the tool command lines
OUTLINE_SETTINGS = flow/settings.tcl $(if $(filter compact,$(OUTLINE)),flow/settings_compact.tcl)
LAYOUT_INPUTS = flow/common.tcl $(OUTLINE_SETTINGS) flow/spare_cells.tcl flow/spare_place.tcl flow/spare_topup.tcl \
  flow/pins_release_1_0.tsv $(wildcard constraints/*.sdc)
PLACED_DEF = $(FLOW_DIR)/placed/$(DESIGN).def

# $(call layout_stage,STAGE,PREVIOUS,SCRIPT,ENVIRONMENT)
define layout_stage
$(FLOW_DIR)/$(1)/inputs.sha: $(if $(filter synth,$(2)),$(SYNTH_DIR),$(FLOW_DIR)/$(2))/inputs.sha FORCE
	$$(call content_stamp,$$@,$$(LAYOUT_VERSION),$(if $(filter synth,$(2)),$(SYNTH_DIR),$(FLOW_DIR)/$(2))/inputs.sha $$(LAYOUT_INPUTS) flow/$(3))

$(FLOW_DIR)/$(1)/$(DESIGN).odb: $(FLOW_DIR)/$(1)/inputs.sha | $(if $(filter synth,$(2)),$(SYNTH_NETLIST),$(FLOW_DIR)/$(2)/$(DESIGN).odb)
	$$(call run_layout,$(1),flow/$(3),$(4))

.PHONY: $(1)
$(1): $(FLOW_DIR)/$(1)/$(DESIGN).odb
endef

$(eval $(call layout_stage,floorplan,synth,floorplan.tcl))
$(eval $(call layout_stage,scan_swap,floorplan,scan_swap.tcl))
$(eval $(call layout_stage,pdn,scan_swap,pdn.tcl))
$(eval $(call layout_stage,pins,pdn,pins.tcl))
$(eval $(call layout_stage,place,pins,place.tcl,PLACE_PASS=first))
$(eval $(call layout_stage,scan_stitch,place,scan_stitch.tcl))
$(eval $(call layout_stage,spares,scan_stitch,spares.tcl))
$(eval $(call layout_stage,placed,spares,place.tcl,PLACE_PASS=final))

# timing after placement, slow corner
PLACE_MODES = func bist
$(FLOW_DIR)/report_place/%.summary.txt: $(FLOW_DIR)/placed/$(DESIGN).odb flow/report_place.tcl
	$(call run_layout,report_place/$*,flow/report_place.tcl,MODE=$*)

# picture of the placement
$(FLOW_DIR)/placed/$(DESIGN).png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) openroad -exit -no_init -no_splash flow/picture.tcl > $(FLOW_DIR)/placed/picture.log 2>&1

# floorplan and scan targets of the placed design
# pin tables of the outline: the one its pins are held to, and the one whose order they keep if it has one
PIN_CHECK_TABLE = $(shell echo 'source flow/settings.tcl; puts $$pin_check_table' | tclsh)
PIN_ORDER_TABLE = $(shell echo 'source flow/settings.tcl; puts $$pin_order_table' | tclsh)
PIN_TABLES = $(PIN_CHECK_TABLE) $(PIN_ORDER_TABLE)
$(FLOW_DIR)/check_floorplan.txt: $(PLACED_DEF) scripts/check_floorplan.tcl scripts/spare_classes.tcl $(OUTLINE_SETTINGS) $(PIN_TABLES)
	FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(PLACED_DEF) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	@mv $@.log $@
	@tail -3 $@

# $(call live_name,DIR,NAME): a name that the live spare clock case found in the DEF under test
live_name = $(call case_name,$(1)/cases/live_spare_clock_def.sed,$(2))

# $(call strap_name,NAME): a name that the strap case found in the DEF under test
strap_name = $(call case_name,$(FLOW_DIR)/cases/strap_on_side.sed,$(1))
swap_name = $(call case_name,$(FLOW_DIR)/cases/swapped_pins.sed,$(1))
# two pins that change places break the order where the outline keeps a table's order, and the table otherwise
SWAP_FAULT = $(if $(PIN_ORDER_TABLE),FAIL pin-order .* has bist_done where the table has $(call swap_name,neighbour),FAIL pin-table .*bist_done)

# the check must refuse a flipped macro, a pin moved off the table, two pins swapped, a strap on a macro side, an
# incomplete spare group and a spare flop with a live clock, and count a functional flop named as a spare as it
# counts the flop under its own name
check-floorplan-fails: $(PLACED_DEF) $(FLOW_DIR)/check_floorplan.txt
	@mkdir -p $(FLOW_DIR)/cases
	sed -f tests/cases/flipped_macro.sed $(PLACED_DEF) > $(FLOW_DIR)/cases/flipped_macro.def
	@! cmp -s $(PLACED_DEF) $(FLOW_DIR)/cases/flipped_macro.def || { echo "flipped_macro.sed changed nothing"; exit 1; }
	@if FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(FLOW_DIR)/cases/flipped_macro.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FLOW_DIR)/cases/flipped_macro.log 2>&1; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; fi
	@grep "FAIL orientation *u_mem_base0" $(FLOW_DIR)/cases/flipped_macro.log
	$(call fill_case,moved_pin.sed,$(PLACED_DEF),$(FLOW_DIR)/cases)
	sed -f $(FLOW_DIR)/cases/moved_pin.sed $(PLACED_DEF) > $(FLOW_DIR)/cases/moved_pin.def
	@! cmp -s $(PLACED_DEF) $(FLOW_DIR)/cases/moved_pin.def || { echo "moved_pin.sed changed nothing"; exit 1; }
	@if FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(FLOW_DIR)/cases/moved_pin.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FLOW_DIR)/cases/moved_pin.log 2>&1; then \
	  echo "check_floorplan passed a moved pin"; exit 1; fi
	@grep "FAIL pin-table .*bist_done" $(FLOW_DIR)/cases/moved_pin.log
	$(call fill_case,swapped_pins.sed,$(PLACED_DEF),$(FLOW_DIR)/cases)
	sed -f $(FLOW_DIR)/cases/swapped_pins.sed $(PLACED_DEF) > $(FLOW_DIR)/cases/swapped_pins.def
	@! cmp -s $(PLACED_DEF) $(FLOW_DIR)/cases/swapped_pins.def || { echo "swapped_pins.sed changed nothing"; exit 1; }
	@if FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(FLOW_DIR)/cases/swapped_pins.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FLOW_DIR)/cases/swapped_pins.log 2>&1; then \
	  echo "check_floorplan passed bist_done and $(call swap_name,neighbour) swapped"; exit 1; fi
	@grep "$(SWAP_FAULT)" $(FLOW_DIR)/cases/swapped_pins.log
	$(call fill_case,strap_on_side.sed,$(PLACED_DEF),$(FLOW_DIR)/cases)
	sed -f $(FLOW_DIR)/cases/strap_on_side.sed $(PLACED_DEF) > $(FLOW_DIR)/cases/strap_on_side.def
	@! cmp -s $(PLACED_DEF) $(FLOW_DIR)/cases/strap_on_side.def || { echo "strap_on_side.sed changed nothing"; exit 1; }
	@if FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(FLOW_DIR)/cases/strap_on_side.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FLOW_DIR)/cases/strap_on_side.log 2>&1; then \
	  echo "check_floorplan passed a strap on the $(call strap_name,side_edge) side of $(call strap_name,side_macro)"; exit 1; fi
	@grep "FAIL strap-sides .* on $(call strap_name,side_macro) $(call strap_name,side_edge) side" $(FLOW_DIR)/cases/strap_on_side.log
	$(call fill_case,incomplete_group.sed,$(PLACED_DEF),$(FLOW_DIR)/cases)
	sed -f $(FLOW_DIR)/cases/incomplete_group.sed $(PLACED_DEF) > $(FLOW_DIR)/cases/incomplete_group.def
	@! cmp -s $(PLACED_DEF) $(FLOW_DIR)/cases/incomplete_group.def || { echo "incomplete_group.sed changed nothing"; exit 1; }
	@if FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(FLOW_DIR)/cases/incomplete_group.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FLOW_DIR)/cases/incomplete_group.log 2>&1; then \
	  echo "check_floorplan passed a spare group without its multiplexer"; exit 1; fi
	@set -o pipefail; grep "FAIL spare-reach  junction .* [1-9][0-9]* beyond" $(FLOW_DIR)/cases/incomplete_group.log | cut -c1-120
	$(call fill_case,live_spare_clock_def.sed,$(PLACED_DEF),$(FLOW_DIR)/cases)
	sed -f $(FLOW_DIR)/cases/live_spare_clock_def.sed $(PLACED_DEF) > $(FLOW_DIR)/cases/live_spare_clock.def
	@grep -q -- "- $(call live_name,$(FLOW_DIR),gated_clock) ( u_regs\.u_clock_gate\.u_cell GCLK ) ( $(call live_name,$(FLOW_DIR),spare_flop) CLK )" $(FLOW_DIR)/cases/live_spare_clock.def || \
	  { echo "live_spare_clock_def.sed moved no spare flop onto net $(call live_name,$(FLOW_DIR),gated_clock)"; exit 1; }
	@if FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(FLOW_DIR)/cases/live_spare_clock.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FLOW_DIR)/cases/live_spare_clock.log 2>&1; then \
	  echo "check_floorplan passed a spare flop with a live clock and a tied reset"; exit 1; fi
	@grep "FAIL spare-flops .*$(call live_name,$(FLOW_DIR),spare_flop) has CLK live on $(call live_name,$(FLOW_DIR),gated_clock)" $(FLOW_DIR)/cases/live_spare_clock.log
	sed -f tests/cases/spare_named_flop_def.sed $(PLACED_DEF) > $(FLOW_DIR)/cases/spare_named_flop.def
	@! cmp -s $(PLACED_DEF) $(FLOW_DIR)/cases/spare_named_flop.def || { echo "spare_named_flop_def.sed changed nothing"; exit 1; }
	$(call expect_counted,check_floorplan,FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(FLOW_DIR)/cases/spare_named_flop.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl,$(FLOW_DIR)/cases/spare_named_flop.log,spare_x00_flop_0,^(pass|FAIL) (scan-|spare-groups|spare-reach),$(FLOW_DIR)/check_floorplan.txt)
	@if FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) CHECK_DEF=$(FLOW_DIR)/cases/spare_named_flop.def REPORT=$(FLOW_DIR)/cases/check_setup.rpt $(PIN) openroad -exit -no_init -no_splash flow/check_constraints_case.tcl > $(FLOW_DIR)/cases/spare_named_setup.log 2>&1; then \
	  echo "the constraint check left a functional flop named as a spare out"; exit 1; fi
	@set -o pipefail; grep -m1 "spare_x00_flop_0 is named as a spare" $(FLOW_DIR)/cases/spare_named_setup.log | cut -c1-160

.PHONY: layout placed-def report-place picture check-floorplan check-floorplan-fails
# the stage writes the DEF beside its database, and the recipe makes make look at its date again
$(PLACED_DEF): $(FLOW_DIR)/placed/$(DESIGN).odb
	@test -s $@
placed-def: $(PLACED_DEF)
report-place: $(PLACE_MODES:%=$(FLOW_DIR)/report_place/%.summary.txt)
picture: $(FLOW_DIR)/placed/$(DESIGN).png
check-floorplan: $(FLOW_DIR)/check_floorplan.txt
layout: report-place check-floorplan

# clock tree, routing and the final views
BACKEND_INPUTS = $(LAYOUT_INPUTS) flow/corners.tcl
ROUTED_DEF = $(FLOW_DIR)/final/$(DESIGN).def

# $(call backend_stage,STAGE,PREVIOUS,SCRIPT,ENVIRONMENT,SOURCED): SOURCED names the scripts that SCRIPT sources
define backend_stage
$(FLOW_DIR)/$(1)/inputs.sha: $(FLOW_DIR)/$(2)/inputs.sha FORCE
	$$(call content_stamp,$$@,$$(LAYOUT_VERSION),$(FLOW_DIR)/$(2)/inputs.sha $$(BACKEND_INPUTS) flow/$(3) $(5))

$(FLOW_DIR)/$(1)/$(DESIGN).odb: $(FLOW_DIR)/$(1)/inputs.sha | $(FLOW_DIR)/$(2)/$(DESIGN).odb
	$$(call run_layout,$(1),flow/$(3),$(4))

.PHONY: $(1)
$(1): $(FLOW_DIR)/$(1)/$(DESIGN).odb
endef

$(eval $(call backend_stage,cts,placed,cts.tcl,,flow/spare_clock.tcl))
$(eval $(call backend_stage,grt,cts,route.tcl,ROUTE_PASS=global))
$(eval $(call backend_stage,route,grt,route.tcl,ROUTE_PASS=detailed))
$(eval $(call backend_stage,eco,route,eco.tcl))
$(eval $(call backend_stage,final,eco,final.tcl))

# timing at both corners in every mode, after the tree and after routing
BACKEND_MODES = func bist shift
define backend_report
$(FLOW_DIR)/report_$(1)/%.summary.txt: $(FLOW_DIR)/$(1)/$(DESIGN).odb flow/report_timing.tcl flow/corners.tcl
	$$(call run_layout,report_$(1)/$$*,flow/report_timing.tcl,STAGE=$(1) MODE=$$*)
endef
$(eval $(call backend_report,cts))
$(eval $(call backend_report,final))

.PHONY: report-cts report-final
report-cts: $(BACKEND_MODES:%=$(FLOW_DIR)/report_cts/%.summary.txt)
report-final: $(BACKEND_MODES:%=$(FLOW_DIR)/report_final/%.summary.txt)

# the routed layout streamed with the kit's and the macros' GDS
ROUTED_GDS = $(FLOW_DIR)/final/$(DESIGN).gds
$(ROUTED_DEF): $(FLOW_DIR)/final/$(DESIGN).odb
	@test -s $@
$(ROUTED_GDS): $(ROUTED_DEF) flow/gds.py $(OUTLINE_SETTINGS)
	$(call timed,gds,FLOW_DIR=$(FLOW_DIR) $(PIN) $(PYTHON_EXE) flow/gds.py $(ROUTED_DEF) $@,$(FLOW_DIR)/final/gds.log)

# picture of the routed layout
$(FLOW_DIR)/final/$(DESIGN).png: $(ROUTED_DEF) flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) openroad -exit -no_init -no_splash flow/final_picture.tcl > $(FLOW_DIR)/final/picture.log 2>&1

# the routed layout with the spare groups marked
$(FLOW_DIR)/final/spares.png: $(ROUTED_GDS) $(ROUTED_DEF) flow/spare_picture.py
	$(PYTHON_EXE) flow/spare_picture.py $(ROUTED_GDS) $(ROUTED_DEF) $@ > $(FLOW_DIR)/final/spare_picture.log 2>&1 || { cat $(FLOW_DIR)/final/spare_picture.log; exit 1; }
	@cat $(FLOW_DIR)/final/spare_picture.log

# clock checks of the routed layout: insertion delay to every sink, share of gated registers
CHECK_DIR = $(FLOW_DIR)/checks
$(CHECK_DIR)/clock_latency.txt: $(ROUTED_DEF) scripts/clock_latency.tcl scripts/spare_classes.tcl $(OUTLINE_SETTINGS) $(wildcard constraints/*.sdc)
	@mkdir -p $(CHECK_DIR)
	FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(ROUTED_DEF) REPORT=$(CHECK_DIR)/clock_latency.tsv openroad -exit -no_init -no_splash scripts/clock_latency.tcl > $@.log 2>&1 || { tail -6 $@.log; exit 1; }
	@mv $@.log $@
	@tail -5 $@

$(CHECK_DIR)/gated_share.txt: $(FLOW_DIR)/final/$(DESIGN).odb scripts/gated_share.py scripts/spare_cells.py
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/gated_share.py $(FLOW_DIR)/final/$(DESIGN).v --report $(CHECK_DIR)/gated_share.tsv > $@.log 2>&1 || { tail -4 $@.log; exit 1; }
	@mv $@.log $@
	@tail -4 $@

# each check must refuse a bad input: a tighter latency limit, a spare flop with a live clock and a netlist whose
# gates are bypassed, and count a functional flop named as a spare as it counts the flop under its own name
clock-checks-fail: $(ROUTED_DEF) $(CHECK_DIR)/clock_latency.txt
	@mkdir -p $(CHECK_DIR)/cases
	@if FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(ROUTED_DEF) REPORT=$(CHECK_DIR)/cases/tight.tsv LATENCY_LIMIT=1.0 openroad -exit -no_init -no_splash scripts/clock_latency.tcl > $(CHECK_DIR)/cases/tight.log 2>&1; then \
	  echo "clock_latency passed a limit of 1.0 ns"; exit 1; fi
	@grep "^FAIL flop" $(CHECK_DIR)/cases/tight.log
	@if FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(CHECK_DIR)/cases/none.def REPORT=$(CHECK_DIR)/cases/none.tsv openroad -exit -no_init -no_splash scripts/clock_latency.tcl > $(CHECK_DIR)/cases/none.log 2>&1; then \
	  echo "clock_latency passed a missing layout"; exit 1; fi
	@grep "no layout at" $(CHECK_DIR)/cases/none.log
	$(call fill_case,live_spare_clock_def.sed,$(ROUTED_DEF),$(CHECK_DIR)/cases)
	sed -f $(CHECK_DIR)/cases/live_spare_clock_def.sed $(ROUTED_DEF) > $(CHECK_DIR)/cases/live_spare_clock.def
	@grep -q -- "- $(call live_name,$(CHECK_DIR),gated_clock) ( u_regs\.u_clock_gate\.u_cell GCLK ) ( $(call live_name,$(CHECK_DIR),spare_flop) CLK )" $(CHECK_DIR)/cases/live_spare_clock.def || \
	  { echo "live_spare_clock_def.sed moved no spare flop onto net $(call live_name,$(CHECK_DIR),gated_clock)"; exit 1; }
	@if FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(CHECK_DIR)/cases/live_spare_clock.def REPORT=$(CHECK_DIR)/cases/live_spare_clock.tsv openroad -exit -no_init -no_splash scripts/clock_latency.tcl > $(CHECK_DIR)/cases/live_spare_clock.log 2>&1; then \
	  echo "clock_latency passed a spare flop with a live clock and a tied reset"; exit 1; fi
	@grep "^FAIL .*$(call live_name,$(CHECK_DIR),spare_flop) has CLK live on $(call live_name,$(CHECK_DIR),gated_clock)" $(CHECK_DIR)/cases/live_spare_clock.log
	sed -f tests/cases/spare_named_flop_def.sed $(ROUTED_DEF) > $(CHECK_DIR)/cases/spare_named_flop.def
	@! cmp -s $(ROUTED_DEF) $(CHECK_DIR)/cases/spare_named_flop.def || { echo "spare_named_flop_def.sed changed nothing"; exit 1; }
	$(call expect_counted,clock_latency,FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(CHECK_DIR)/cases/spare_named_flop.def REPORT=$(CHECK_DIR)/cases/spare_named_flop.tsv openroad -exit -no_init -no_splash scripts/clock_latency.tcl,$(CHECK_DIR)/cases/spare_named_flop.log,spare_x00_flop_0,^(pass|FAIL) (flop|macro)|clock gates:,$(CHECK_DIR)/clock_latency.txt)
	sed -e 's/\.GCLK(\([^)]*\))/.GCLK(unused_\1)/' $(FLOW_DIR)/final/$(DESIGN).v > $(CHECK_DIR)/cases/ungated.v
	@if $(PYTHON) scripts/gated_share.py $(CHECK_DIR)/cases/ungated.v --limit 0.5 > $(CHECK_DIR)/cases/ungated.log 2>&1; then \
	  echo "gated_share passed a netlist with every gate bypassed"; exit 1; fi
	@grep "^FAIL .* registers behind a clock gate" $(CHECK_DIR)/cases/ungated.log
	@if $(PYTHON) scripts/gated_share.py $(CHECK_DIR)/cases/none.v > $(CHECK_DIR)/cases/none_share.log 2>&1; then \
	  echo "gated_share passed a missing netlist"; exit 1; fi
	@cat $(CHECK_DIR)/cases/none_share.log

.PHONY: backend gds routed-picture clock-latency gated-share clock-checks-fail
gds: $(ROUTED_GDS)
routed-picture: $(FLOW_DIR)/final/$(DESIGN).png $(FLOW_DIR)/final/spares.png
clock-latency: $(CHECK_DIR)/clock_latency.txt
gated-share: $(CHECK_DIR)/gated_share.txt
backend: report-cts report-final gds routed-picture clock-latency gated-share

# the README's picture: both outlines' routed layouts side by side at one scale
OUTLINE_PICTURES = build/flow/final/$(DESIGN).png build/compact/flow/final/$(DESIGN).png
outlines-picture: flow/side_by_side.py
	@for picture in $(OUTLINE_PICTURES); do test -s $$picture || { echo "no picture $$picture: make routed-picture for each outline first"; exit 1; }; done
	$(PYTHON_EXE) flow/side_by_side.py build/outlines.png \
	  build/flow/final/$(DESIGN).png $$(echo 'source flow/settings.tcl; puts [lindex $$core_size 0]' | OUTLINE=standard tclsh) \
	  build/compact/flow/final/$(DESIGN).png $$(echo 'source flow/settings.tcl; puts [lindex $$core_size 0]' | OUTLINE=compact tclsh)
.PHONY: outlines-picture
