# synthesis and layout stages of the release 1.1 ECO, whose rules are in eco/queue_peak/eco.mk
$(QP_FLOW)/synth/inputs.sha: $(QP)/design.json FORCE
	$(call content_stamp,$@,$(SYNTH_VERSION),tools/synth.tcl flow/settings.tcl $(wildcard constraints/*.sdc) $(QP_RTL_FILES))

$(QP_SYNTH): $(QP_FLOW)/synth/inputs.sha
	$(call timed,qp_synth,$(PIN) gatesyn tools/synth.tcl $(QP_FLOW)/synth constraints/func.sdc $(THREADS) $(QP_RTL_FILES),$(QP_FLOW)/synth/log.txt)
	@cat $(QP_FLOW)/synth/counts.txt

# $(call qp_layout,FOLDER,STAGE,SCRIPT,ENVIRONMENT)
qp_layout = $(call timed,qp_$(notdir $(1))_$(2),env FLOW_DIR=$(1) THREADS=$(THREADS) $(4) $(PIN) laypnr -exit -no_init $(3),$(1)/$(2)/log.txt)

# the checks of the ECO's netlist run the release's rules with FLOW_DIR pointed here, and take these stages as built
ifneq ($(FLOW_DIR),$(QP_FLOW))
$(QP_FIRST)/route/$(DESIGN).odb: $(QP_FIRST)/route/inputs.sha | $(QP_START_FLOW)/final/$(DESIGN).odb $(QP_CONES)
	$(call qp_layout,$(QP_FIRST),route,eco/queue_peak/patch.tcl,START_DB=$(QP_START_FLOW)/final/$(DESIGN).odb CONES=$(QP_CONES))

$(QP_FIRST)/eco/$(DESIGN).odb: $(QP_FIRST)/eco/inputs.sha | $(QP_FIRST)/route/$(DESIGN).odb
	$(call qp_layout,$(QP_FIRST),eco,flow/eco.tcl)

$(QP_FLOW)/route/$(DESIGN).odb: $(QP_FLOW)/route/inputs.sha | $(QP_FIRST)/eco/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(QP_FIRST)/eco/$(DESIGN).odb $@.tmp && mv $@.tmp $@

$(QP_FLOW)/eco/$(DESIGN).odb: $(QP_FLOW)/eco/inputs.sha | $(QP_FLOW)/route/$(DESIGN).odb
	$(call qp_layout,$(QP_FLOW),eco,flow/eco.tcl)

$(QP_FLOW)/final/$(DESIGN).odb: $(QP_FLOW)/final/inputs.sha | $(QP_FLOW)/eco/$(DESIGN).odb
	$(call qp_layout,$(QP_FLOW),final,flow/final.tcl)
endif
