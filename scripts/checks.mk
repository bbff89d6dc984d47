# checks of the final netlist and layout beyond the sign-off command; tools/tools.mk holds the simulator's command lines
CHECKS = $(OUTLINE_BUILD)/checks
FINAL_NETLIST = $(FLOW_DIR)/final/$(DESIGN).v
FINAL_SPEF = $(FLOW_DIR)/final/$(DESIGN).spef
stage_def = $(FLOW_DIR)/$(1)/$(DESIGN).def
CHECK_LAYOUT = $(CHECK_PIN) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

KIT_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS = \
  $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(KIT_VIEWS)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call check_step,NAME,COMMAND,LOG): runs and times one step, and shows the end of its log if it fails
define check_step
	@mkdir -p $(dir $(3))
	@start=$$(date +%s); ( $(2) ) > $(3) 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(CHECKS)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -25 $(3); exit $$status; fi
endef

# $(call expect_failure,NAME,COMMAND,LOG,PATTERN): the command must fail and say PATTERN
define expect_failure
	@mkdir -p $(dir $(3))
	@if ( $(2) ) > $(3) 2>&1; then echo "$(1): passed a bad input"; exit 1; fi
	@grep -m3 -E "$(4)" $(3) || { echo "$(1): failed without the words $(4)"; tail -15 $(3); exit 1; }
endef

# $(call fill_case,CASE,FILE,DIR): the script tests/cases/CASE with the names that it holds as @name@ found in FILE,
# written as DIR/CASE with the names in DIR/CASE.names; stops if FILE lacks one
fill_case = $(PYTHON) scripts/case_names.py $(2) tests/cases/$(1) --names $(3)/$(1).names > $(3)/$(1) || { rm -f $(3)/$(1); exit 1; }

# $(call case_name,SCRIPT,NAME): a name that fill_case wrote for SCRIPT, in a recipe line
case_name = $$(awk '$$1 == "$(2)" { print $$2 }' $(1).names)

# $(call expect_counted,NAME,COMMAND,LOG,SPARE,FIGURES,REFERENCE): the command must pass and count SPARE as a used spare,
# and its lines that match FIGURES must equal those of REFERENCE, the log of the unchanged input
define expect_counted
	@mkdir -p $(dir $(3))
	@( $(2) ) > $(3) 2>&1 || { echo "$(1): failed on a used spare"; tail -15 $(3); exit 1; }
	@grep -E "^used spare $(4)[^ ]* counted as functional" $(3) || { echo "$(1): did not count $(4) as a used spare"; tail -15 $(3); exit 1; }
	@grep -E "$(5)" $(6) > $(3).reference && grep -E "$(5)" $(3) > $(3).figures || { echo "$(1): no lines $(5) in $(6) or $(3)"; exit 1; }
	@diff $(3).reference $(3).figures > /dev/null || { echo "$(1): the figures differ from $(6)"; diff $(3).reference $(3).figures; exit 1; }
	@cat $(3).figures
endef

# scan shift through every chain
$(CHECKS)/scan/chains.args: $(FINAL_NETLIST) scripts/scan_chains.py scripts/pin_activity.py scripts/spare_cells.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_chains.py $< --plusargs $@.new > $(CHECKS)/scan/chains.txt 2>&1 || { cat $(CHECKS)/scan/chains.txt; exit 1; }
	@mv $@.new $@
	@grep -E "spare flops left out|^used spare" $(CHECKS)/scan/chains.txt
	@tail -3 $(CHECKS)/scan/chains.txt

$(CHECKS)/scan/shift.txt: $(CHECKS)/scan/chains.args scripts/scan_shift_tb.sv
	$(call check_step,scan_shift,$(call simulate,scan_shift_tb,$(GATE_MODELS) $(FINAL_NETLIST) scripts/scan_shift_tb.sv -f $<),$@.log)
	@$(PYTHON) scripts/figures.py $@.log --require "SCAN PASS" --forbid "SCAN FAIL" > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

# reset from X on the synthesized and the final netlist, at the outputs and at every register with a reset
# the synthesized netlist is the one that both outlines lay out
reset_netlist = $(if $(filter synth,$(1)),$(SYNTH_NETLIST),$(FLOW_DIR)/$(1)/$(DESIGN).v)
define reset_check
$(CHECKS)/reset/$(1).txt: $(call reset_netlist,$(1)) scripts/reset_flops.py scripts/spare_cells.py scripts/reset_x_tb.sv design.json
	@mkdir -p $$(dir $$@)
	$$(PYTHON) scripts/reset_flops.py $$< $(CHECKS)/reset/$(1)_flops.sv > $(CHECKS)/reset/$(1)_flops.log 2>&1 || { cat $(CHECKS)/reset/$(1)_flops.log; exit 1; }
	@tail -3 $(CHECKS)/reset/$(1)_flops.log
	$$(call check_step,reset_$(1),$$(call simulate,reset_x_tb,$$(GATE_MODELS) $$< $(CHECKS)/reset/$(1)_flops.sv scripts/reset_x_tb.sv +period_ns=$$(CORE_PERIOD_NS)),$$@.log)
	@$$(PYTHON) scripts/figures.py $$@.log --require "RESET PASS" --forbid "RESET FAIL" > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep "unknown before reset" $$@.log
endef
$(foreach stage,synth final,$(eval $(call reset_check,$(stage))))

# the top-level testbench on the final netlist
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_CASES = $(wildcard tests/cases/*/*.hex)
$(CHECKS)/bench/%.log: $(FINAL_NETLIST) $(BENCH_FILES) $(BENCH_CASES) design.json
	$(call check_step,bench_$*,$(call simulate,miyako_pcl_tb,$(GATE_MODELS) $(FINAL_NETLIST) $(BENCH_FILES) +test=$* +period_ns=$(CORE_PERIOD_NS)),$@.run)
	@$(PYTHON) scripts/figures.py $@.run --require "BENCH PASS" --forbid "BENCH FAIL" --get stream_end_ns > /dev/null
	@mv $@.run $@

# call latency and rate of the workload
$(CHECKS)/latency.txt: $(CHECKS)/bench/workload.log scripts/figures.py
	$(PYTHON) scripts/figures.py $< --require "BENCH PASS" --max call_latency_cycles=12 --min well_frames_per_cycle=1.0 > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep -v stream_ $@

# activity over each run's stream window, spread from the nets onto the pins
$(CHECKS)/power/%.saif: $(CHECKS)/bench/%.log scripts/pin_activity.py
	$(call check_step,activity_$*,from_ns=$$($(PYTHON) scripts/figures.py $< --get stream_start_ns) && to_ns=$$($(PYTHON) scripts/figures.py $< --get stream_end_ns) && $(call simulate_window,miyako_pcl_tb,$(GATE_MODELS) $(FINAL_NETLIST) $(BENCH_FILES) +test=$* +period_ns=$(CORE_PERIOD_NS),miyako_pcl_tb.dut,$$from_ns,$$to_ns,$@.nets),$(CHECKS)/power/$*.activity.log)
	$(PYTHON) scripts/pin_activity.py $(FINAL_NETLIST) $@.nets $@.new
	@mv $@.new $@

# power at the typical corner with parasitics, standard cells apart from macros, and the macros again from their accesses
MACRO_LIBS = $(shell echo 'source flow/settings.tcl; puts [lrange [corner_libs typical] 1 end]' | tclsh)
$(CHECKS)/power/%.txt: $(CHECKS)/power/%.saif $(call stage_def,final) $(FINAL_SPEF) scripts/power.tcl scripts/activity_setup.tcl scripts/macro_access.py
	$(call check_step,power_$*,CHECK_DEF=$(call stage_def,final) SPEF=$(FINAL_SPEF) SAIF=$< REPORT=$@.new $(CHECK_LAYOUT) scripts/power.tcl,$(CHECKS)/power/$*.log)
	@{ echo "== access"; $(PYTHON) scripts/macro_access.py $(FINAL_NETLIST) $< $(MACRO_LIBS:%=--lib %); } >> $@.new || { tail -3 $@.new; exit 1; }
	@mv $@.new $@

# idle clock power by net class: trunk to the unit gates, below them, leaves, and leakage
$(CHECKS)/power/%.classes: $(CHECKS)/power/%.saif $(call stage_def,final) $(FINAL_SPEF) scripts/clock_classes.tcl scripts/activity_setup.tcl
	$(call check_step,clock_classes_$*,CHECK_DEF=$(call stage_def,final) SPEF=$(FINAL_SPEF) SAIF=$< REPORT=$@.new $(CHECK_LAYOUT) scripts/clock_classes.tcl,$(CHECKS)/power/$*.classes.log)
	@mv $@.new $@

$(CHECKS)/clock_classes.txt: $(CHECKS)/power/idle.classes $(CHECKS)/power/idle.units.txt scripts/clock_classes.py
	$(PYTHON) scripts/clock_classes.py idle=$< --units idle=$(CHECKS)/power/idle.units.txt > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep -E "^(PASS|FAIL)" $@

CHECK_RUNS = workload partial idle
.SECONDARY: $(foreach run,$(CHECK_RUNS),$(CHECKS)/bench/$(run).log $(CHECKS)/power/$(run).saif $(CHECKS)/power/$(run).txt)

POWER_REPORTS = --full $(CHECKS)/power/workload.txt --partial $(CHECKS)/power/partial.txt --idle $(CHECKS)/power/idle.txt
$(CHECKS)/power.txt: $(CHECKS)/power/workload.txt $(CHECKS)/power/partial.txt $(CHECKS)/power/idle.txt scripts/power_targets.py
	$(PYTHON) scripts/power_targets.py $(POWER_REPORTS) > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# static drop on each rail at full load, fed at the north taps
$(CHECKS)/ir/taps.txt: $(CHECKS)/power/workload.saif $(CHECKS)/power/workload.txt $(call stage_def,final) $(FINAL_SPEF) scripts/ir_drop.tcl scripts/activity_setup.tcl
	$(call check_step,ir_drop,CHECK_DEF=$(call stage_def,final) SPEF=$(FINAL_SPEF) SAIF=$< MACRO_POWER=$(CHECKS)/power/workload.txt IR_DIR=$(CHECKS)/ir SUPPLY_VOLTS=1.20 $(CHECK_LAYOUT) scripts/ir_drop.tcl,$(CHECKS)/ir/log.txt)

$(CHECKS)/ir.txt: $(CHECKS)/ir/taps.txt scripts/ir_map.py
	$(PYTHON) scripts/ir_map.py $(CHECKS)/ir --scale 1.25 --limit-pct 2.0 --png $(CHECKS)/ir_map.png > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# core utilization from the floorplan with scan flops on
UTILIZATION_LEFS = $(shell echo 'source flow/settings.tcl; puts "$$tech_lef $$cell_lef [join $$macro_lefs]"' | tclsh)
UTILIZATION_DEFS = $(call stage_def,scan_swap) $(call stage_def,placed) $(call stage_def,final)
UTILIZATION_STAGES = $(join start= placed= final=,$(UTILIZATION_DEFS))
# the start utilization is held to the outline's own target, in percent
UTILIZATION_TARGET = $(shell echo 'source flow/settings.tcl; puts [expr {100 * $$utilization}]' | tclsh)
$(CHECKS)/utilization.txt: $(UTILIZATION_DEFS) scripts/utilization.py $(OUTLINE_SETTINGS)
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/utilization.py $(UTILIZATION_LEFS:%=--lef %) $(UTILIZATION_STAGES:%=--stage %) --judge start --target "$(UTILIZATION_TARGET)" > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# each check once on a bad input and on a missing input, and the register checks on a functional flop named as a spare
CASES = $(CHECKS)/cases
LIVE_FLOP = $(call case_name,$(CASES)/live_spare_clock.sed,spare_flop)
LIVE_NET = $(call case_name,$(CASES)/live_spare_clock.sed,gated_clock)
checks-fail: checks-fail-utilization $(FINAL_NETLIST) $(CHECKS)/scan/chains.args $(foreach run,$(CHECK_RUNS),$(CHECKS)/power/$(run).txt $(CHECKS)/bench/$(run).log)
	@mkdir -p $(CASES)
	sed -f tests/cases/cut_scan.sed $(FINAL_NETLIST) > $(CASES)/cut_scan.v
	@! cmp -s $(FINAL_NETLIST) $(CASES)/cut_scan.v || { echo "cut_scan.sed changed nothing"; exit 1; }
	$(call expect_failure,scan_chains,$(PYTHON) scripts/scan_chains.py $(CASES)/cut_scan.v,$(CASES)/cut_scan_chains.log,^FAIL chain)
	$(call expect_failure,scan_shift,$(call simulate,scan_shift_tb,$(GATE_MODELS) $(CASES)/cut_scan.v scripts/scan_shift_tb.sv -f $(CHECKS)/scan/chains.args),$(CASES)/cut_scan_shift.log,never came out)
	$(call expect_failure,scan_chains,$(PYTHON) scripts/scan_chains.py $(CASES)/none.v,$(CASES)/none_chains.log,No such file)
	$(call fill_case,live_spare_clock.sed,$(FINAL_NETLIST),$(CASES))
	sed -f $(CASES)/live_spare_clock.sed $(FINAL_NETLIST) > $(CASES)/live_spare_clock.v
	@grep -q "^ sg13g2_sdfrbpq_1 $(LIVE_FLOP) (\.CLK($(LIVE_NET))," $(CASES)/live_spare_clock.v || \
	  { echo "live_spare_clock.sed found no $(LIVE_FLOP) on $(call case_name,$(CASES)/live_spare_clock.sed,spare_tie)"; exit 1; }
	$(call expect_failure,gated_share,$(PYTHON) scripts/gated_share.py $(CASES)/live_spare_clock.v,$(CASES)/live_spare_share.log,^FAIL .*$(LIVE_FLOP) has CLK live on $(LIVE_NET))
	$(call expect_failure,scan_chains,$(PYTHON) scripts/scan_chains.py $(CASES)/live_spare_clock.v,$(CASES)/live_spare_chains.log,^FAIL $(LIVE_FLOP) has CLK live on $(LIVE_NET))
	$(call expect_failure,reset_flops,$(PYTHON) scripts/reset_flops.py $(CASES)/live_spare_clock.v $(CASES)/live_spare_flops.sv,$(CASES)/live_spare_flops.log,^FAIL $(LIVE_FLOP) has CLK live on $(LIVE_NET))
	sed -f tests/cases/spare_named_flop.sed $(FINAL_NETLIST) > $(CASES)/spare_named_flop.v
	@grep -q '^ sg13g2_[a-z0-9_]* \\spare_u_regs\.abandoned\$$' $(CASES)/spare_named_flop.v || { echo "spare_named_flop.sed found no u_regs.abandoned flop"; exit 1; }
	$(PYTHON) scripts/gated_share.py $(FINAL_NETLIST) > $(CASES)/final_share.log 2>&1 || { tail -6 $(CASES)/final_share.log; exit 1; }
	$(call expect_counted,gated_share,$(PYTHON) scripts/gated_share.py $(CASES)/spare_named_flop.v,$(CASES)/spare_named_share.log,spare_u_regs\.abandoned,^total,$(CASES)/final_share.log)
	$(call expect_counted,scan_chains,$(PYTHON) scripts/scan_chains.py $(CASES)/spare_named_flop.v,$(CASES)/spare_named_chains.log,spare_u_regs\.abandoned,^FIGURE,$(CHECKS)/scan/chains.txt)
	$(PYTHON) scripts/reset_flops.py $(FINAL_NETLIST) $(CASES)/final_flops.sv > $(CASES)/final_flops.log 2>&1 || { cat $(CASES)/final_flops.log; exit 1; }
	$(call expect_counted,reset_flops,$(PYTHON) scripts/reset_flops.py $(CASES)/spare_named_flop.v $(CASES)/spare_named_flops.sv,$(CASES)/spare_named_flops.log,spare_u_regs\.abandoned,^[0-9]+ registers (with|without) a reset,$(CASES)/final_flops.log)
	$(call expect_failure,reset_flops,$(PYTHON) scripts/reset_flops.py $(CASES)/none.v $(CASES)/none_flops.sv,$(CASES)/none_flops.log,No such file)
	sed -f tests/cases/unreset_bvalid.sed $(FINAL_NETLIST) > $(CASES)/unreset_bvalid.v
	@grep -q 'RESET_B(case_reset_off)' $(CASES)/unreset_bvalid.v || { echo "unreset_bvalid.sed found no s_axi_bvalid flop"; exit 1; }
	$(PYTHON) scripts/reset_flops.py $(CASES)/unreset_bvalid.v $(CASES)/unreset_bvalid_flops.sv > $(CASES)/unreset_bvalid_flops.log 2>&1 || { cat $(CASES)/unreset_bvalid_flops.log; exit 1; }
	$(call expect_failure,reset,$(call simulate,reset_x_tb,$(GATE_MODELS) $(CASES)/unreset_bvalid.v $(CASES)/unreset_bvalid_flops.sv scripts/reset_x_tb.sv +period_ns=$(CORE_PERIOD_NS)),$(CASES)/unreset_bvalid.log,unknown s_axi_bvalid)
	sed -f tests/cases/reset_from_port.sed $(FINAL_NETLIST) > $(CASES)/reset_from_port.v
	@grep -q 'RESET_B(call_ready)' $(CASES)/reset_from_port.v || { echo "reset_from_port.sed found no u_regs.abandoned flop"; exit 1; }
	$(PYTHON) scripts/reset_flops.py $(CASES)/reset_from_port.v $(CASES)/reset_from_port_flops.sv > $(CASES)/reset_from_port_flops.log 2>&1 || { cat $(CASES)/reset_from_port_flops.log; exit 1; }
	$(call expect_failure,reset,$(call simulate,reset_x_tb,$(GATE_MODELS) $(CASES)/reset_from_port.v $(CASES)/reset_from_port_flops.sv scripts/reset_x_tb.sv +period_ns=$(CORE_PERIOD_NS)),$(CASES)/reset_from_port.log,^RESET FAIL .*u_regs\.abandoned)
	$(call expect_failure,power_targets,$(PYTHON) scripts/power_targets.py --full $(CHECKS)/power/workload.txt --partial $(CHECKS)/power/partial.txt --idle $(CHECKS)/power/workload.txt,$(CASES)/busy_idle.log,^FAIL idle)
	sed '/^== macros/,/^== end/d' $(CHECKS)/power/partial.txt > $(CASES)/no_macros.txt
	$(call expect_failure,power_targets,$(PYTHON) scripts/power_targets.py --full $(CHECKS)/power/workload.txt --partial $(CASES)/no_macros.txt --idle $(CHECKS)/power/idle.txt,$(CASES)/no_macros.log,no 'macros' section)
	awk '$$1 == "unannotated" { $$2 += 5000 } { print }' $(CHECKS)/power/partial.txt > $(CASES)/unannotated.txt
	$(call expect_failure,power_targets,$(PYTHON) scripts/power_targets.py --full $(CHECKS)/power/workload.txt --partial $(CASES)/unannotated.txt --idle $(CHECKS)/power/idle.txt,$(CASES)/unannotated.log,^FAIL partial: only .* have activity)
	sed '/^unloaded /d' $(CHECKS)/power/partial.txt > $(CASES)/no_unloaded.txt
	$(call expect_failure,power_targets,$(PYTHON) scripts/power_targets.py --full $(CHECKS)/power/workload.txt --partial $(CASES)/no_unloaded.txt --idle $(CHECKS)/power/idle.txt,$(CASES)/no_unloaded.log,no SAIF annotation counts)
	sed -f tests/cases/late_call.sed $(CHECKS)/bench/workload.log > $(CASES)/late_call.log
	$(call expect_failure,latency,$(PYTHON) scripts/figures.py $(CASES)/late_call.log --require "BENCH PASS" --max call_latency_cycles=12 --min well_frames_per_cycle=1.0,$(CASES)/late_call_check.log,^FAIL call_latency_cycles)
	$(call expect_failure,latency,$(PYTHON) scripts/figures.py $(CHECKS)/bench/partial.log --max call_latency_cycles=12,$(CASES)/no_latency.log,no FIGURE call_latency_cycles)
	$(call expect_failure,clock_classes,CHECK_DEF=$(call stage_def,final) SPEF=$(FINAL_SPEF) SAIF=$(CASES)/none.saif REPORT=$(CASES)/none.classes $(CHECK_LAYOUT) scripts/clock_classes.tcl,$(CASES)/none_classes.log,^FAIL SAIF: no file)
	awk '/^\(DURATION / { sub(/[0-9]+/, int($$2 * 1.1)) } { print }' $(CHECKS)/power/idle.saif > $(CASES)/long_window.saif
	$(call expect_failure,power,CHECK_DEF=$(call stage_def,final) SPEF=$(FINAL_SPEF) SAIF=$(CASES)/long_window.saif REPORT=$(CASES)/long_window.txt $(CHECK_LAYOUT) scripts/power.tcl,$(CASES)/long_window.log,core_clk toggles at .* by the SDC clock)
	@echo "every check failed on its bad input"

# the utilization check on a floorplan whose core lost its top rows
checks-fail-utilization: $(call stage_def,scan_swap)
	@mkdir -p $(CASES)
	$(call fill_case,short_core.awk,$(call stage_def,scan_swap),$(CASES))
	awk -f $(CASES)/short_core.awk $(call stage_def,scan_swap) > $(CASES)/short_core.def
	@! cmp -s $(call stage_def,scan_swap) $(CASES)/short_core.def || { echo "short_core.awk removed no row"; exit 1; }
	$(call expect_failure,utilization,$(PYTHON) scripts/utilization.py $(UTILIZATION_LEFS:%=--lef %) --stage start=$(CASES)/short_core.def --judge start --target "$(UTILIZATION_TARGET)",$(CASES)/short_core.log,^FAIL start utilization)
	$(call expect_failure,utilization,$(PYTHON) scripts/utilization.py $(UTILIZATION_LEFS:%=--lef %) --stage start=$(call stage_def,scan_swap) --judge start,$(CASES)/no_target.log,required: --target)

# the drop check on a grid fed at one tap of VDD instead of five
$(CASES)/one_tap.def: $(call stage_def,final) tests/cases/one_tap.sed
	@mkdir -p $(CASES)
	sed -f tests/cases/one_tap.sed $< > $@

checks-fail-ir: $(CASES)/one_tap.def $(CHECKS)/power/workload.saif $(CHECKS)/power/workload.txt
	$(call expect_failure,ir_drop,CHECK_DEF=$< SPEF=$(FINAL_SPEF) SAIF=$(CHECKS)/power/workload.saif MACRO_POWER=$(CHECKS)/power/workload.txt IR_DIR=$(CASES)/one_tap SUPPLY_VOLTS=1.20 $(CHECK_LAYOUT) scripts/ir_drop.tcl,$(CASES)/one_tap_taps.log,VDD has 1 pins)
	$(call check_step,ir_one_tap,TAPS_VDD=1 CHECK_DEF=$< SPEF=$(FINAL_SPEF) SAIF=$(CHECKS)/power/workload.saif MACRO_POWER=$(CHECKS)/power/workload.txt IR_DIR=$(CASES)/one_tap SUPPLY_VOLTS=1.20 $(CHECK_LAYOUT) scripts/ir_drop.tcl,$(CASES)/one_tap_ir.log)
	$(call expect_failure,ir_map,$(PYTHON) scripts/ir_map.py $(CASES)/one_tap --png $(CASES)/one_tap.png,$(CASES)/one_tap_map.log,^FAIL VDD)

.PHONY: check-scan check-reset check-latency check-power check-ir check-utilization checks checks-fail checks-fail-ir \
  checks-fail-utilization
check-scan: $(CHECKS)/scan/shift.txt
check-reset: $(CHECKS)/reset/synth.txt $(CHECKS)/reset/final.txt
check-latency: $(CHECKS)/latency.txt
check-power: $(CHECKS)/power.txt
check-ir: $(CHECKS)/ir.txt
check-utilization: $(CHECKS)/utilization.txt
checks: check-scan check-reset check-latency check-power check-power-units check-clock-classes check-ir check-utilization

# power by unit of each run, from the layout and activity of its power report
# another build's files can be given: UNITS_DEF, UNITS_SPEF, UNITS_NETLIST and UNITS_SAIF_DIR with RUN.saif in it
UNITS_DEF ?= $(call stage_def,final)
UNITS_SPEF ?= $(FINAL_SPEF)
UNITS_NETLIST ?= $(FINAL_NETLIST)
UNITS_SAIF_DIR ?= $(CHECKS)/power
UNITS_DIR ?= $(CHECKS)/power
UNITS_INPUTS = $(UNITS_DEF) $(UNITS_SPEF) $(UNITS_NETLIST) scripts/power_units.tcl scripts/power_units.py scripts/activity_setup.tcl
$(UNITS_DIR)/%.units.txt: $(UNITS_SAIF_DIR)/%.saif $(UNITS_INPUTS)
	$(call check_step,power_units_$*,CHECK_DEF=$(UNITS_DEF) SPEF=$(UNITS_SPEF) SAIF=$< REPORT=$(UNITS_DIR)/$*.cells $(CHECK_LAYOUT) scripts/power_units.tcl,$(UNITS_DIR)/$*.units.log)
	$(PYTHON) scripts/power_units.py $(UNITS_DIR)/$*.cells --netlist $(UNITS_NETLIST) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep -E "^(standard cells|clock tree|PASS)" $@

$(UNITS_DIR)/units.txt: $(foreach run,$(CHECK_RUNS),$(UNITS_DIR)/$(run).units.txt)
	$(PYTHON) scripts/power_units.py --summary $(foreach run,$(CHECK_RUNS),$(run)=$(UNITS_DIR)/$(run).units.txt) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# the unit report on a unit without registers, a cell lost, a power changed and a netlist of another layout
checks-fail-units: $(UNITS_DIR)/idle.units.txt
	@mkdir -p $(CASES)
	sed 's/^u_fit\.\([^ ]* [^ ]* register \)/u_fit_moved.\1/' $(UNITS_DIR)/idle.cells > $(CASES)/no_fit_registers.cells
	$(call expect_failure,power_units,$(PYTHON) scripts/power_units.py $(CASES)/no_fit_registers.cells,$(CASES)/no_fit_registers.log,^FAIL u_fit has no registers)
	awk '!done && $$3 == "register" { done = 1; next } { print }' $(UNITS_DIR)/idle.cells > $(CASES)/lost_cell.cells
	$(call expect_failure,power_units,$(PYTHON) scripts/power_units.py $(CASES)/lost_cell.cells,$(CASES)/lost_cell.log,^FAIL .* cells read)
	awk '!done && $$3 == "clock" { $$7 = "1.0e-03"; done = 1 } { print }' $(UNITS_DIR)/idle.cells > $(CASES)/changed_power.cells
	$(call expect_failure,power_units,$(PYTHON) scripts/power_units.py $(CASES)/changed_power.cells,$(CASES)/changed_power.log,^FAIL standard cells)
	sed '0,/^ sg13g2_buf_8 /s// sg13g2_buf_16 /' $(UNITS_NETLIST) > $(CASES)/resized_buffer.v
	@! cmp -s $(UNITS_NETLIST) $(CASES)/resized_buffer.v || { echo "no sg13g2_buf_8 in $(UNITS_NETLIST)"; exit 1; }
	$(call expect_failure,power_units,$(PYTHON) scripts/power_units.py $(UNITS_DIR)/idle.cells --netlist $(CASES)/resized_buffer.v,$(CASES)/resized_buffer.log,^FAIL 1 cells of the layout differ)
	$(call expect_failure,power_units,$(PYTHON) scripts/power_units.py $(CASES)/none.cells,$(CASES)/no_cells.log,No such file)
	@echo "the unit report failed on every bad input"

.PHONY: check-power-units check-clock-classes checks-fail-units
check-power-units: $(UNITS_DIR)/units.txt
check-clock-classes: $(CHECKS)/clock_classes.txt

# the final views against those of another sign-off run of the same design, given by REFERENCE (its final folder):
# netlist and routed DEF byte for byte, the GDS by a layout XOR
COMPARE = $(CHECKS)/compare
.PHONY: compare-layouts compare-layouts-fails
compare-layouts: $(FLOW_DIR)/final/$(DESIGN).gds
	@test -n "$(REFERENCE)" || { echo "compare-layouts needs REFERENCE, the final folder of the other run"; exit 1; }
	$(call check_step,compare_layouts,$(PYTHON_EXE) scripts/compare_layouts.py $(REFERENCE) $(FLOW_DIR)/final,$(COMPARE)/layouts.log)
	@cat $(COMPARE)/layouts.log

# the comparison on the final views against a copy with one GDS shape moved, and one with one DEF cell moved
compare-layouts-fails: $(FLOW_DIR)/final/$(DESIGN).gds
	@rm -rf $(COMPARE)/moved_shape $(COMPARE)/moved_cell && mkdir -p $(COMPARE)/moved_shape $(COMPARE)/moved_cell
	ln -s $(abspath $(FINAL_NETLIST)) $(COMPARE)/moved_shape/$(DESIGN).v
	ln -s $(abspath $(FLOW_DIR)/final/$(DESIGN).def) $(COMPARE)/moved_shape/$(DESIGN).def
	$(PYTHON_EXE) scripts/move_shape.py $(FLOW_DIR)/final/$(DESIGN).gds $(COMPARE)/moved_shape/$(DESIGN).gds
	$(call expect_failure,compare_layouts,$(PYTHON_EXE) scripts/compare_layouts.py $(FLOW_DIR)/final $(COMPARE)/moved_shape,$(COMPARE)/moved_shape.log,^NOT EMPTY XOR)
	ln -s $(abspath $(FINAL_NETLIST)) $(COMPARE)/moved_cell/$(DESIGN).v
	ln -s $(abspath $(FLOW_DIR)/final/$(DESIGN).gds) $(COMPARE)/moved_cell/$(DESIGN).gds
	sed -f tests/cases/moved_cell.sed $(FLOW_DIR)/final/$(DESIGN).def > $(COMPARE)/moved_cell/$(DESIGN).def
	@! cmp -s $(FLOW_DIR)/final/$(DESIGN).def $(COMPARE)/moved_cell/$(DESIGN).def || { echo "moved_cell.sed changed nothing"; exit 1; }
	$(call expect_failure,compare_layouts,$(PYTHON_EXE) scripts/compare_layouts.py $(FLOW_DIR)/final $(COMPARE)/moved_cell,$(COMPARE)/moved_cell.log,^DIFFERENT routed DEF)
	@echo "the layout comparison failed on both bad inputs"
