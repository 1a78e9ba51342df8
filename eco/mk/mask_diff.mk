# Mask comparison of release 1.3 against release 1.2

BASE_GDS ?= build/pdet_eco2/6_final.gds
NEW_GDS ?= build/pdet_eco3/6_final.gds
MASK_DIFF_REPORT ?= $(dir $(NEW_GDS))reports/mask_diff.txt
MASK_DIFF_FAULTS := $(dir $(NEW_GDS))checks/mask_diff

# A GDS in the folder that BUILD names is given by its absolute path, which no stage rule matches. There the base
# flow's rule for $(BUILD)/6_final.gds would otherwise try to build the layout from its own stages.
mask_diff_input = $(if $(filter $(abspath $(BUILD))/%,$(abspath $(1))),$(abspath $(1)),$(1))

.PHONY: check-mask-diff check-mask-diff-fault

# Every layer but Metal1 to Metal4 and Via1 to Via3 must be the same in both
check-mask-diff: $(call mask_diff_input,$(BASE_GDS)) $(call mask_diff_input,$(NEW_GDS))
	$$PYTHON_EXE scripts/mask_diff.py $(BASE_GDS) $(NEW_GDS) --report $(MASK_DIFF_REPORT)

# The check must fail a copy of the new GDS with one filler cell moved by a site, and another with one Activ fill
# box moved. Either must fail on a held layer, not on a crash.
check-mask-diff-fault: $(call mask_diff_input,$(BASE_GDS)) $(call mask_diff_input,$(NEW_GDS))
	@mkdir -p $(MASK_DIFF_FAULTS)
	@for fault in filler fill; do \
		echo "check-mask-diff-fault: planting the $$fault fault in a copy of $(NEW_GDS)"; \
		$$PYTHON_EXE scripts/mask_diff.py --plant $$fault $(NEW_GDS) $(MASK_DIFF_FAULTS)/$$fault.gds || exit 1; \
		rm -f $(MASK_DIFF_FAULTS)/$$fault.txt; \
		$$PYTHON_EXE scripts/mask_diff.py $(BASE_GDS) $(MASK_DIFF_FAULTS)/$$fault.gds \
			--report $(MASK_DIFF_FAULTS)/$$fault.txt; status=$$?; \
		expected=$$([ $$fault = fill ] && echo "Activ 1/22" || echo "held layers differ"); \
		if [ $$status -ne 1 ] || ! grep -q "^result FAIL, .*$$expected" $(MASK_DIFF_FAULTS)/$$fault.txt; then \
			echo "check-mask-diff-fault: FAIL, the check did not reject the $$fault fault"; exit 1; fi; \
		rm -f $(MASK_DIFF_FAULTS)/$$fault.gds; \
	done
	@echo "check-mask-diff-fault: PASS, the check caught the moved filler and the moved fill box"
