SHELL := bash
.DELETE_ON_ERROR:
PYTHON ?= python3
STATES_PER_DYE ?= 2
SIGNOFF_CONFIG = signoff/miyako_pcl.toml
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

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
	diff -r -x README.rst -x '*.sed' tests/cases build/cases > /dev/null || { echo "tests/cases differ from the generator's output"; exit 1; }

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

# the whole sign-off: every stage to GDS, the sign-off command, the project's own checks on the final netlist and
# the run record's layout reports
# SIGNOFF_ARGS=--record renews runs/signoff.csv
.PHONY: signoff
signoff:
	$(MAKE) backend
	$(MAKE) -k checks; checks=$$?; \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/miyako_pcl; verdict=$$?; \
	  $(MAKE) -k layout-reports; reports=$$?; \
	  exit $$(( checks || verdict || reports ))
