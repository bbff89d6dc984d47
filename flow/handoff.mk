HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func bist shift
# the models are held to the flat block within this many ns
HANDOFF_MODEL_TOLERANCE ?= 0.05
# layout that reaches this many um out of the die is let pass, named in a WAIVED line; 0 lets none pass
HANDOFF_GDS_OVERHANG ?= 0
HANDOFF_OPENROAD = $(PIN) openroad -exit -no_init -no_splash
FINAL_ODB = $(FLOW_DIR)/final/$(DESIGN).odb
MODEL_SDC = $(HANDOFF_DIR)/model_constraints/func.sdc
HANDOFF_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef)

# content stamps: the views written from the routed database are redone when the final stage's inputs or the
# view's script change, as the layout stages are
$(HANDOFF_DIR)/stamps/views.sha: $(FLOW_DIR)/final/inputs.sha FORCE
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(FLOW_DIR)/final/inputs.sha flow/handoff.tcl flow/common.tcl $(OUTLINE_SETTINGS))
$(HANDOFF_DIR)/stamps/abstract.sha: $(FLOW_DIR)/final/inputs.sha FORCE
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(FLOW_DIR)/final/inputs.sha flow/abstract_lef.tcl flow/common.tcl $(OUTLINE_SETTINGS))

$(HANDOFF_DIR)/stamps/spares.sha: $(FLOW_DIR)/final/inputs.sha FORCE
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(FLOW_DIR)/final/inputs.sha flow/spare_table.tcl flow/spare_cells.tcl flow/common.tcl $(OUTLINE_SETTINGS))

# 1. the merged layout, SRAMs' own layouts in it
$(HANDOFF_DIR)/$(DESIGN).gds: $(ROUTED_GDS) $(FINAL_ODB)
	@mkdir -p $(@D)
	cp $(ROUTED_GDS) $@.tmp && mv $@.tmp $@

# 2. the final routed netlist, and a copy with the supply connections for LVS at the chip
$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_DIR)/stamps/views.sha | $(FINAL_ODB)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final/$(DESIGN).v $@.tmp && mv $@.tmp $@

$(HANDOFF_DIR)/$(DESIGN)_pg.v: $(HANDOFF_DIR)/stamps/views.sha | $(FINAL_ODB)
	$(call run_layout,handoff/netlist,flow/handoff.tcl,VIEW=netlist HANDOFF_DIR=$(HANDOFF_DIR))

# 3. parasitics of each corner, one extraction at the sign-off capacitance scale of the corner
# the single nominal file of earlier releases is removed, so that it cannot be taken for a corner's
$(HANDOFF_SPEFS) &: $(HANDOFF_DIR)/stamps/views.sha | $(FINAL_ODB)
	@rm -f $(HANDOFF_DIR)/$(DESIGN).spef
	$(call run_layout,handoff/spef,flow/handoff.tcl,VIEW=spef HANDOFF_DIR=$(HANDOFF_DIR))

# 4. mode constraints, port budgets resolved against this layout and the slow and fast parasitics, clocks propagated
$(HANDOFF_MODES:%=$(HANDOFF_DIR)/%.sdc): $(HANDOFF_DIR)/%.sdc: $(HANDOFF_SPEFS) $(wildcard constraints/*.sdc)
	$(call run_layout,handoff/$*,flow/handoff.tcl,VIEW=$* HANDOFF_DIR=$(HANDOFF_DIR))

# 5. LEF abstract by the project's own script
$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DIR)/stamps/abstract.sha | $(FINAL_ODB)
	$(call run_layout,handoff/abstract,flow/abstract_lef.tcl,HANDOFF_DIR=$(HANDOFF_DIR))

# 6. timing models of the func mode, one corner a session on its own parasitics, from constraints without the
# neighbours' driving cells
$(MODEL_SDC): $(wildcard constraints/*.sdc)
	@mkdir -p $(dir $@)
	for file in $^; do grep -v '^set_driving_cell' $$file > $(dir $@)$$(basename $$file); done

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib): $(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(MODEL_SDC)
	$(call run_layout,handoff/$*,flow/handoff.tcl,VIEW=$* HANDOFF_DIR=$(HANDOFF_DIR) MODEL_SDC=$(MODEL_SDC))

# 7. the spare groups for a metal-only change: cells, tie nets with their loads, and the clock net with a free load
# near each group, whose use a probe in the same session times
$(HANDOFF_DIR)/spares.tsv: $(HANDOFF_DIR)/stamps/spares.sha | $(FINAL_ODB)
	$(call run_layout,handoff/spares,flow/spare_table.tcl,HANDOFF_DIR=$(HANDOFF_DIR))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v _pg.v) $(HANDOFF_SPEFS) $(HANDOFF_DIR)/$(DESIGN).lef \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib) $(HANDOFF_MODES:%=$(HANDOFF_DIR)/%.sdc) $(HANDOFF_DIR)/spares.tsv

# read-back checks; each writes its report only when it passes
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/checks
# $(call handoff_check,REPORT,COMMAND): runs the check into REPORT.log, shows its FAIL lines if it fails
define handoff_check
	@mkdir -p $(dir $(1))
	$(2) > $(1).log 2>&1 || { grep -E '^(FAIL|Error)' $(1).log || tail -20 $(1).log; exit 1; }
	@mv $(1).log $(1)
	@grep -E '^(pass|WAIVED)' $(1) || true
endef

$(HANDOFF_CHECK_DIR)/gds.txt: $(HANDOFF_DIR)/$(DESIGN).gds $(ROUTED_DEF) flow/handoff_check_gds.py $(OUTLINE_SETTINGS)
	$(call handoff_check,$@,$(PYTHON_EXE) flow/handoff_check_gds.py $< $(ROUTED_DEF) $(HANDOFF_GDS_OVERHANG))

# the two netlists hold the same instances, and the second connects the supplies
$(HANDOFF_CHECK_DIR)/netlist.txt: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v
	@mkdir -p $(@D)
	@plain=$$(grep -c '^ [A-Za-z_][A-Za-z0-9_]* [^ ].* (' $(HANDOFF_DIR)/$(DESIGN).v); power=$$(grep -c '^ [A-Za-z_][A-Za-z0-9_]* [^ ].* (' $(HANDOFF_DIR)/$(DESIGN)_pg.v); \
	  supplies=$$(grep -c -E '^ *inout (VDD|VSS);' $(HANDOFF_DIR)/$(DESIGN)_pg.v); \
	  if [ "$$plain" -ne "$$power" ] || [ "$$supplies" -ne 2 ] || [ "$$plain" -eq 0 ]; then \
	    echo "FAIL $$plain instances in $(DESIGN).v, $$power in $(DESIGN)_pg.v, $$supplies supply ports"; exit 1; fi; \
	  echo "pass netlists: $$plain instances in both, VDD and VSS ports in $(DESIGN)_pg.v" | tee $@

# the spare table against the routed DEF
$(HANDOFF_CHECK_DIR)/spares.txt: $(HANDOFF_DIR)/spares.tsv $(ROUTED_DEF) flow/handoff_check_spares.py
	$(call handoff_check,$@,$(PYTHON) flow/handoff_check_spares.py $< $(ROUTED_DEF))

# each corner's file carries its sign-off scale, and all hold the same extraction
$(HANDOFF_CHECK_DIR)/spef.txt: $(HANDOFF_SPEFS) flow/handoff_check_spef.tcl $(OUTLINE_SETTINGS)
	$(call handoff_check,$@,tclsh flow/handoff_check_spef.tcl $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef))

$(HANDOFF_MODES:%=$(HANDOFF_CHECK_DIR)/sdc_%.txt): $(HANDOFF_CHECK_DIR)/sdc_%.txt: $(HANDOFF_DIR)/%.sdc $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_slow.spef flow/handoff_check_sdc.tcl
	$(call handoff_check,$@,CORNER=slow NETLIST=$(HANDOFF_DIR)/$(DESIGN).v SPEF=$(HANDOFF_DIR)/$(DESIGN)_slow.spef SDC=$< $(HANDOFF_OPENROAD) flow/handoff_check_sdc.tcl)

# the abstract against the routed design, and against the outline and the pin table of the settings
$(HANDOFF_CHECK_DIR)/lef.txt: $(HANDOFF_DIR)/$(DESIGN).lef $(ROUTED_DEF) $(HANDOFF_DIR)/$(DESIGN).v flow/handoff_check_lef.tcl $(OUTLINE_SETTINGS) $(PIN_CHECK_TABLE)
	$(call handoff_check,$@,LEF=$< DEF=$(ROUTED_DEF) NETLIST=$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_OPENROAD) flow/handoff_check_lef.tcl)

# the standard abstract keeps release 2.2's boundary: outline, pins and their shapes, and the blocked layers
# routing that reaches the pins may change obstruction rectangles within 1.5 um of the outline
# the compact outline has no earlier release, so its abstract is held to its own settings in lef.txt alone
HANDOFF_BOUNDARY_REFERENCE = $(if $(filter standard,$(OUTLINE)),flow/reference/miyako_pcl_2_2.lef)
HANDOFF_EDGE_BAND = 1.5
$(HANDOFF_CHECK_DIR)/boundary.txt: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_BOUNDARY_REFERENCE) flow/handoff_compare_lef.py
	$(call handoff_check,$@,$(PYTHON) flow/handoff_compare_lef.py --edge-band $(HANDOFF_EDGE_BAND) $(HANDOFF_BOUNDARY_REFERENCE) $<)

# the models under an empty top against the flat block on the same corner's parasitics, both with the hand-off
# func.sdc counted from the clock ports
HANDOFF_MODEL_DIR = $(HANDOFF_DIR)/model_check
$(HANDOFF_MODEL_DIR)/func_ports.sdc: $(HANDOFF_DIR)/func.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^current_design/d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $@.tmp
	@if grep -q reference_pin $@.tmp; then echo "FAIL $@ still has a reference pin"; exit 1; fi
	@mv $@.tmp $@

$(HANDOFF_MODEL_DIR)/flat_%.tsv: $(HANDOFF_MODEL_DIR)/func_ports.sdc $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_%.spef flow/handoff_check_model.tcl
	$(call handoff_check,$@.run,SIDE=flat CORNER=$* SDC=$< REF_SDC=$(HANDOFF_DIR)/func.sdc NETLIST=$(HANDOFF_DIR)/$(DESIGN).v SPEF=$(HANDOFF_DIR)/$(DESIGN)_$*.spef OUT=$@ $(HANDOFF_OPENROAD) flow/handoff_check_model.tcl)

$(HANDOFF_MODEL_DIR)/model_%.tsv: $(HANDOFF_MODEL_DIR)/func_ports.sdc $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v flow/handoff_check_model.tcl
	$(call handoff_check,$@.run,SIDE=model CORNER=$* SDC=$< LIB=$(HANDOFF_DIR)/$(DESIGN)_$*.lib LEF=$(HANDOFF_DIR)/$(DESIGN).lef NETLIST=$(HANDOFF_DIR)/$(DESIGN).v TOP=$(HANDOFF_MODEL_DIR)/top_$*.v OUT=$@ $(HANDOFF_OPENROAD) flow/handoff_check_model.tcl)

$(HANDOFF_DIR)/model_vs_flat.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODEL_DIR)/flat_$(corner).tsv $(HANDOFF_MODEL_DIR)/model_$(corner).tsv) flow/handoff_compare.tcl
	@tclsh flow/handoff_compare.tcl $(HANDOFF_MODEL_DIR) $@.tmp $(HANDOFF_MODEL_TOLERANCE) $(HANDOFF_CORNERS) > /dev/null || { grep FAIL $@.tmp; exit 1; }
	@mv $@.tmp $@
	@echo "pass models: $(HANDOFF_CORNERS) within $(HANDOFF_MODEL_TOLERANCE) ns of the flat block, table in $@"

HANDOFF_CHECKS = $(HANDOFF_CHECK_DIR)/gds.txt $(HANDOFF_CHECK_DIR)/netlist.txt $(HANDOFF_CHECK_DIR)/spef.txt $(HANDOFF_MODES:%=$(HANDOFF_CHECK_DIR)/sdc_%.txt) $(HANDOFF_CHECK_DIR)/lef.txt $(HANDOFF_DIR)/model_vs_flat.txt \
  $(HANDOFF_CHECK_DIR)/spares.txt $(if $(HANDOFF_BOUNDARY_REFERENCE),$(HANDOFF_CHECK_DIR)/boundary.txt)

# each check must refuse a damaged view: the nominal SPEF given as the slow one, an SDC with a wrong port name,
# a LEF with a wrong size, a pin on the wrong layer, a missing supply tap and a TopMetal2 obstruction, a fast model
# compared with the slow block, the slow model compared with the block timed on the nominal parasitics, a spare
# table with a tie of nine loads, a free cell marked as used, a group 251 um from its clock net, a group with no
# core_clk load (clocked from axi_clk alone) or a register corner group 251 um from its axi_clk load, and an
# abstract with a pin moved off the outline's pin table and, in the standard outline, off release 2.2's place
# a stale waiver is given beside the outline's own waivers, since the faults of the groups that these let pass
# would otherwise fill the ten lines that the spare check prints
HANDOFF_CASE_DIR = $(HANDOFF_CHECK_DIR)/cases
comma = ,
# $(call spare_case,COLUMN,AWK,NAME[,REGION]): the spare table with AWK applied to COLUMN of its first group, or of
# the first group outside REGION, as NAME.tsv
spare_case = awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "$(1)") column = i } \
  NR > 1 && !done && $$2 != "$(4)" { $(2); done = 1 } { print }' $(HANDOFF_DIR)/spares.tsv > $(HANDOFF_CASE_DIR)/$(3).tsv
$(HANDOFF_CASE_DIR)/nominal/flat_slow.tsv: $(HANDOFF_MODEL_DIR)/func_ports.sdc $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_typical.spef flow/handoff_check_model.tcl
	$(call handoff_check,$@.run,SIDE=flat CORNER=slow SDC=$< REF_SDC=$(HANDOFF_DIR)/func.sdc NETLIST=$(HANDOFF_DIR)/$(DESIGN).v SPEF=$(HANDOFF_DIR)/$(DESIGN)_typical.spef OUT=$@ $(HANDOFF_OPENROAD) flow/handoff_check_model.tcl)

$(HANDOFF_CASE_DIR)/refused.txt: $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/$(DESIGN).lef $(filter-out $(HANDOFF_CHECK_DIR)/gds.txt,$(HANDOFF_CHECKS)) $(HANDOFF_CASE_DIR)/nominal/flat_slow.tsv flow/handoff_damage.tcl
	@mkdir -p $(@D)
	@if tclsh flow/handoff_check_spef.tcl slow $(HANDOFF_DIR)/$(DESIGN)_typical.spef fast $(HANDOFF_DIR)/$(DESIGN)_fast.spef > $(HANDOFF_CASE_DIR)/nominal_spef.log 2>&1; then \
	  echo "handoff_check_spef passed the nominal SPEF as the slow one"; exit 1; fi
	@grep "^FAIL spef slow: $(DESIGN)_typical.spef has a capacitance unit of 1.0 PF" $(HANDOFF_CASE_DIR)/nominal_spef.log > $@.tmp
	tclsh flow/handoff_damage.tcl sdc $(HANDOFF_DIR)/func.sdc $(HANDOFF_CASE_DIR)/wrong_name.sdc
	@if CORNER=slow NETLIST=$(HANDOFF_DIR)/$(DESIGN).v SPEF=$(HANDOFF_DIR)/$(DESIGN)_slow.spef SDC=$(HANDOFF_CASE_DIR)/wrong_name.sdc $(HANDOFF_OPENROAD) flow/handoff_check_sdc.tcl > $(HANDOFF_CASE_DIR)/wrong_name.log 2>&1; then \
	  echo "handoff_check_sdc passed an SDC with a wrong port name"; exit 1; fi
	@grep "^FAIL sdc .*frame_vaild" $(HANDOFF_CASE_DIR)/wrong_name.log >> $@.tmp
	tclsh flow/handoff_damage.tcl lef $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_CASE_DIR)/damaged.lef
	@if LEF=$(HANDOFF_CASE_DIR)/damaged.lef DEF=$(ROUTED_DEF) NETLIST=$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_OPENROAD) flow/handoff_check_lef.tcl > $(HANDOFF_CASE_DIR)/damaged.log 2>&1; then \
	  echo "handoff_check_lef passed a damaged LEF"; exit 1; fi
	@ports=$$(awk '/^  PIN VDD$$/ { inside = 1 } inside && /^    PORT$$/ { count++ } /^  END VDD$$/ { inside = 0 } END { print count + 0 }' $(HANDOFF_DIR)/$(DESIGN).lef); \
	  test "$$ports" -gt 1 || { echo "$(HANDOFF_DIR)/$(DESIGN).lef has $$ports VDD ports, none to take away"; exit 1; }; \
	  for fault in '^FAIL size ' '^FAIL pin frame_valid on TopMetal1, the west side' "^FAIL pin VDD has $$((ports - 1)) ports" '^FAIL 1 obstructions on TopMetal2'; do \
	  grep -e "$$fault" $(HANDOFF_CASE_DIR)/damaged.log >> $@.tmp || { echo "handoff_check_lef missed: $$fault"; exit 1; }; done
	@mkdir -p $(HANDOFF_CASE_DIR)/swapped && cp $(HANDOFF_MODEL_DIR)/flat_slow.tsv $(HANDOFF_CASE_DIR)/swapped/flat_fast.tsv && cp $(HANDOFF_MODEL_DIR)/model_fast.tsv $(HANDOFF_CASE_DIR)/swapped/model_fast.tsv
	@if tclsh flow/handoff_compare.tcl $(HANDOFF_CASE_DIR)/swapped $(HANDOFF_CASE_DIR)/swapped/table.txt $(HANDOFF_MODEL_TOLERANCE) fast > /dev/null; then \
	  echo "handoff_compare passed the fast model against the slow block"; exit 1; fi
	@grep -m1 "^FAIL fast" $(HANDOFF_CASE_DIR)/swapped/table.txt >> $@.tmp
	@cp $(HANDOFF_MODEL_DIR)/model_slow.tsv $(HANDOFF_CASE_DIR)/nominal/model_slow.tsv
	@if tclsh flow/handoff_compare.tcl $(HANDOFF_CASE_DIR)/nominal $(HANDOFF_CASE_DIR)/nominal/table.txt $(HANDOFF_MODEL_TOLERANCE) slow > /dev/null; then \
	  echo "handoff_compare passed the slow model against the block on the nominal parasitics"; exit 1; fi
	@grep -m1 "^FAIL slow" $(HANDOFF_CASE_DIR)/nominal/table.txt >> $@.tmp
	$(call spare_case,tie_nets,sub(/:[0-9]+$$/$(comma) ":9"$(comma) $$column),overloaded_tie)
	@if $(PYTHON) flow/handoff_check_spares.py $(HANDOFF_CASE_DIR)/overloaded_tie.tsv $(ROUTED_DEF) > $(HANDOFF_CASE_DIR)/overloaded_tie.log 2>&1; then \
	  echo "handoff_check_spares passed a tie net with nine loads"; exit 1; fi
	@grep -m1 "^FAIL .* drives 9 inputs" $(HANDOFF_CASE_DIR)/overloaded_tie.log >> $@.tmp
	$(call spare_case,used,$$column = ($$column == "none" ? "oai21" : $$column ",oai21"),false_use)
	@if $(PYTHON) flow/handoff_check_spares.py $(HANDOFF_CASE_DIR)/false_use.tsv $(ROUTED_DEF) > $(HANDOFF_CASE_DIR)/false_use.log 2>&1; then \
	  echo "handoff_check_spares passed a free cell marked as used"; exit 1; fi
	@grep -m1 "^FAIL .*: used cells .*oai21 in the table" $(HANDOFF_CASE_DIR)/false_use.log >> $@.tmp
	$(call spare_case,distance_um,$$column = "251.0",far_clock)
	@if $(PYTHON) flow/handoff_check_spares.py $(HANDOFF_CASE_DIR)/far_clock.tsv $(ROUTED_DEF) > $(HANDOFF_CASE_DIR)/far_clock.log 2>&1; then \
	  echo "handoff_check_spares passed a group 251 um from its clock net"; exit 1; fi
	@grep -m1 "^FAIL .*251.0 um away, more than 250 um" $(HANDOFF_CASE_DIR)/far_clock.log >> $@.tmp
	$(call spare_case,core_clk_um,$$column = "none"; $$(column - 1) = "none"; $$9 = "axi_clk",axi_only,register_corner)
	@if $(PYTHON) flow/handoff_check_spares.py $(HANDOFF_CASE_DIR)/axi_only.tsv $(ROUTED_DEF) > $(HANDOFF_CASE_DIR)/axi_only.log 2>&1; then \
	  echo "handoff_check_spares passed a group with no core_clk load"; exit 1; fi
	@grep -m1 "^FAIL .*: no free load of a core_clk leaf net, clocked only from axi_clk" $(HANDOFF_CASE_DIR)/axi_only.log >> $@.tmp
	$(call spare_case,axi_clk_um,$$column = "251.0",far_axi_clock)
	@if $(PYTHON) flow/handoff_check_spares.py $(HANDOFF_CASE_DIR)/far_axi_clock.tsv $(ROUTED_DEF) > $(HANDOFF_CASE_DIR)/far_axi_clock.log 2>&1; then \
	  echo "handoff_check_spares passed a register corner group 251 um from its axi_clk load"; exit 1; fi
	@grep -m1 "^FAIL r[0-9]*: axi_clk net .* 251.0 um away, more than 250 um" $(HANDOFF_CASE_DIR)/far_axi_clock.log >> $@.tmp
	@group=$$(awk -F'\t' 'NR > 1 && $$2 != "register_corner" { print $$1; exit }' $(HANDOFF_DIR)/spares.tsv); \
	  waived=$$(echo 'source flow/settings.tcl; puts $$spare_clock_waived' | tclsh) || exit 1; \
	  if $(PYTHON) flow/handoff_check_spares.py --waived "$$(echo $$waived) $$group core_clk" $(HANDOFF_DIR)/spares.tsv $(ROUTED_DEF) > $(HANDOFF_CASE_DIR)/stale_waiver.log 2>&1; then \
	  echo "handoff_check_spares passed a waiver of $$group, which meets the limit"; exit 1; fi
	@grep -m1 "^FAIL .*: listed in spare_clock_waived for core_clk, yet within" $(HANDOFF_CASE_DIR)/stale_waiver.log >> $@.tmp
	tclsh flow/handoff_damage.tcl move_pin $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_CASE_DIR)/moved_pin.lef
	@if LEF=$(HANDOFF_CASE_DIR)/moved_pin.lef DEF=$(ROUTED_DEF) NETLIST=$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_OPENROAD) flow/handoff_check_lef.tcl > $(HANDOFF_CASE_DIR)/moved_pin_table.log 2>&1; then \
	  echo "handoff_check_lef passed an abstract with a pin moved off $(PIN_CHECK_TABLE)"; exit 1; fi
	@grep -m1 "^FAIL pin frame_valid off $(PIN_CHECK_TABLE)" $(HANDOFF_CASE_DIR)/moved_pin_table.log >> $@.tmp
	$(if $(HANDOFF_BOUNDARY_REFERENCE),@if $(PYTHON) flow/handoff_compare_lef.py --edge-band $(HANDOFF_EDGE_BAND) $(HANDOFF_BOUNDARY_REFERENCE) $(HANDOFF_CASE_DIR)/moved_pin.lef > $(HANDOFF_CASE_DIR)/moved_pin.log 2>&1; then echo "handoff_compare_lef passed an abstract with a moved pin"; exit 1; fi)
	$(if $(HANDOFF_BOUNDARY_REFERENCE),@grep -m1 "^FAIL pin frame_valid: .*new shapes Metal3" $(HANDOFF_CASE_DIR)/moved_pin.log >> $@.tmp)
	@mv $@.tmp $@
	@echo "pass refusals:"; sed 's/^/  /' $@

# timing models of the bist and shift modes, with their read-back checks
include flow/handoff_modes.mk

# what was handed off, with each file's sum
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) $(MODE_MODEL_LIBS) $(HANDOFF_CHECKS) $(HANDOFF_DIR)/mode_models_vs_flat.txt $(HANDOFF_CASE_DIR)/refused.txt $(MODE_CASE_DIR)/refused.txt
	@for view in $(HANDOFF_VIEWS) $(MODE_MODEL_LIBS); do test -s $$view || { echo "FAIL view $$view is missing or empty"; exit 1; }; done
	@{ echo "hand-off of $(DESIGN) from $(FINAL_ODB) ($$(git log -1 --format=%h)$$(git diff --quiet HEAD -- flow constraints || echo ', flow or constraints changed since'))"; \
	  echo "final stage stamp $$(cut -c1-16 $(FLOW_DIR)/final/inputs.sha)"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "$(DESIGN)_$$corner.spef: the one extraction at the $$corner corner's sign-off capacitance scale, $$(grep -m1 '^\*C_UNIT' $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef)"; done; \
	  echo "the Liberty models cover the func mode at $(HANDOFF_CORNERS), and the $(MODE_MODEL_MODES) modes at $(MODE_MODEL_CORNERS), each corner in a session of its own on its own SPEF"; \
	  echo "each mode's SDC serves every corner, its port budgets counted from registers picked with the slow and fast SPEF loaded together"; \
	  echo; cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS) $(MODE_MODEL_LIBS)); } > $@.tmp
	@mv $@.tmp $@
	@echo "hand-off views and checks in $(HANDOFF_DIR):"; sed '1,/^$$/d' $@ | awk '{print "  " $$2}'

# the spare table and its refusals, which make signoff runs too
.PHONY: spare-checks
spare-checks: $(HANDOFF_CHECK_DIR)/spares.txt $(HANDOFF_CASE_DIR)/refused.txt

.PHONY: handoff handoff-views handoff-checks handoff-checks-fail
handoff-views: $(HANDOFF_VIEWS)
handoff-checks: $(HANDOFF_CHECKS)
handoff-checks-fail: $(HANDOFF_CASE_DIR)/refused.txt
handoff: $(HANDOFF_DIR)/manifest.txt
