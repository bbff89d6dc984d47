SHELL := bash
.DELETE_ON_ERROR:
PYTHON ?= python3
STATES_PER_DYE ?= 2

# outline: standard, the 53% layout of release 2.3, or compact; each builds in a folder of its own
OUTLINE ?= standard
export OUTLINE
ifeq ($(OUTLINE),standard)
OUTLINE_BUILD = build
SIGNOFF_NAME = miyako_pcl
else ifeq ($(OUTLINE),compact)
OUTLINE_BUILD = build/compact
SIGNOFF_NAME = miyako_pcl_compact
# the compact layout starts from the standard outline's synthesized netlist
SYNTH_DIR = build/flow/synth
export SYNTH_DIR
else
$(error OUTLINE is $(OUTLINE), not standard or compact)
endif
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT = $(OUTLINE_BUILD)/signoff/$(SIGNOFF_NAME)
FLOW_DIR ?= $(OUTLINE_BUILD)/flow
HANDOFF_DIR ?= $(OUTLINE_BUILD)/handoff
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# core clock period in ns, from the clocks of design.json
CORE_PERIOD_NS := $(shell $(PYTHON) scripts/clock_periods.py --print core_clk)
ifeq ($(CORE_PERIOD_NS),)
$(error scripts/clock_periods.py gave no core_clk period from design.json)
endif

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/reports.mk
include scripts/checks.mk
include tests/unit/unit.mk
include tests/port_trace/port_trace.mk

# reference model and generated cases
.PHONY: model-test cases cases-check
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py --states-per-dye $(STATES_PER_DYE) --out tests/cases

cases-check:
	@rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --states-per-dye $(STATES_PER_DYE) --out build/cases
	diff -r -x README.rst -x '*.sed' -x '*.awk' tests/cases build/cases > /dev/null || { echo "tests/cases differ from the generator's output"; exit 1; }

# period constraints, generated from the clocks of design.json
PERIODS = build/periods
.PHONY: periods-sdc periods-check periods-check-fails
periods-sdc:
	$(PYTHON) scripts/clock_periods.py --sdc constraints/periods.sdc

periods-check:
	$(PYTHON) scripts/clock_periods.py --check constraints/periods.sdc

# the check on a stale copy, on clocks that break the 2:1 ratio and on a missing file
periods-check-fails:
	@rm -rf $(PERIODS)/cases && mkdir -p $(PERIODS)/cases
	awk '$$2 == "core_period" { $$3 = sprintf("%.2f", $$3 + 0.5) } { print }' constraints/periods.sdc > $(PERIODS)/cases/stale.sdc
	@! cmp -s constraints/periods.sdc $(PERIODS)/cases/stale.sdc || { echo "the stale copy equals constraints/periods.sdc"; exit 1; }
	$(call expect_failure,periods,$(PYTHON) scripts/clock_periods.py --check $(PERIODS)/cases/stale.sdc,$(PERIODS)/cases/stale.log,^FAIL .*stale.sdc differs from design.json at line 2)
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); clock = next(clock for clock in design["clocks"] if clock["port"] == "axi_clk"); clock["period_ns"] += 1.0; json.dump(design, open(sys.argv[1], "w"), indent=2)' $(PERIODS)/cases/design.json
	$(call expect_failure,periods,$(PYTHON) scripts/clock_periods.py --design $(PERIODS)/cases/design.json --check constraints/periods.sdc,$(PERIODS)/cases/axi_ratio.log,^FAIL .*axi_clk .* is not twice core_clk)
	$(call expect_failure,periods,$(PYTHON) scripts/clock_periods.py --check $(PERIODS)/cases/none.sdc,$(PERIODS)/cases/none.log,^FAIL .*No such file)
	@echo "the period check failed on every bad input"

# function checks of the sign-off command
.PHONY: function early
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(OUTLINE_BUILD)/signoff/early

# everything that runs on each landing
.PHONY: test
test:
	@scripts/run_tests.sh

# the whole sign-off of both outlines: every stage to GDS, the sign-off command, the project's own checks on the final
# netlist, the run record's layout reports and the spare table's checks
# SIGNOFF_ARGS=--record renews each outline's rows of runs/signoff.csv
.PHONY: signoff signoff-outline
signoff:
	$(MAKE) signoff-outline OUTLINE=standard; standard=$$?; \
	  $(MAKE) signoff-outline OUTLINE=compact; compact=$$?; \
	  exit $$(( standard || compact ))

# eight cores for the sign-off command, since its planted-fault check built sixteen benches at once and ran out of
# memory beside the project's checks
SIGNOFF_JOBS ?= 8
signoff-outline:
	$(MAKE) backend
	$(MAKE) -k checks; checks=$$?; \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT); verdict=$$?; \
	  $(MAKE) -k layout-reports spare-checks; reports=$$?; \
	  exit $$(( checks || verdict || reports ))
