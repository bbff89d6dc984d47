# synthesis, layout and equivalence tools; flow/flow.mk and the top Makefile call these
DESIGN ?= miyako_pcl
FLOW_DIR ?= build/flow
THREADS ?= 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

SYNTH_DIR ?= $(FLOW_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS = tools/synth.tcl flow/settings.tcl $(wildcard constraints/*.sdc) $(RTL_FILES)

# $(call content_stamp,FILE,VERSION,INPUTS): FILE changes only when the inputs' content does
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(2)'; cat $(3) || echo missing; } | sha256sum > $(1).new.$$$$; \
	  if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

# $(call timed,NAME,COMMAND,LOG)
define timed
	@mkdir -p $(dir $(3))
	@start=$$(date +%s); ( $(2) ) > $(3) 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(FLOW_DIR)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -25 $(3); exit $$status; fi
endef

# synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(SYNTH_VERSION),$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "RTL_FILES is empty"; exit 1; }
	$(call timed,synth,$(PIN) gatesyn tools/synth.tcl $(SYNTH_DIR) constraints/func.sdc $(THREADS) $(RTL_FILES),$(SYNTH_DIR)/log.txt)
	@cat $(SYNTH_DIR)/counts.txt

# layout: $(call run_layout,STAGE,SCRIPT,ENVIRONMENT)
run_layout = $(call timed,$(1),env FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) $(3) $(PIN) laypnr -exit -no_init $(2),$(FLOW_DIR)/$(1)/log.txt)

# equivalence of the last netlist of the flow with the RTL, scan held off
# eqcheck refuses linked paths and inputs in its own folder, so it runs in the real folder with inputs below it.
EQUIV_DIR = $(FLOW_DIR)/eqcheck
EQUIV_DATABASE = $(FLOW_DIR)/placed/$(DESIGN).odb
EQUIV_LIBS = $(shell echo 'source flow/settings.tcl; puts [corner_libs slow]' | tclsh)

$(EQUIV_DIR)/inputs.sha: $(FLOW_DIR)/placed/inputs.sha FORCE
	$(call content_stamp,$@,$(EQUIV_VERSION) $(SYNTH_VERSION),$(FLOW_DIR)/placed/inputs.sha tools/eqcheck.yaml tools/eqcheck_netlist.tcl $(RTL_FILES))

$(EQUIV_DIR)/result.txt: $(EQUIV_DIR)/inputs.sha | $(EQUIV_DATABASE)
	@rm -rf $(EQUIV_DIR)/job && mkdir -p $(EQUIV_DIR)/job/in
	$(call timed,eqcheck_reference,$(PIN) gatesyn ref --top $(DESIGN) $(EQUIV_LIBS:%=--lib %) --remove-port scan_out --threads $(THREADS) -o $(EQUIV_DIR)/job/in/reference.v $(RTL_FILES),$(EQUIV_DIR)/reference.log)
	$(call timed,eqcheck_netlist,env DATABASE=$(EQUIV_DATABASE) NETLIST=$(EQUIV_DIR)/job/in/netlist.v $(PIN) laypnr -exit -no_init tools/eqcheck_netlist.tcl,$(EQUIV_DIR)/netlist.log)
	@cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/job/in/hints
	@libs=$$(printf "'%s', " $(EQUIV_LIBS)); sed -e "s|@LIBS@|$${libs%, }|" -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(EQUIV_DIR)/job/job.yaml
	$(call timed,eqcheck,cd $$(realpath $(EQUIV_DIR)/job) && $(PIN) eqcheck --config job.yaml,$(EQUIV_DIR)/log.txt)
	@tail -5 $(EQUIV_DIR)/log.txt | tee $@

.PHONY: synth equivalence FORCE
synth: $(SYNTH_NETLIST)
equivalence: $(EQUIV_DIR)/result.txt
FORCE:

# simulation for the checks in scripts/checks.mk, four-state from X, cells without timing
CHECK_THREADS ?= 4
CHECK_CPUS ?= 11-14
CHECK_TIMEOUT ?= 1800
CHECK_PIN = timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS)
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# $(call simulate,TOP,ARGUMENTS): exits non-zero on the bench's $error or a crash
simulate = $(CHECK_PIN) poppy sim --top $(1) -nospecify --threads $(CHECK_THREADS) --seed 1 $(2)

# $(call simulate_window,TOP,ARGUMENTS,SCOPE,FROM_NS,TO_NS,SAIF): net activity of SCOPE between the two times
# the run is cut at TO_NS, which makes the exit 1, so its status must show no error and the time-out
simulate_window = $(CHECK_PIN) poppy sim --top $(1) -nospecify --threads $(CHECK_THREADS) --seed 1 $(2) \
  --activity $(6) --activity-scope $(3) --activity-from $$(( $(4) * 1000 )) -timeout $$(( $(5) * 1000 )) \
  --status $(6).status --status-ended; \
  grep -qx 'stopped 0' $(6).status && grep -q '^timeout ' $(6).status || { echo "run not cut cleanly at $(5) ns:"; cat $(6).status; exit 1; }
