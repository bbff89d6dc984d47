REPORTS = reports
REPORT_DIR = $(FLOW_DIR)/$(REPORTS)
REPORT_COMMON = flow/report_common.tcl flow/common.tcl flow/corners.tcl $(OUTLINE_SETTINGS)

# another release's layout runs with REGS_DB, REGS_SPEF and its own REGS_NAME;
# REGS_COMPARE names an earlier run to set this one against, such as the same layout with the flow's SPEF
REGS_DB ?= $(FLOW_DIR)/final/$(DESIGN).odb
REGS_SPEF ?= $(FLOW_DIR)/final/$(DESIGN).spef
REGS_NAME ?= flow
REGS_COMPARE ?=
# WIRE_SCALE=1 reads a SPEF of nominal capacitance at each corner's scale, as the flow's own timing does
WIRE_SCALE ?= 0

$(REPORT_DIR)/regs_clock/%/summary.txt: $(REGS_DB) $(REGS_SPEF) flow/report_regs_clock.tcl $(REPORT_COMMON)
	$(call run_layout,$(REPORTS)/regs_clock/$*,flow/report_regs_clock.tcl,DATABASE=$(REGS_DB) SPEF=$(REGS_SPEF) WIRE_SCALE=$(WIRE_SCALE) REPORT_DIR=$(REPORT_DIR)/regs_clock/$* $(if $(REGS_COMPARE),COMPARE_DIR=$(REPORT_DIR)/regs_clock/$(REGS_COMPARE)))

CROSS_DB ?= $(FLOW_DIR)/final/$(DESIGN).odb
CROSS_SPEF ?= $(FLOW_DIR)/final/$(DESIGN).spef
CROSS_NAME ?= flow

$(REPORT_DIR)/cross/%/summary.txt: $(CROSS_DB) $(CROSS_SPEF) flow/report_cross.tcl $(REPORT_COMMON)
	$(call run_layout,$(REPORTS)/cross/$*,flow/report_cross.tcl,DATABASE=$(CROSS_DB) SPEF=$(CROSS_SPEF) WIRE_SCALE=$(WIRE_SCALE) REPORT_DIR=$(REPORT_DIR)/cross/$*)

GATES_DB ?= $(FLOW_DIR)/final/$(DESIGN).odb
GATES_SPEF ?= $(FLOW_DIR)/final/$(DESIGN).spef
GATES_NAME ?= flow

$(REPORT_DIR)/gate_enables/%/summary.txt: $(GATES_DB) $(GATES_SPEF) flow/report_gate_enables.tcl $(REPORT_COMMON)
	$(call run_layout,$(REPORTS)/gate_enables/$*,flow/report_gate_enables.tcl,DATABASE=$(GATES_DB) SPEF=$(GATES_SPEF) WIRE_SCALE=$(WIRE_SCALE) REPORT_DIR=$(REPORT_DIR)/gate_enables/$*)

# each stage's list builds on the one before, so a buffer counts for the stage that first holds it
HOLD_STAGES = floorplan scan_swap pdn pins place scan_stitch placed cts grt route eco final
HOLD_PREVIOUS = - $(filter-out $(lastword $(HOLD_STAGES)),$(HOLD_STAGES))

# $(call hold_stage,STAGE,PREVIOUS)
define hold_stage
$(REPORT_DIR)/hold_stages/$(1).txt: $(FLOW_DIR)/$(1)/$(DESIGN).odb $(if $(2),$(REPORT_DIR)/hold_stages/$(2).txt) flow/report_hold_stages.tcl $(REPORT_COMMON)
	$$(call run_layout,$(REPORTS)/hold_stages/$(1),flow/report_hold_stages.tcl,STAGE=$(1) PREVIOUS=$(2) REPORT_DIR=$(REPORT_DIR)/hold_stages)
endef
$(foreach pair,$(join $(HOLD_STAGES),$(addprefix :,$(HOLD_PREVIOUS))),\
  $(eval $(call hold_stage,$(word 1,$(subst :, ,$(pair))),$(filter-out -,$(word 2,$(subst :, ,$(pair)))))))

$(REPORT_DIR)/hold_stages.txt: $(HOLD_STAGES:%=$(REPORT_DIR)/hold_stages/%.txt)
	cat $^ > $@

.PHONY: report-regs-clock report-cross report-hold-stages report-gate-enables
report-regs-clock: $(REPORT_DIR)/regs_clock/$(REGS_NAME)/summary.txt
	@cat $<
report-cross: $(REPORT_DIR)/cross/$(CROSS_NAME)/summary.txt
	@cat $<
report-hold-stages: $(REPORT_DIR)/hold_stages.txt
	@cat $<
report-gate-enables: $(REPORT_DIR)/gate_enables/$(GATES_NAME)/summary.txt
	@cat $<

# each report must refuse a bad input
# the cases run with their errors ignored, and the check reads the exit status that the run left in times.txt
REPORT_CASE_DIR = $(REPORT_DIR)/cases
REGS_CASES = $(REPORT_CASE_DIR)/regs_no_spef $(REPORT_CASE_DIR)/regs_renamed_spef $(REPORT_CASE_DIR)/regs_no_gate
CROSS_CASES = $(REPORT_CASE_DIR)/cross_no_peak $(REPORT_CASE_DIR)/cross_no_path
HOLD_CASES = $(REPORT_CASE_DIR)/hold_no_stage
GATES_CASES = $(REPORT_CASE_DIR)/gates_no_cell
.PHONY: $(REGS_CASES) $(CROSS_CASES) $(HOLD_CASES) $(GATES_CASES)
.IGNORE: $(REGS_CASES) $(CROSS_CASES) $(HOLD_CASES) $(GATES_CASES)

$(REPORT_CASE_DIR)/regs_no_spef: $(REGS_DB)
	$(call run_layout,$(REPORTS)/cases/regs_no_spef,flow/report_regs_clock.tcl,DATABASE=$(REGS_DB) SPEF=$(REPORT_CASE_DIR)/none.spef REPORT_DIR=$@)

# the flow's SPEF with the clock tree's nets renamed, as a SPEF of another layout would read
$(REPORT_CASE_DIR)/renamed.spef: $(REGS_SPEF)
	@mkdir -p $(REPORT_CASE_DIR)
	sed 's/clknet_/clkwire_/g' $< > $@
$(REPORT_CASE_DIR)/regs_renamed_spef: $(REGS_DB) $(REPORT_CASE_DIR)/renamed.spef
	$(call run_layout,$(REPORTS)/cases/regs_renamed_spef,flow/report_regs_clock.tcl,DATABASE=$(REGS_DB) SPEF=$(REPORT_CASE_DIR)/renamed.spef REPORT_DIR=$@)

$(REPORT_CASE_DIR)/regs_no_gate: $(REGS_DB) $(REGS_SPEF)
	$(call run_layout,$(REPORTS)/cases/regs_no_gate,flow/report_regs_clock.tcl,DATABASE=$(REGS_DB) SPEF=$(REGS_SPEF) REGS_PREFIX=u_register_file REPORT_DIR=$@)

$(REPORT_CASE_DIR)/cross_no_peak: $(CROSS_DB) $(CROSS_SPEF)
	$(call run_layout,$(REPORTS)/cases/cross_no_peak,flow/report_cross.tcl,DATABASE=$(CROSS_DB) SPEF=$(CROSS_SPEF) PEAK_FLOPS=u_call_queue.queue_top* REPORT_DIR=$@)

# bus registers in place of the read select flops: the peak flops reach none of them
$(REPORT_CASE_DIR)/cross_no_path: $(CROSS_DB) $(CROSS_SPEF)
	$(call run_layout,$(REPORTS)/cases/cross_no_path,flow/report_cross.tcl,DATABASE=$(CROSS_DB) SPEF=$(CROSS_SPEF) WORD_FLOPS='u_axi_slave.req_addr\[%d\]*' REPORT_DIR=$@)

$(REPORT_CASE_DIR)/hold_no_stage:
	$(call run_layout,$(REPORTS)/cases/hold_no_stage,flow/report_hold_stages.tcl,STAGE=clock_tree PREVIOUS= REPORT_DIR=$@)

$(REPORT_CASE_DIR)/gates_no_cell: $(GATES_DB) $(GATES_SPEF)
	$(call run_layout,$(REPORTS)/cases/gates_no_cell,flow/report_gate_enables.tcl,DATABASE=$(GATES_DB) SPEF=$(GATES_SPEF) GATE_CELLS=sg13g2_lgcp_1 REPORT_DIR=$@)

# $(call refused,CASE,MESSAGE)
define refused
	@grep "^$(REPORTS)/cases/$(1) " $(FLOW_DIR)/times.txt | tail -1 | grep -q ", exit [1-9][0-9]*$$" || { echo "$(1): the report passed a bad input"; exit 1; }
	@grep "^FAIL $(2)" $(REPORT_CASE_DIR)/$(1)/log.txt
endef

.PHONY: report-regs-clock-fails report-cross-fails report-hold-stages-fails report-gate-enables-fails report-classes-fails reports-fail
report-regs-clock-fails: $(REGS_CASES)
	$(call refused,regs_no_spef,no parasitics at)
	$(call refused,regs_renamed_spef,.* does not match the layout)
	$(call refused,regs_no_gate,no gated clock net)
report-cross-fails: $(CROSS_CASES)
	$(call refused,cross_no_peak,no register matches)
	$(call refused,cross_no_path,func peak_to_word .*: no path)
report-hold-stages-fails: $(HOLD_CASES)
	$(call refused,hold_no_stage,no database of stage)
report-gate-enables-fails: $(GATES_CASES)
	$(call refused,gates_no_cell,no cell of)
reports-fail: report-regs-clock-fails report-cross-fails report-hold-stages-fails report-gate-enables-fails report-classes-fails

# the run record's figures of a finished layout, the register file's hold also on the sign-off extraction
SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
.PHONY: layout-reports
layout-reports:
	$(MAKE) --no-print-directory report-regs-clock REGS_NAME=flow_scaled WIRE_SCALE=1
	$(MAKE) --no-print-directory report-regs-clock REGS_NAME=signoff REGS_SPEF=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef REGS_COMPARE=flow_scaled
	$(MAKE) --no-print-directory report-cross CROSS_NAME=flow_scaled WIRE_SCALE=1
	$(MAKE) --no-print-directory report-cross CROSS_NAME=signoff CROSS_SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory report-hold-stages
	$(MAKE) --no-print-directory report-gate-enables GATES_NAME=flow_scaled WIRE_SCALE=1
	$(MAKE) --no-print-directory report-classes

# worst setup slack by pipeline stage and by path class, after placement and on the sign-off extraction
CLASS_MODES = func bist
CLASS_SPEF = $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
$(REPORT_DIR)/classes/placed_%.tsv: $(FLOW_DIR)/placed/$(DESIGN).odb flow/report_paths.tcl $(REPORT_COMMON)
	$(call run_layout,$(REPORTS)/classes/placed_$*,flow/report_paths.tcl,DATABASE=$< MODE=$* REPORT=$@)
$(REPORT_DIR)/classes/routed_%.tsv: $(FLOW_DIR)/final/$(DESIGN).odb $(CLASS_SPEF) flow/report_paths.tcl $(REPORT_COMMON)
	$(call run_layout,$(REPORTS)/classes/routed_$*,flow/report_paths.tcl,DATABASE=$< SPEF=$(CLASS_SPEF) MODE=$* REPORT=$@)

CLASS_TABLES = $(foreach stage,placed routed,$(foreach mode,$(CLASS_MODES),$(REPORT_DIR)/classes/$(stage)_$(mode).tsv))
$(REPORT_DIR)/classes.txt: $(CLASS_TABLES) scripts/timing_classes.py
	$(PYTHON) scripts/timing_classes.py --limit 0 $(foreach table,$(CLASS_TABLES),"$(subst _, ,$(basename $(notdir $(table))))=$(table)") > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

# the table must refuse a cut table and a row below its limit
report-classes-fails: $(REPORT_DIR)/classes.txt
	@mkdir -p $(REPORT_CASE_DIR)
	head -c 20000 $(REPORT_DIR)/classes/routed_func.tsv > $(REPORT_CASE_DIR)/cut.tsv
	$(call expect_failure,timing_classes,$(PYTHON) scripts/timing_classes.py "cut=$(REPORT_CASE_DIR)/cut.tsv",$(REPORT_CASE_DIR)/cut.log,cannot read)
	$(call expect_failure,timing_classes,$(PYTHON) scripts/timing_classes.py --limit 10 "routed=$(REPORT_DIR)/classes/routed_func.tsv",$(REPORT_CASE_DIR)/limit.log,^FAIL routed stage)

.PHONY: report-classes report-classes-fails
report-classes: $(REPORT_DIR)/classes.txt
	@cat $<
