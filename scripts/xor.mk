# layer-by-layer XOR of the release 2.1 and release 2.2 GDS, where only Metal1 to Metal5 and Via1 to Via4 may differ
GDS_XOR = build/gds_xor
GDS_BEFORE ?= $(FLOW_DIR)/final/$(DESIGN).gds
GDS_AFTER ?= $(ECO_FLOW_DIR)/final/$(DESIGN).gds

# $(call gds_xor,BEFORE,AFTER,TABLE)
gds_xor = $(CHECK_PIN) $(PYTHON_EXE) scripts/gds_xor.py --threads $(CHECK_THREADS) $(1) $(2) --table $(3)

.PHONY: gds-xor gds-xor-passes gds-xor-fails
gds-xor:
	@mkdir -p $(GDS_XOR)
	$(call gds_xor,$(GDS_BEFORE),$(GDS_AFTER),$(GDS_XOR)/xor.txt)

# release 2.1 against itself and against a copy with one Metal3 shape moved
# shapes move by 2 um, because a move of a few nm along a wire can stay under the via pads at its ends
gds-xor-passes:
	@rm -rf $(GDS_XOR)/passes && mkdir -p $(GDS_XOR)/passes
	$(call gds_xor,$(GDS_BEFORE),$(GDS_BEFORE),$(GDS_XOR)/passes/same.txt)
	@grep -qx "GDS XOR PASS: no difference on any layer" $(GDS_XOR)/passes/same.txt || { echo "gds_xor: the XOR of a file with itself is not empty"; exit 1; }
	$(PYTHON_EXE) scripts/move_shape.py $(GDS_BEFORE) $(GDS_XOR)/passes/metal3.gds --layer 30 --datatype 0 --step 2000
	$(call gds_xor,$(GDS_BEFORE),$(GDS_XOR)/passes/metal3.gds,$(GDS_XOR)/passes/metal3.txt)
	@grep -qx "GDS XOR PASS: differences on Metal3.drawing 30/0 only" $(GDS_XOR)/passes/metal3.txt || { echo "gds_xor: the moved Metal3 shape is not the only difference"; exit 1; }
	@rm $(GDS_XOR)/passes/metal3.gds

# a square added on GatPoly, a TopMetal1 shape moved, a missing and a cut file
gds-xor-fails:
	@rm -rf $(GDS_XOR)/fails && mkdir -p $(GDS_XOR)/fails
	$(PYTHON_EXE) scripts/move_shape.py $(GDS_BEFORE) $(GDS_XOR)/fails/gatpoly.gds --layer 5 --datatype 0 --add
	$(call expect_failure,gds_xor,$(call gds_xor,$(GDS_BEFORE),$(GDS_XOR)/fails/gatpoly.gds,$(GDS_XOR)/fails/gatpoly.txt),$(GDS_XOR)/fails/gatpoly.log,^FAIL GatPoly.drawing 5/0 differs outside Metal1 to Metal5 and Via1 to Via4)
	$(PYTHON_EXE) scripts/move_shape.py $(GDS_BEFORE) $(GDS_XOR)/fails/topmetal1.gds --layer 126 --datatype 0 --step 2000
	$(call expect_failure,gds_xor,$(call gds_xor,$(GDS_BEFORE),$(GDS_XOR)/fails/topmetal1.gds,$(GDS_XOR)/fails/topmetal1.txt),$(GDS_XOR)/fails/topmetal1.log,^FAIL TopMetal1.drawing 126/0 differs outside Metal1 to Metal5 and Via1 to Via4)
	$(call expect_failure,gds_xor,$(call gds_xor,$(GDS_BEFORE),$(GDS_XOR)/fails/none.gds,$(GDS_XOR)/fails/none.txt),$(GDS_XOR)/fails/none.log,^FAIL cannot read .*none.gds)
	head -c 1000000 $(GDS_BEFORE) > $(GDS_XOR)/fails/cut.gds
	$(call expect_failure,gds_xor,$(call gds_xor,$(GDS_BEFORE),$(GDS_XOR)/fails/cut.gds,$(GDS_XOR)/fails/cut.txt),$(GDS_XOR)/fails/cut.log,^FAIL cannot read .*cut.gds)
	@rm $(GDS_XOR)/fails/gatpoly.gds $(GDS_XOR)/fails/topmetal1.gds $(GDS_XOR)/fails/cut.gds
	@echo "the GDS XOR failed on every bad input"
