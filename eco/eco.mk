# release 2.2: the dropped-call flag, a change in metal and vias on the routed database of release 2.1
ECO_DIR = build/eco
ECO_SOURCES = $(ECO_DIR)/src
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_DESIGN = eco/design.json
ECO_CONFIG = signoff/miyako_pcl_eco.toml
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
ECO_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')

# patched copies of the RTL, model and testbench; they are replaced only when the patches or their bases change
$(ECO_SOURCES)/inputs.sha: FORCE
	$(call content_stamp,$@,patch,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py))

$(ECO_SOURCES)/applied.txt: $(ECO_SOURCES)/inputs.sha
	@rm -rf $(ECO_SOURCES).new && mkdir -p $(ECO_SOURCES).new
	cp -r rtl tb model $(ECO_SOURCES).new
	@rm -rf $(ECO_SOURCES).new/model/__pycache__
	@set -e; for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES).new < $$patch | sed 's/^/  /'; fi; done
	@find $(ECO_SOURCES).new -name '*.orig' -o -name '*.rej' | grep . && { echo "a patch left .orig or .rej files"; exit 1; } || true
	@cp $(ECO_SOURCES)/inputs.sha $(ECO_SOURCES).new/inputs.sha
	@rm -rf $(ECO_SOURCES) && mv $(ECO_SOURCES).new $(ECO_SOURCES)
	@echo "patched: $(ECO_PATCHES)" > $@

$(ECO_RTL_FILES) $(ECO_BENCH_FILES): $(ECO_SOURCES)/applied.txt

.PHONY: eco-sources eco-synth eco-function eco-model-test
eco-sources: $(ECO_SOURCES)/applied.txt

# the patched testbench on the patched RTL, and the patched model's tests, on each landing
eco-function: $(ECO_SOURCES)/applied.txt
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_function

eco-model-test: $(ECO_SOURCES)/applied.txt
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SOURCES)/model

# the patched RTL, synthesized again as the reference of the equivalence proof
eco-synth: $(ECO_SOURCES)/applied.txt
	$(MAKE) synth FLOW_DIR=$(ECO_FLOW_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# the change on the routed database of release 2.1, then the final views in the flow folder of the change
# a make call for the checks of the change sets FLOW_DIR to that folder, and these rules then stand aside
ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))
ECO_INPUTS = eco/dropped_flag.tcl $(BACKEND_INPUTS)

$(ECO_FLOW_DIR)/eco/inputs.sha: $(FLOW_DIR)/final/inputs.sha FORCE
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(FLOW_DIR)/final/inputs.sha $(ECO_INPUTS))

$(ECO_FLOW_DIR)/eco/$(DESIGN).odb: $(ECO_FLOW_DIR)/eco/inputs.sha | $(FLOW_DIR)/final/$(DESIGN).odb
	$(call run_layout_in,$(ECO_FLOW_DIR),eco,eco/dropped_flag.tcl,BASE_FLOW_DIR=$(FLOW_DIR))

$(ECO_FLOW_DIR)/final/inputs.sha: $(ECO_FLOW_DIR)/eco/inputs.sha FORCE
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(ECO_FLOW_DIR)/eco/inputs.sha flow/final.tcl $(BACKEND_INPUTS))

$(ECO_FLOW_DIR)/final/$(DESIGN).odb: $(ECO_FLOW_DIR)/final/inputs.sha | $(ECO_FLOW_DIR)/eco/$(DESIGN).odb
	$(call run_layout_in,$(ECO_FLOW_DIR),final,flow/final.tcl)

$(ECO_FLOW_DIR)/final/$(DESIGN).def $(ECO_FLOW_DIR)/final/$(DESIGN).v $(ECO_FLOW_DIR)/final/$(DESIGN).spef: $(ECO_FLOW_DIR)/final/$(DESIGN).odb
	@test -s $@

$(ECO_FLOW_DIR)/final/$(DESIGN).gds: $(ECO_FLOW_DIR)/final/$(DESIGN).def flow/gds.py flow/settings.tcl
	$(call timed,eco_gds,FLOW_DIR=$(ECO_FLOW_DIR) $(PIN) $(PYTHON_EXE) flow/gds.py $< $@,$(ECO_FLOW_DIR)/final/gds.log)

# the change on the routed layout: used spare cells, new nets and tapped nets
$(ECO_FLOW_DIR)/final/change.png: $(ECO_FLOW_DIR)/final/$(DESIGN).def eco/change_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(ECO_FLOW_DIR) openroad -exit -no_init -no_splash -gui eco/change_picture.tcl > $(ECO_FLOW_DIR)/final/change_picture.log 2>&1 || { tail -5 $(ECO_FLOW_DIR)/final/change_picture.log; exit 1; }

.PHONY: eco-layout eco-picture
eco-layout: $(ECO_FLOW_DIR)/final/$(DESIGN).gds
eco-picture: $(ECO_FLOW_DIR)/final/change.png

# the project's checks on the final netlist and layout of the change
# the views of the change are taken as they are, so that this call of make rebuilds none of the flow's stages
ECO_CHECKS = $(ECO_DIR)/checks
ECO_VIEWS = $(addprefix $(ECO_FLOW_DIR)/final/,inputs.sha $(DESIGN).odb $(DESIGN).def $(DESIGN).v $(DESIGN).spef $(DESIGN).gds) \
  $(ECO_FLOW_DIR)/synth/$(DESIGN).v
ECO_UTILIZATION_DEFS = $(FLOW_DIR)/scan_swap/$(DESIGN).def $(FLOW_DIR)/placed/$(DESIGN).def $(ECO_FLOW_DIR)/final/$(DESIGN).def
ECO_MAKE = $(MAKE) FLOW_DIR=$(ECO_FLOW_DIR) CHECKS=$(ECO_CHECKS) RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" \
  BENCH_PLUSARGS=+release=2.2 UTILIZATION_DEFS="$(ECO_UTILIZATION_DEFS)" $(ECO_VIEWS:%=-o %)
ECO_CHECK_TARGETS = check-scan check-reset check-latency check-power check-power-units check-clock-classes check-ir \
  check-utilization clock-latency gated-share

.PHONY: eco-checks eco-signoff-checks
eco-checks: eco-layout eco-synth
	$(ECO_MAKE) -k $(ECO_CHECK_TARGETS)

# what the sign-off run of the change needs besides the sign-off command: the checks of its views, the XOR against
# release 2.1 and the port comparison of the two RTLs
eco-signoff-checks: eco-checks eco-picture
	$(MAKE) -k gds-xor port-compare-eco

include eco/handoff.mk

# the hand-off writes the views of both releases
handoff: eco-handoff
endif
