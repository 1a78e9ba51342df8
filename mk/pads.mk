# Pad map and its check against the integration notes

PAD_MAP_DB ?= $(BUILD)/3_place.odb
PAD_CHECK := $(BUILD)/pad_map
PAD_MAP_TITLE := $(if $(filter lanes8,$(PART)),Eight-lane pad map,Pad map)

.PHONY: pad-map-csv check-pad-map check-pad-map-fault

pad-map-csv: $(BUILD)/views/pad_map.csv

# Pad map of the final layout
$(BUILD)/views/pad_map.csv: $(FINAL_GDS) scripts/pad_map.tcl
	@mkdir -p $(BUILD)/views $(LOGS)
	@PAD_MAP_DB=$(BUILD)/6_final.odb PAD_MAP_CSV=$@ $(OPENROAD) scripts/pad_map.tcl > $(LOGS)/pad_map.log 2>&1; \
		status=$$?; grep -E "pad_map:|Error" $(LOGS)/pad_map.log; exit $$status

# Side, order, net, cell and bond pad centre of every placed pad against the table in doc/integration.rst
check-pad-map: $(PAD_MAP_DB)
	@mkdir -p $(PAD_CHECK)
	@rm -f $(PAD_CHECK)/pad_map.csv
	@PAD_MAP_DB=$(PAD_MAP_DB) PAD_MAP_CSV=$(PAD_CHECK)/pad_map.csv $(OPENROAD) scripts/pad_map.tcl \
		> $(PAD_CHECK)/pad_map.log 2>&1; status=$$?; grep -E "pad_map:|Error" $(PAD_CHECK)/pad_map.log; exit $$status
	python3 scripts/check_pad_map.py $(PAD_CHECK)/pad_map.csv doc/integration.rst "$(PAD_MAP_TITLE)"

# The check must reject swapped pads, an unreadable table and a missing database
check-pad-map-fault: $(PAD_MAP_DB)
	@mkdir -p $(PAD_CHECK)
	@rm -f $(PAD_CHECK)/swapped.odb $(PAD_CHECK)/swapped.csv
	@PAD_MAP_DB=$(PAD_MAP_DB) PAD_MAP_FAULT_DB=$(PAD_CHECK)/swapped.odb $(OPENROAD) tests/pad_map_fault.tcl \
		> $(PAD_CHECK)/pad_map_fault.log 2>&1; status=$$?; grep -E "pad_map_fault:|Error" $(PAD_CHECK)/pad_map_fault.log; \
		exit $$status
	@PAD_MAP_DB=$(PAD_CHECK)/swapped.odb PAD_MAP_CSV=$(PAD_CHECK)/swapped.csv $(OPENROAD) scripts/pad_map.tcl \
		> $(PAD_CHECK)/pad_map_swapped.log 2>&1 || { \
		cat $(PAD_CHECK)/pad_map_swapped.log; echo "check-pad-map-fault: FAIL, no pad map of the swapped pads"; exit 1; }
	@if python3 scripts/check_pad_map.py $(PAD_CHECK)/swapped.csv doc/integration.rst "$(PAD_MAP_TITLE)" > $(PAD_CHECK)/swapped.out; then \
		cat $(PAD_CHECK)/swapped.out; echo "check-pad-map-fault: FAIL, the check passed swapped pads"; exit 1; fi
	@cat $(PAD_CHECK)/swapped.out
	@grep -q "net: layout core_clk, table adc_clk" $(PAD_CHECK)/swapped.out && \
		grep -q "net: layout adc_clk, table core_clk" $(PAD_CHECK)/swapped.out && \
		[ $$(grep -c "^check_pad_map: pad " $(PAD_CHECK)/swapped.out) -eq 2 ] || { \
		echo "check-pad-map-fault: FAIL, the check did not report the two swapped pads alone"; exit 1; }
	@echo "check-pad-map-fault: the check caught the swapped pads"

# Replace the x coordinate of pad 1 with a letter in a copy of the table
	@sed '/^\.\. csv-table:: $(PAD_MAP_TITLE)/,/^[^ ]/ s/^\(   1, [a-z]*, [^,]*, [^,]*, \)[0-9.]*,/\1x,/' doc/integration.rst \
		> $(PAD_CHECK)/unreadable.rst
	@grep -q "^   1, .*, x," $(PAD_CHECK)/unreadable.rst || { \
		echo "check-pad-map-fault: FAIL, pad 1 of the table has no x coordinate to replace"; exit 1; }
	@if python3 scripts/check_pad_map.py $(PAD_CHECK)/swapped.csv $(PAD_CHECK)/unreadable.rst "$(PAD_MAP_TITLE)" \
		> $(PAD_CHECK)/unreadable.out; then \
		cat $(PAD_CHECK)/unreadable.out; echo "check-pad-map-fault: FAIL, the check read a row without a number"; exit 1; fi
	@cat $(PAD_CHECK)/unreadable.out
	@grep -q "cannot read x_um from 'x'" $(PAD_CHECK)/unreadable.out || { \
		echo "check-pad-map-fault: FAIL, the check failed but not on the spoilt row"; exit 1; }
	@echo "check-pad-map-fault: the check rejected the unreadable table"

# Point the pad map at a database that does not exist
	@rm -f $(PAD_CHECK)/missing.odb
	@if PAD_MAP_DB=$(PAD_CHECK)/missing.odb PAD_MAP_CSV=$(PAD_CHECK)/missing.csv $(OPENROAD) scripts/pad_map.tcl \
		> $(PAD_CHECK)/pad_map_missing.log 2>&1; then \
		echo "check-pad-map-fault: FAIL, the pad map passed a missing database"; exit 1; fi
	@grep -E "pad_map: FAIL" $(PAD_CHECK)/pad_map_missing.log || { \
		echo "check-pad-map-fault: FAIL, the pad map failed but not on the missing database"; exit 1; }
	@echo "check-pad-map-fault: PASS, the check caught the swapped pads, the unreadable table and the missing database"
