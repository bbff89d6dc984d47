# not included by the Makefile: the standard layout of release 3.0 against release 2.3's, which runs at commit 16d054e
# (make release-2-3-compare release-2-3-compare-fails there), since later layouts hold the repairs of release 3.1
# the final views against release 2.3, built again from its own commit
RELEASE_2_3_COMMIT = 62fd005
RELEASE_2_3 = build/release_2_3
RELEASE_2_3_FINAL = $(RELEASE_2_3)/source/build/flow/final
RELEASE_2_3_CHECKS = $(CHECKS)/release_2_3

$(RELEASE_2_3)/source/Makefile:
	@rm -rf $(RELEASE_2_3)/source $(RELEASE_2_3)/source.new && mkdir -p $(RELEASE_2_3)/source.new
	set -o pipefail; git archive $(RELEASE_2_3_COMMIT) | tar -x -C $(RELEASE_2_3)/source.new
	@mv $(RELEASE_2_3)/source.new $(RELEASE_2_3)/source

# the release's own flow makes its GDS on the cores of this run. MAKEFLAGS is dropped so that no other variable of
# this run reaches it, and the build is made again only when its GDS is missing because the commit never changes.
$(RELEASE_2_3_FINAL)/$(DESIGN).gds: | $(RELEASE_2_3)/source/Makefile
	$(call check_step,release_2_3_build,env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(RELEASE_2_3)/source gds FLOW_DIR=build/flow THREADS=$(THREADS) CPUS=$(CPUS),$(RELEASE_2_3_CHECKS)/build.log)

.PHONY: release-2-3-compare release-2-3-compare-fails
release-2-3-compare: $(RELEASE_2_3_FINAL)/$(DESIGN).gds $(FLOW_DIR)/final/$(DESIGN).gds
	$(call check_step,release_2_3_compare,$(CHECK_PIN) $(PYTHON_EXE) scripts/compare_layouts.py $(RELEASE_2_3_FINAL) $(FLOW_DIR)/final,$(RELEASE_2_3_CHECKS)/compare.log)
	@cat $(RELEASE_2_3_CHECKS)/compare.log
	@grep -qx "LAYOUTS EQUAL" $(RELEASE_2_3_CHECKS)/compare.log || { echo "the layout differs from release 2.3"; exit 1; }

# the comparison with release 2.3 on this layout with one DEF cell moved
release-2-3-compare-fails: $(RELEASE_2_3_FINAL)/$(DESIGN).gds $(FLOW_DIR)/final/$(DESIGN).gds
	@rm -rf $(RELEASE_2_3_CHECKS)/moved_cell && mkdir -p $(RELEASE_2_3_CHECKS)/moved_cell
	ln -s $(abspath $(FINAL_NETLIST)) $(RELEASE_2_3_CHECKS)/moved_cell/$(DESIGN).v
	ln -s $(abspath $(FLOW_DIR)/final/$(DESIGN).gds) $(RELEASE_2_3_CHECKS)/moved_cell/$(DESIGN).gds
	sed -f tests/cases/moved_cell.sed $(FLOW_DIR)/final/$(DESIGN).def > $(RELEASE_2_3_CHECKS)/moved_cell/$(DESIGN).def
	@! cmp -s $(FLOW_DIR)/final/$(DESIGN).def $(RELEASE_2_3_CHECKS)/moved_cell/$(DESIGN).def || { echo "moved_cell.sed changed nothing"; exit 1; }
	$(call expect_failure,release_2_3_compare,$(CHECK_PIN) $(PYTHON_EXE) scripts/compare_layouts.py $(RELEASE_2_3_FINAL) $(RELEASE_2_3_CHECKS)/moved_cell,$(RELEASE_2_3_CHECKS)/moved_cell.log,^DIFFERENT routed DEF)
	@grep -x "LAYOUTS DIFFER" $(RELEASE_2_3_CHECKS)/moved_cell.log || { echo "release_2_3_compare: no LAYOUTS DIFFER on a moved cell"; exit 1; }
