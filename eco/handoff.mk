# hand-off of release 2.2: the rules of flow/handoff.mk on the change's final views, which are taken as they are
# so that no stage of either flow folder runs again; make eco-layout writes them
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ECO_HANDOFF_CASES = $(ECO_HANDOFF_DIR)/checks/cases

# the abstract must keep the boundary of release 2.1
.PHONY: eco-handoff eco-handoff-fail
eco-handoff: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/spares.tsv flow/handoff_compare_lef.py
	@for view in $(ECO_VIEWS); do test -s $$view || { echo "FAIL $$view is missing, make eco-layout writes it"; exit 1; }; done
	$(ECO_MAKE) HANDOFF_DIR=$(ECO_HANDOFF_DIR) handoff
	$(call handoff_check,$(ECO_HANDOFF_DIR)/checks/boundary.txt,$(PYTHON) flow/handoff_compare_lef.py $(HANDOFF_DIR)/$(DESIGN).lef $(ECO_HANDOFF_DIR)/$(DESIGN).lef)

# the comparison must refuse the abstract of release 2.2 with frame_valid moved 2 um along its edge, and the spare
# check the table of release 2.1 against the layout of release 2.2
eco-handoff-fail: eco-handoff
	@mkdir -p $(ECO_HANDOFF_CASES)
	tclsh flow/handoff_damage.tcl move_pin $(ECO_HANDOFF_DIR)/$(DESIGN).lef $(ECO_HANDOFF_CASES)/moved_pin.lef
	$(call expect_failure,handoff_compare_lef,$(PYTHON) flow/handoff_compare_lef.py $(HANDOFF_DIR)/$(DESIGN).lef $(ECO_HANDOFF_CASES)/moved_pin.lef,$(ECO_HANDOFF_CASES)/moved_pin.log,^FAIL pin frame_valid: .*new shapes Metal3)
	$(call expect_failure,handoff_check_spares,$(PYTHON) flow/handoff_check_spares.py $(HANDOFF_DIR)/spares.tsv $(ECO_FLOW_DIR)/final/$(DESIGN).def,$(ECO_HANDOFF_CASES)/stale_spares.log,^FAIL b11: used cells none in the table)
