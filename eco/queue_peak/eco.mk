# release 1.1: the queue peak register as a functional ECO on the routed database of release 1.0
# tools/queue_peak.mk holds the tool command lines of its synthesis and layout stages
QP = build/queue_peak
QP_FLOW = $(QP)/flow
QP_PATCHES = eco/queue_peak/rtl.patch eco/queue_peak/verify.patch
QP_COPIED = rtl tb model tests/cases tests/unit
QP_RTL_FILES = $(addprefix $(QP)/,$(RTL_FILES))
QP_LAYOUT_INPUTS = flow/common.tcl flow/settings.tcl flow/corners.tcl $(wildcard constraints/*.sdc)
# the release's flow folder, kept when the checks below point FLOW_DIR at the ECO's
QP_START_FLOW ?= $(FLOW_DIR)

# the patched copy of the RTL, testbench, model and cases, redone when any of them or a patch changes
$(QP)/inputs.sha: FORCE
	$(call content_stamp,$@,,$(QP_PATCHES) design.json eco/queue_peak/design_json.py $(shell git ls-files $(QP_COPIED) 2>/dev/null || find $(QP_COPIED) -type f | sort))

$(QP)/design.json: $(QP)/inputs.sha
	rm -rf $(addprefix $(QP)/,rtl tb model tests)
	mkdir -p $(QP)/tests
	cp -r rtl tb model $(QP)/
	cp -r tests/cases tests/unit $(QP)/tests/
	for patch in $(QP_PATCHES); do patch -d $(QP) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) eco/queue_peak/design_json.py design.json $(QP) --out $@

# the cones that changed, from the synthesized netlists of both releases
QP_LEFS = $(shell echo 'source flow/settings.tcl; puts "$$tech_lef $$cell_lef [join $$macro_lefs]"' | tclsh)
QP_CELL_LIB = $(shell echo 'source flow/settings.tcl; puts [lindex [corner_libs slow] 0]' | tclsh)
QP_SYNTH = $(QP_FLOW)/synth/$(DESIGN).v
QP_CONES = $(QP_FLOW)/compare/cones.tcl
$(QP_CONES): $(SYNTH_NETLIST) $(QP_SYNTH) eco/queue_peak/compare.py
	@mkdir -p $(@D)
	$(call timed,compare,$(PIN) $(PYTHON) eco/queue_peak/compare.py $(SYNTH_NETLIST) $(QP_SYNTH) $(QP_LEFS:%=--lef %) --liberty $(QP_CELL_LIB) --work $(QP_FLOW)/compare --tcl $@.tmp,$(QP_FLOW)/compare/report.txt)
	@mv $@.tmp $@
	@grep -v '^  ' $(QP_FLOW)/compare/report.txt

# $(call qp_stage,FOLDER,STAGE,PREVIOUS STAMP,SCRIPT,INPUTS): a layout stage of the ECO, redone when its inputs' content changes
define qp_stage
$(1)/$(2)/inputs.sha: $(3) FORCE
	$$(call content_stamp,$$@,$$(LAYOUT_VERSION),$(3) $(4) $(5) $$(QP_LAYOUT_INPUTS))
endef

# the patch stage and a first repair on the routed wires in $(QP)/first; the repair is then run once more on
# its own result, since the repeaters of the first round can leave new nets over the load margin once routed
QP_FIRST = $(QP)/first
$(eval $(call qp_stage,$(QP_FIRST),route,$(QP_START_FLOW)/final/inputs.sha,eco/queue_peak/patch.tcl,$(QP_CONES)))
$(eval $(call qp_stage,$(QP_FIRST),eco,$(QP_FIRST)/route/inputs.sha,flow/eco.tcl))
$(eval $(call qp_stage,$(QP_FLOW),route,$(QP_FIRST)/eco/inputs.sha))
$(eval $(call qp_stage,$(QP_FLOW),eco,$(QP_FLOW)/route/inputs.sha,flow/eco.tcl))
$(eval $(call qp_stage,$(QP_FLOW),final,$(QP_FLOW)/eco/inputs.sha,flow/final.tcl))

QP_ROUTED_DEF = $(QP_FLOW)/final/$(DESIGN).def
QP_ROUTED_GDS = $(QP_FLOW)/final/$(DESIGN).gds
$(QP_ROUTED_DEF): $(QP_FLOW)/final/$(DESIGN).odb
	@test -s $@
$(QP_ROUTED_GDS): $(QP_ROUTED_DEF) flow/gds.py flow/settings.tcl
	$(call timed,qp_gds,FLOW_DIR=$(QP_FLOW) $(PIN) $(PYTHON_EXE) flow/gds.py $(QP_ROUTED_DEF) $@,$(QP_FLOW)/final/gds.log)
$(QP_FLOW)/final/$(DESIGN).png: $(QP_ROUTED_DEF) flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(QP_FLOW) openroad -exit -no_init -no_splash flow/final_picture.tcl > $(QP_FLOW)/final/picture.log 2>&1

# the project's own checks on the ECO's netlist and layout, by the release's rules pointed at the ECO's folders;
# its routed database is taken as built, so that make does not try to rebuild it by the release's stages
QP_CHECK_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(QP_FLOW) QP_START_FLOW=$(QP_START_FLOW) CHECKS=$(QP)/checks \
  BENCH_DIR=$(QP) BENCH_ARGS=+cases=$(QP)/tests/cases UTILIZATION_START=$(QP_START_FLOW) \
  -o $(QP_FLOW)/final/$(DESIGN).odb -o $(QP_FLOW)/final/inputs.sha -o $(QP_SYNTH) -o $(QP_FLOW)/synth/inputs.sha

.PHONY: queue-peak queue-peak-design queue-peak-checks queue-peak-reports queue-peak-function queue-peak-signoff
queue-peak-design: $(QP)/design.json
queue-peak: $(QP_ROUTED_GDS) $(QP_FLOW)/final/$(DESIGN).png
queue-peak-reports: $(QP_ROUTED_DEF)
	$(QP_CHECK_MAKE) report-final
queue-peak-checks: $(QP_ROUTED_GDS) $(QP)/design.json
	$(QP_CHECK_MAKE) clock-latency gated-share checks

# hand-off views of release 1.1 from the ECO's database, read back as those of release 1.0, with Liberty models
# of the bist and shift modes besides; make handoff builds those of both releases
QP_HANDOFF_DIR = build/handoff_1.1
.PHONY: queue-peak-handoff
queue-peak-handoff: $(QP_ROUTED_GDS)
	$(QP_CHECK_MAKE) HANDOFF_DIR=$(QP_HANDOFF_DIR) handoff handoff-checks-fail handoff-mode-models handoff-mode-models-fail
ifneq ($(FLOW_DIR),$(QP_FLOW))
handoff: queue-peak-handoff
endif

QP_SIGNOFF_CONFIG = signoff/miyako_pcl_queue_peak.toml
queue-peak-function: $(QP)/design.json
	signoff run $(QP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/queue_peak_function

# the patched model's tests, and the patched cases against the patched generator
queue-peak-model: $(QP)/design.json
	cd $(QP) && $(PYTHON) -m pytest -q model
	@rm -rf $(QP)/cases_check
	$(PYTHON) $(QP)/model/gen_cases.py --states-per-dye $(STATES_PER_DYE) --out $(QP)/cases_check
	@diff -r -x README.rst -x '*.sed' $(QP)/tests/cases $(QP)/cases_check > /dev/null || { echo "the patched cases differ from the patched generator's output"; exit 1; }
.PHONY: queue-peak-model

# the unit testbench of the patched call queue, which sees the cycle in which the clear acts
queue-peak-unit: $(QP)/design.json
	cd $(QP) && sh tests/unit/run_call_queue.sh
.PHONY: queue-peak-unit
