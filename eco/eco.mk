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

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SOURCES)/applied.txt

# the patched RTL, synthesized again as the reference of the equivalence proof
eco-synth: $(ECO_SOURCES)/applied.txt
	$(MAKE) synth FLOW_DIR=$(ECO_FLOW_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# the change on the routed database of release 2.1, then the final views in the flow folder of the change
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

.PHONY: eco-layout
eco-layout: $(ECO_FLOW_DIR)/final/$(DESIGN).gds
