# Scan-enable and MISO timing of the final layout

IO_CORNERS := slow typ fast
IO_DB ?= $(BUILD)/6_final.odb
IO_LOGS := $(BUILD)/checks/io

# The sign-off's extraction of the layout, or the views' copy of it. CORNER stands for the corner's full name, and
# IO_PARASITICS=placement estimates the wires of a placed database instead.
IO_SIGNOFF_OUT = $(if $(filter command line environment,$(origin SIGNOFF_OUT)),$(SIGNOFF_OUT),build/signoff/$(notdir $(BUILD)))
IO_PARASITICS ?= $(IO_SIGNOFF_OUT)/parasitics/CORNER.spef $(BUILD)/views/pdet_chip_CORNER.spef

.PHONY: check-scan-enable check-scan-enable-fault check-miso-path check-miso-path-fault check-io

# Run an own check at every corner, print its summary line for each and judge them together
define io_corners
	@mkdir -p $(IO_LOGS)
	@failed=""; for corner in $(IO_CORNERS); do \
		log=$(IO_LOGS)/$(2)_$$corner.log; passed=1; \
		CORNER=$$corner LAYOUT_DB=$(IO_DB) PARASITICS="$(IO_PARASITICS)" $(OPENROAD) -log $$log scripts/$(2).tcl \
			> $(IO_LOGS)/$(2)_$$corner.out 2>&1 || passed=0; \
		grep -m 1 -E "^$(2): $$corner corner(,| FAIL)" $$log || { grep -E "^Error|ERROR" $(IO_LOGS)/$(2)_$$corner.out; \
			echo "$(1): no summary at the $$corner corner, see $$log"; passed=0; }; \
		grep -qE "^$(2): $$corner corner PASS$$" $$log || passed=0; \
		[ $$passed -eq 1 ] || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL at the corners$$failed, $(IO_DB)"; exit 1; fi; \
	echo "$(1): PASS at the corners $(IO_CORNERS), $(IO_DB)"
endef

# adc_frame to every SE and TE pin against the scan window, 10 ns to 20 ns after a core_clk edge and 40 ns to the next
check-scan-enable:
	$(call io_corners,check-scan-enable,scan_enable_check)

# The MISO register to the spi_miso pin from the mean clock arrival, at most 6.7 ns
check-miso-path:
	$(call io_corners,check-miso-path,miso_path_check)

# The check must fail setup at one of the moved pins in a copy of the layout whose scan_en trunk is taken down to
# sg13g2_buf_1 with every SCE pin on it. Both copies are timed on placement parasitics, since the extraction no longer
# fits the damaged one, and the undamaged copy must pass on them.
check-scan-enable-fault:
	@mkdir -p $(IO_LOGS)
	@echo "check-scan-enable-fault: damaging a copy of $(IO_DB)"
	@FROM_DB=$(IO_DB) FAULT_DB=$(IO_LOGS)/scan_enable_fault.odb FAULT_PINS=$(IO_LOGS)/scan_enable_fault_pins.txt \
		$(OPENROAD) -log $(IO_LOGS)/scan_enable_fault.log tests/scan_enable_fault.tcl > $(IO_LOGS)/scan_enable_fault.out 2>&1 \
		|| { grep -E "^Error|ERROR" $(IO_LOGS)/scan_enable_fault.out; echo "check-scan-enable-fault: FAIL, no damaged copy"; exit 1; }
	@grep -E "^scan_enable_fault:" $(IO_LOGS)/scan_enable_fault.log
	@echo "check-scan-enable-fault: timing the undamaged copy on placement parasitics"
	@CORNER=slow LAYOUT_DB=$(IO_DB) PARASITICS=placement $(OPENROAD) -log $(IO_LOGS)/scan_enable_fault_base.log \
		scripts/scan_enable_check.tcl > /dev/null 2>&1; status=$$?; \
	grep -m 1 -E "^scan_enable_check: slow corner(,| FAIL)" $(IO_LOGS)/scan_enable_fault_base.log; \
	[ $$status -eq 0 ] || { echo "check-scan-enable-fault: FAIL, the undamaged copy fails on placement parasitics"; exit 1; }
	@echo "check-scan-enable-fault: timing the damaged copy on placement parasitics"
	@if CORNER=slow LAYOUT_DB=$(IO_LOGS)/scan_enable_fault.odb PARASITICS=placement $(OPENROAD) \
		-log $(IO_LOGS)/scan_enable_fault_check.log scripts/scan_enable_check.tcl > /dev/null 2>&1; then \
		echo "check-scan-enable-fault: FAIL, the check passed the damaged scan_en trunk"; exit 1; fi
	@grep -E "^scan_enable_check: slow corner(,| FAIL)" $(IO_LOGS)/scan_enable_fault_check.log
	@pin=$$(sed -n 's/^scan_enable_check: slow corner, .* setup margin -[0-9.]* ns at \([^ ]*\), hold margin .*/\1/p' \
		$(IO_LOGS)/scan_enable_fault_check.log); \
	[ -n "$$pin" ] && grep -qxF "$$pin" $(IO_LOGS)/scan_enable_fault_pins.txt || { \
		echo "check-scan-enable-fault: FAIL, the check failed for another reason than setup at a moved pin"; exit 1; }; \
	echo "check-scan-enable-fault: PASS, the check caught the damaged trunk at $$pin"

# The check must fail a copy of the layout whose MISO register is moved to the far corner of the core and whose
# buffers to the pad are taken down to sg13g2_buf_1, on placement parasitics as above
check-miso-path-fault:
	@mkdir -p $(IO_LOGS)
	@echo "check-miso-path-fault: damaging a copy of $(IO_DB)"
	@FROM_DB=$(IO_DB) FAULT_DB=$(IO_LOGS)/miso_path_fault.odb $(OPENROAD) -log $(IO_LOGS)/miso_path_fault.log \
		tests/miso_path_fault.tcl > $(IO_LOGS)/miso_path_fault.out 2>&1 || { \
		grep -E "^Error|ERROR" $(IO_LOGS)/miso_path_fault.out; echo "check-miso-path-fault: FAIL, no damaged copy"; exit 1; }
	@grep -E "^miso_path_fault:" $(IO_LOGS)/miso_path_fault.log
	@echo "check-miso-path-fault: timing the undamaged copy on placement parasitics"
	@CORNER=slow LAYOUT_DB=$(IO_DB) PARASITICS=placement $(OPENROAD) -log $(IO_LOGS)/miso_path_fault_base.log \
		scripts/miso_path_check.tcl > /dev/null 2>&1; status=$$?; \
	grep -m 1 -E "^miso_path_check: slow corner(,| FAIL)" $(IO_LOGS)/miso_path_fault_base.log; \
	[ $$status -eq 0 ] || { echo "check-miso-path-fault: FAIL, the undamaged copy fails on placement parasitics"; exit 1; }
	@echo "check-miso-path-fault: timing the damaged copy on placement parasitics"
	@if CORNER=slow LAYOUT_DB=$(IO_LOGS)/miso_path_fault.odb PARASITICS=placement $(OPENROAD) \
		-log $(IO_LOGS)/miso_path_fault_check.log scripts/miso_path_check.tcl > /dev/null 2>&1; then \
		echo "check-miso-path-fault: FAIL, the check passed the distant MISO register"; exit 1; fi
	@grep -E "^miso_path_check: slow corner(,| FAIL)" $(IO_LOGS)/miso_path_fault_check.log
	@register=$$(sed -n 's/^miso_path_fault: \([^ ]*\) moved from .*/\1/p' $(IO_LOGS)/miso_path_fault.log); \
	[ -n "$$register" ] && grep -E "^miso_path_check: slow corner, " $(IO_LOGS)/miso_path_fault_check.log | \
		grep -qF ", register $$register at " && \
		grep -qE "^miso_path_check: slow corner FAIL, the MISO path takes [0-9.]+ ns, over" $(IO_LOGS)/miso_path_fault_check.log || { \
		echo "check-miso-path-fault: FAIL, the check failed for another reason than the moved register's path"; exit 1; }; \
	echo "check-miso-path-fault: PASS, the check caught the path from the moved $$register"

check-io: check-scan-enable check-scan-enable-fault check-miso-path check-miso-path-fault
