MODE_MODEL_MODES = bist shift
MODE_MODEL_CORNERS = slow fast
MODE_MODELS = $(foreach mode,$(MODE_MODEL_MODES),$(MODE_MODEL_CORNERS:%=$(mode)_%))
MODE_MODEL_LIBS = $(MODE_MODELS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib)
MODE_MODEL_WORK = $(HANDOFF_DIR)/mode_models

# $(call model_mode,bist_slow) is bist, $(call model_corner,bist_slow) is slow
model_mode = $(firstword $(subst _, ,$(1)))
model_corner = $(lastword $(subst _, ,$(1)))

# timing models of the test modes, one mode and corner a session on that corner's parasitics
# flow/handoff.tcl reads the SPEF from the folder it writes the model to, and names the model by its corner
# alone, so each run gets a folder of its own with a link to the corner's SPEF, and the library is renamed after
$(MODE_MODEL_LIBS): $(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_SPEFS) $(MODEL_SDC)
	@mkdir -p $(MODE_MODEL_WORK)/$* && ln -sfn ../../$(DESIGN)_$(call model_corner,$*).spef $(MODE_MODEL_WORK)/$*/$(DESIGN)_$(call model_corner,$*).spef
	$(call run_layout,handoff/$*,flow/handoff.tcl,VIEW=$(call model_corner,$*) HANDOFF_DIR=$(MODE_MODEL_WORK)/$* MODEL_SDC=$(dir $(MODEL_SDC))$(call model_mode,$*).sdc)
	sed '1,/^library/s/^library ($(DESIGN)_$(call model_corner,$*))/library ($(DESIGN)_$*)/' $(MODE_MODEL_WORK)/$*/$(DESIGN)_$(call model_corner,$*).lib > $@.tmp
	@grep -q '^library ($(DESIGN)_$*)' $@.tmp || { echo "FAIL $@: the library is not named $(DESIGN)_$*"; rm $@.tmp; exit 1; }
	@mv $@.tmp $@ && rm $(MODE_MODEL_WORK)/$*/$(DESIGN)_$(call model_corner,$*).lib

# port groups compared, and those that a mode holds by case analysis, which must have no arc on either side
# bist holds scan_en and scan_in low, and its test_mode low closes the gate in front of each scan_out
# shift holds scan_en high
MODE_INPUT_GROUPS = frame_valid frame_data[*] call_ready s_axi_awvalid s_axi_wdata[*] scan_in[*] scan_en
MODE_OUTPUT_GROUPS = call_valid call_data[*] s_axi_rdata[*] bist_done bist_fail scan_out[*]
MODE_HELD_bist = scan_in[*] scan_en scan_out[*]
MODE_HELD_shift = scan_en

# read-back under an empty top against the flat block on the same corner's parasitics, both from the hand-off SDC
# of the mode counted from the clock ports
MODE_CHECK_DIR = $(HANDOFF_DIR)/mode_model_check
MODE_CHECK = INPUT_GROUPS='$(MODE_INPUT_GROUPS)' OUTPUT_GROUPS='$(MODE_OUTPUT_GROUPS)' $(HANDOFF_OPENROAD) flow/handoff_modes_check.tcl
MODE_CHECK_SCRIPTS = flow/handoff_modes_check.tcl flow/handoff_check_model.tcl

define mode_model_checks
$(MODE_CHECK_DIR)/$(1)/ports.sdc: $(HANDOFF_DIR)/$(1).sdc
	@mkdir -p $$(@D)
	sed -e '/^set_driving_cell/d' -e '/^current_design/d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $$< > $$@.tmp
	@if grep -q reference_pin $$@.tmp; then echo "FAIL $$@ still has a reference pin"; exit 1; fi
	@mv $$@.tmp $$@

$(MODE_MODEL_CORNERS:%=$(MODE_CHECK_DIR)/$(1)/flat_%.tsv): $(MODE_CHECK_DIR)/$(1)/flat_%.tsv: $(MODE_CHECK_DIR)/$(1)/ports.sdc $(HANDOFF_DIR)/$(1).sdc $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_%.spef $(MODE_CHECK_SCRIPTS)
	$$(call handoff_check,$$@.run,SIDE=flat CORNER=$$* SDC=$$< REF_SDC=$(HANDOFF_DIR)/$(1).sdc NETLIST=$(HANDOFF_DIR)/$(DESIGN).v SPEF=$(HANDOFF_DIR)/$(DESIGN)_$$*.spef OUT=$$@ $(MODE_CHECK))

$(MODE_MODEL_CORNERS:%=$(MODE_CHECK_DIR)/$(1)/model_%.tsv): $(MODE_CHECK_DIR)/$(1)/model_%.tsv: $(MODE_CHECK_DIR)/$(1)/ports.sdc $(HANDOFF_DIR)/$(DESIGN)_$(1)_%.lib $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(MODE_CHECK_SCRIPTS)
	$$(call handoff_check,$$@.run,SIDE=model CORNER=$$* SDC=$$< LIB=$(HANDOFF_DIR)/$(DESIGN)_$(1)_$$*.lib LEF=$(HANDOFF_DIR)/$(DESIGN).lef NETLIST=$(HANDOFF_DIR)/$(DESIGN).v TOP=$(MODE_CHECK_DIR)/$(1)/top_$$*.v OUT=$$@ $(MODE_CHECK))
endef
$(foreach mode,$(MODE_MODEL_MODES),$(eval $(call mode_model_checks,$(mode))))

MODE_CHECK_FIGURES = $(foreach mode,$(MODE_MODEL_MODES),$(MODE_MODEL_CORNERS:%=$(MODE_CHECK_DIR)/$(mode)/flat_%.tsv) $(MODE_MODEL_CORNERS:%=$(MODE_CHECK_DIR)/$(mode)/model_%.tsv))
MODE_COMPARE = tclsh flow/handoff_modes_compare.tcl

$(HANDOFF_DIR)/mode_models_vs_flat.txt: $(MODE_CHECK_FIGURES) flow/handoff_modes_compare.tcl
	@$(MODE_COMPARE) $(MODE_CHECK_DIR) $@.tmp $(HANDOFF_MODEL_TOLERANCE) '$(MODE_MODEL_CORNERS)' $(foreach mode,$(MODE_MODEL_MODES),$(mode) '$(MODE_HELD_$(mode))') > /dev/null || { grep FAIL $@.tmp; exit 1; }
	@mv $@.tmp $@
	@echo "pass models: $(MODE_MODEL_MODES) at $(MODE_MODEL_CORNERS) within $(HANDOFF_MODEL_TOLERANCE) ns of the flat block, table in $@"
	@sed -n '/^Largest/,/^$$/p' $@

# the comparison must refuse a slow bist model against the fast block, a fast shift model against the slow
# block, and the shift model read back as the bist one, which times scan_out where bist holds it
MODE_CASE_DIR = $(MODE_CHECK_DIR)/cases
$(MODE_CASE_DIR)/refused.txt: $(HANDOFF_DIR)/mode_models_vs_flat.txt $(HANDOFF_DIR)/$(DESIGN)_shift_slow.lib $(MODE_CHECK_SCRIPTS)
	@rm -rf $(MODE_CASE_DIR) && mkdir -p $(MODE_CASE_DIR)/slow_bist/bist $(MODE_CASE_DIR)/fast_shift/shift $(MODE_CASE_DIR)/shift_as_bist/bist
	@cp $(MODE_CHECK_DIR)/bist/flat_fast.tsv $(MODE_CASE_DIR)/slow_bist/bist/flat_fast.tsv
	@cp $(MODE_CHECK_DIR)/bist/model_slow.tsv $(MODE_CASE_DIR)/slow_bist/bist/model_fast.tsv
	@if $(MODE_COMPARE) $(MODE_CASE_DIR)/slow_bist $(MODE_CASE_DIR)/slow_bist/table.txt $(HANDOFF_MODEL_TOLERANCE) fast bist '$(MODE_HELD_bist)' > /dev/null; then \
	  echo "the comparison passed the slow bist model against the fast block"; exit 1; fi
	@grep -m1 "^FAIL bist fast" $(MODE_CASE_DIR)/slow_bist/table.txt > $@.tmp
	@cp $(MODE_CHECK_DIR)/shift/flat_slow.tsv $(MODE_CASE_DIR)/fast_shift/shift/flat_slow.tsv
	@cp $(MODE_CHECK_DIR)/shift/model_fast.tsv $(MODE_CASE_DIR)/fast_shift/shift/model_slow.tsv
	@if $(MODE_COMPARE) $(MODE_CASE_DIR)/fast_shift $(MODE_CASE_DIR)/fast_shift/table.txt $(HANDOFF_MODEL_TOLERANCE) slow shift '$(MODE_HELD_shift)' > /dev/null; then \
	  echo "the comparison passed the fast shift model against the slow block"; exit 1; fi
	@grep -m1 "^FAIL shift slow" $(MODE_CASE_DIR)/fast_shift/table.txt >> $@.tmp
	@cp $(MODE_CHECK_DIR)/bist/flat_slow.tsv $(MODE_CASE_DIR)/shift_as_bist/bist/flat_slow.tsv
	$(call handoff_check,$(MODE_CASE_DIR)/shift_as_bist/model.run,SIDE=model CORNER=slow SDC=$(MODE_CHECK_DIR)/bist/ports.sdc LIB=$(HANDOFF_DIR)/$(DESIGN)_shift_slow.lib LEF=$(HANDOFF_DIR)/$(DESIGN).lef NETLIST=$(HANDOFF_DIR)/$(DESIGN).v TOP=$(MODE_CASE_DIR)/shift_as_bist/top.v OUT=$(MODE_CASE_DIR)/shift_as_bist/bist/model_slow.tsv $(MODE_CHECK))
	@if $(MODE_COMPARE) $(MODE_CASE_DIR)/shift_as_bist $(MODE_CASE_DIR)/shift_as_bist/table.txt $(HANDOFF_MODEL_TOLERANCE) slow bist '$(MODE_HELD_bist)' > /dev/null; then \
	  echo "the comparison passed the shift model read back as the bist one"; exit 1; fi
	@grep -m1 "^FAIL bist slow scan_out.*held by case analysis" $(MODE_CASE_DIR)/shift_as_bist/table.txt >> $@.tmp
	@mv $@.tmp $@
	@echo "pass refusals:"; sed 's/^/  /' $@

.PHONY: handoff-mode-models handoff-mode-models-fail
handoff-mode-models: $(MODE_MODEL_LIBS) $(HANDOFF_DIR)/mode_models_vs_flat.txt
handoff-mode-models-fail: $(MODE_CASE_DIR)/refused.txt
