# outputs of the top, edge by edge, between a reference commit's RTL and the working tree's
PORT_TRACE ?= build/port_trace
PORT_REFERENCE_COMMIT ?= 0db4869
PORT_REFERENCE_NAME ?= 1.3.1
PORT_REFERENCE = $(PORT_TRACE)/reference
PORT_RELEASE = $(PORT_TRACE)/release
PORT_MODULE = tests/port_trace/pcl_port_trace.sv
PORT_COMPARE = $(PYTHON) tests/port_trace/compare_ports.py

BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
PORT_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(run.removeprefix("+test=") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

# the cell models, and the macro models that the sign-off command gives the testbench
PORT_CELLS = $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PORT_MACROS := $(shell $(PYTHON) -c 'import os, tomllib; macros = tomllib.load(open("signoff/miyako_pcl.common.toml", "rb"))["macro"]; print(" ".join(dict.fromkeys(os.path.expandvars(name) for macro in macros for name in macro["model"])))')
PORT_MODELS = $(PORT_CELLS) $(PORT_MACROS)
PORT_INPUTS = $(PORT_MODELS) $(BENCH_FILES) $(BENCH_CASES) $(PORT_MODULE) tools/tools.mk tests/port_trace/port_trace.mk

# $(call port_design_files,FOLDER): the RTL files of FOLDER/design.json, read when the recipe runs
port_design_files = $$($(PYTHON) -c 'import json; print(" ".join("$(1)/" + name for name in json.load(open("$(1)/design.json"))["files"]))')

# $(call port_run,FOLDER,RUN,RTL,BENCH,PLUSARGS): log, exit status and recording of one run, all judged by the comparison
define port_run
	@mkdir -p $(1) && rm -f $(1)/$(2).trace $(1)/$(2).trace.gz
	@start=$$(date +%s); \
	  $(call simulate,$(BENCH_TOP),$(PORT_MODELS) $(3) $(4) $(PORT_MODULE) $(5) +period_ns=$(CORE_PERIOD_NS) +port_trace=$(1)/$(2).trace) > $(1)/$(2).log 2>&1; \
	  status=$$?; echo "port_trace $(1)/$(2) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(PORT_TRACE)/times.txt; \
	  echo $$status > $(1)/$(2).status
	@if [ -f $(1)/$(2).trace ]; then gzip -1 -f $(1)/$(2).trace; fi
endef

# $(call port_record,FOLDER,RUN,RTL): the same under the working tree's testbench
port_record = $(call port_run,$(1),$(2),$(3),$(BENCH_FILES),+test=$(2))

# reference sources, taken from git without touching the work tree
# the tree is replaced only when its content changes, and its recordings only when the stamp does
# both sides run at the working tree's core period, so the period goes into both stamps
$(PORT_REFERENCE)/inputs.sha: FORCE
	@rm -rf $(PORT_REFERENCE)/tree.new && mkdir -p $(PORT_REFERENCE)/tree.new
	@set -o pipefail; git archive $(PORT_REFERENCE_COMMIT) rtl design.json | tar -x -C $(PORT_REFERENCE)/tree.new
	@if diff -r -q $(PORT_REFERENCE)/tree.new $(PORT_REFERENCE)/tree > /dev/null 2>&1; then rm -rf $(PORT_REFERENCE)/tree.new; \
	  else rm -rf $(PORT_REFERENCE)/tree && mv $(PORT_REFERENCE)/tree.new $(PORT_REFERENCE)/tree; fi
	$(call content_stamp,$@,$(SIM_VERSION) period $(CORE_PERIOD_NS),$(PORT_REFERENCE)/tree/design.json $(call port_design_files,$(PORT_REFERENCE)/tree) $(PORT_INPUTS))

$(PORT_RELEASE)/inputs.sha: FORCE
	$(call content_stamp,$@,$(SIM_VERSION) period $(CORE_PERIOD_NS),design.json $(RTL_FILES) $(PORT_INPUTS))

$(PORT_REFERENCE)/%.status: $(PORT_REFERENCE)/inputs.sha
	$(call port_record,$(PORT_REFERENCE),$*,$(call port_design_files,$(PORT_REFERENCE)/tree))

$(PORT_RELEASE)/%.status: $(PORT_RELEASE)/inputs.sha
	$(call port_record,$(PORT_RELEASE),$*,$(RTL_FILES))

# $(call port_compare_runs,FOLDER,DESIGN,NAME,TABLE,RUNS)
port_compare_runs = $(PORT_COMPARE) --reference $(PORT_REFERENCE) --reference-design $(PORT_REFERENCE)/tree/design.json \
  --reference-name '$(PORT_REFERENCE_NAME)' --release $(1) --release-design $(2) --release-name '$(3)' --table $(4) $(5)

# every run, or one run alone as port-compare-RUN
port-compare: $(PORT_RUNS:%=$(PORT_REFERENCE)/%.status) $(PORT_RUNS:%=$(PORT_RELEASE)/%.status)
	$(call port_compare_runs,$(PORT_RELEASE),design.json,working tree,$(PORT_TRACE)/port_compare.txt,$(PORT_RUNS))

port-compare-%: $(PORT_REFERENCE)/%.status $(PORT_RELEASE)/%.status
	$(call port_compare_runs,$(PORT_RELEASE),design.json,working tree,$(PORT_TRACE)/port_compare_$*.txt,$*)

# bad inputs: one RTL line changed, an empty recording, a failed bench and a port missing from a recording
# call_data then holds its last call where it would load a word with call_valid low, which the bench does not
# compare, so the bench can pass while the comparison must not
PORT_BAD = $(PORT_TRACE)/bad
PORT_BAD_RUN = workload
PORT_BAD_FILE = rtl/pcl_call_queue.sv

port-compare-fails: $(PORT_REFERENCE)/$(PORT_BAD_RUN).status
	@rm -rf $(PORT_BAD) && mkdir -p $(PORT_BAD)
	cp -r $(PORT_REFERENCE)/tree $(PORT_BAD)/tree
	sed -f tests/port_trace/held_call_data.sed $(PORT_REFERENCE)/tree/$(PORT_BAD_FILE) > $(PORT_BAD)/tree/$(PORT_BAD_FILE)
	@! cmp -s $(PORT_REFERENCE)/tree/$(PORT_BAD_FILE) $(PORT_BAD)/tree/$(PORT_BAD_FILE) || { echo "held_call_data.sed changed nothing"; exit 1; }
	$(call port_record,$(PORT_BAD)/held_call_data,$(PORT_BAD_RUN),$(call port_design_files,$(PORT_BAD)/tree))
	$(call expect_failure,port_compare,$(call port_compare_runs,$(PORT_BAD)/held_call_data,$(PORT_BAD)/tree/design.json,held call data,$(PORT_BAD)/held_call_data.txt,$(PORT_BAD_RUN)),$(PORT_BAD)/held_call_data.log,^FAIL $(PORT_BAD_RUN): differs at core edge [0-9]+ at [0-9]+ ps: call_data)
	@grep -E "^$(PORT_BAD_RUN) " $(PORT_BAD)/held_call_data.txt

	@mkdir -p $(PORT_BAD)/empty && cp $(PORT_REFERENCE)/$(PORT_BAD_RUN).log $(PORT_REFERENCE)/$(PORT_BAD_RUN).status $(PORT_BAD)/empty
	: | gzip > $(PORT_BAD)/empty/$(PORT_BAD_RUN).trace.gz
	$(call expect_failure,port_compare,$(call port_compare_runs,$(PORT_BAD)/empty,design.json,empty,$(PORT_BAD)/empty.txt,$(PORT_BAD_RUN)),$(PORT_BAD)/empty.log,^FAIL $(PORT_BAD_RUN): empty recording)

	@mkdir -p $(PORT_BAD)/bench_fail && cp $(PORT_REFERENCE)/$(PORT_BAD_RUN).status $(PORT_REFERENCE)/$(PORT_BAD_RUN).trace.gz $(PORT_BAD)/bench_fail
	sed 's/^BENCH PASS$$/BENCH FAIL 1 failures/' $(PORT_REFERENCE)/$(PORT_BAD_RUN).log > $(PORT_BAD)/bench_fail/$(PORT_BAD_RUN).log
	$(call expect_failure,port_compare,$(call port_compare_runs,$(PORT_BAD)/bench_fail,design.json,bench fail,$(PORT_BAD)/bench_fail.txt,$(PORT_BAD_RUN)),$(PORT_BAD)/bench_fail.log,^FAIL $(PORT_BAD_RUN): bench fail bench)

	@mkdir -p $(PORT_BAD)/lost_port && cp $(PORT_REFERENCE)/$(PORT_BAD_RUN).log $(PORT_REFERENCE)/$(PORT_BAD_RUN).status $(PORT_BAD)/lost_port
	set -o pipefail; gzip -dc $(PORT_REFERENCE)/$(PORT_BAD_RUN).trace.gz | sed '1s/ bist_fail:1$$//' | gzip -1 > $(PORT_BAD)/lost_port/$(PORT_BAD_RUN).trace.gz
	$(call expect_failure,port_compare,$(call port_compare_runs,$(PORT_BAD)/lost_port,design.json,lost port,$(PORT_BAD)/lost_port.txt,$(PORT_BAD_RUN)),$(PORT_BAD)/lost_port.log,^FAIL $(PORT_BAD_RUN): lost port ports of the RTL)
	@echo "the port comparison failed on every bad input"

.PHONY: port-compare port-compare-fails
