# not included by the Makefile: the RTL of release 3.0 against release 2.2's patch, which runs at commit 16d054e
# (make fold-check fold-check-fails there), since later RTL holds the repairs of release 3.1
# the RTL against release 2.2, whose function was a patch on the RTL of release 2.1
FOLD_COMMIT = fb3826f
FOLD_PATCH = eco/rtl.patch
FOLD_DIR = build/fold

.PHONY: fold-check fold-check-fails
fold-check:
	scripts/fold_compare.sh $(FOLD_COMMIT) $(FOLD_PATCH) rtl $(FOLD_DIR)/reference

# a copy of rtl/ with one reset value changed, one with a file more, and release 2.1, which has no patch
fold-check-fails:
	@rm -rf $(FOLD_DIR)/cases && mkdir -p $(FOLD_DIR)/cases/changed $(FOLD_DIR)/cases/extra
	cp -r rtl $(FOLD_DIR)/cases/changed && cp -r rtl $(FOLD_DIR)/cases/extra
	sed -i 's/dropped <= 1.b0;/dropped <= 1'"'"'b1;/' $(FOLD_DIR)/cases/changed/rtl/pcl_regs.sv
	@! cmp -s rtl/pcl_regs.sv $(FOLD_DIR)/cases/changed/rtl/pcl_regs.sv || { echo "the changed copy equals rtl/pcl_regs.sv"; exit 1; }
	cp rtl/pcl_clock_gate.sv $(FOLD_DIR)/cases/extra/rtl/pcl_spare.sv
	$(call expect_failure,fold_compare,scripts/fold_compare.sh $(FOLD_COMMIT) $(FOLD_PATCH) $(FOLD_DIR)/cases/changed/rtl $(FOLD_DIR)/cases/changed/reference,$(FOLD_DIR)/cases/changed.log,^FAIL .* differs from the RTL of)
	$(call expect_failure,fold_compare,scripts/fold_compare.sh $(FOLD_COMMIT) $(FOLD_PATCH) $(FOLD_DIR)/cases/extra/rtl $(FOLD_DIR)/cases/extra/reference,$(FOLD_DIR)/cases/extra.log,^Only in .*pcl_spare.sv)
	$(call expect_failure,fold_compare,scripts/fold_compare.sh 4c41ed0 $(FOLD_PATCH) rtl $(FOLD_DIR)/cases/older,$(FOLD_DIR)/cases/older.log,did not match any files)
	@echo "the fold comparison failed on every bad input"
