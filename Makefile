SHELL := bash
.DELETE_ON_ERROR:
PYTHON ?= python3
STATES_PER_DYE ?= 2
SIGNOFF_CONFIG = signoff/miyako_pcl.toml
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
include scripts/fold.mk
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
	diff -r -x README.rst -x '*.sed' tests/cases build/cases > /dev/null || { echo "tests/cases differ from the generator's output"; exit 1; }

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
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# everything that runs on each landing
.PHONY: test
test:
	@scripts/run_tests.sh

# the whole sign-off: every stage to GDS, the sign-off command, the project's own checks on the final netlist, the
# run record's layout reports, the spare table's checks and the comparison of the RTL with release 2.2's
# SIGNOFF_ARGS=--record renews runs/signoff.csv
.PHONY: signoff
signoff:
	$(MAKE) backend
	$(MAKE) -k checks; checks=$$?; \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/miyako_pcl; verdict=$$?; \
	  $(MAKE) -k layout-reports spare-checks fold-check fold-check-fails; reports=$$?; \
	  exit $$(( checks || verdict || reports ))
