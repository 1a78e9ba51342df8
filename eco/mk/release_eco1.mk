# Release 1.1: the eco1 change on the final database of release 1.0

ECO1 := build/pdet_eco1
ECO1_BASE := build/pdet
ECO1_LOGS := $(ECO1)/logs
ECO1_MODES := func capture bist shift tap
ECO1_SOURCES := eco/eco1/apply.sh eco/eco1/rtl.patch eco/eco1/test.patch design.json $(RTL) \
	$(sort $(wildcard tb/*)) $(sort $(wildcard tests/sims/*))

# Keep one key file per stage of the change, as the base stages do, under names of their own, since the own checks
# parse the Makefile with BUILD set to this folder
define eco1_key
$(shell mkdir -p $(ECO1); key=$$(cat $(2) | sha1sum | cut -c1-16); \
	[ "$$(cat $(ECO1)/eco1_$(1).key 2>/dev/null)" = "$$key" ] || echo "$$key" > $(ECO1)/eco1_$(1).key)
endef
$(call eco1_key,src,$(ECO1_SOURCES))
$(call eco1_key,synth,flow/setup.tcl flow/synth.tcl eco/eco1/apply.sh eco/eco1/rtl.patch design.json $(RTL))
$(call eco1_key,logic,flow/setup.tcl flow/libraries.tcl flow/eco1/changed.py flow/eco1/logic.tcl)
$(call eco1_key,spares,flow/setup.tcl flow/libraries.tcl flow/eco1/place.tcl flow/eco1/spares.tcl)
$(call eco1_key,route,flow/setup.tcl flow/libraries.tcl flow/eco1/route.tcl)
$(call eco1_key,antenna,flow/setup.tcl flow/libraries.tcl flow/eco1/place.tcl flow/eco1/antenna.tcl)
$(call eco1_key,timing,flow/setup.tcl flow/eco1/timing.tcl $(FILL_EXTRACT) $(SDC))
$(call eco1_key,finish,flow/setup.tcl flow/libraries.tcl flow/eco1/finish.tcl scripts/stream_gds.py scripts/fill_frontend.py)

# Leave the rules out when the own checks parse the Makefile with BUILD set to this folder, where the base stages'
# rules name the same files
ifneq ($(abspath $(BUILD)),$(abspath $(ECO1)))

.PHONY: eco1 eco1-src spare-map

eco1: $(ECO1)/6_final.gds
eco1-src: $(ECO1)/src/design.json

# Apply the RTL and test patches to a copy of the frozen sources
$(ECO1)/src/design.json: $(ECO1)/eco1_src.key
	bash eco/eco1/apply.sh $(ECO1)/src

# Synthesize again only when the patched RTL changes, not when the copied testbench does
$(ECO1)/1_synth.v: $(ECO1)/eco1_synth.key | $(ECO1)/src/design.json
	@mkdir -p $(ECO1_LOGS)
	@echo "eco1: synthesizing the patched RTL, log in $(ECO1_LOGS)/1_synth.log"
	SOURCES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO1)/src/design.json"))["files"]))')" \
		BUILD=$(ECO1) yosys -q -l $(ECO1_LOGS)/1_synth.log -c flow/synth.tcl
	@cat $(ECO1)/reports/synth_units.txt

# Copy the fan-in cones of the changed registers into the frozen database
$(ECO1)/7_1_logic.odb: $(ECO1_BASE)/6_final.gds $(ECO1)/1_synth.v $(ECO1)/eco1_logic.key
	@mkdir -p $(ECO1_LOGS) $(ECO1)/reports
	@echo "eco1: changed registers, log in $(ECO1_LOGS)/7_1_changed.log"
	BASE_NETLIST=$(ECO1_BASE)/1_synth.v NEW_NETLIST=$(ECO1)/1_synth.v CHANGED=$(ECO1)/reports/changed_registers.txt \
		python3 flow/eco1/changed.py > $(ECO1_LOGS)/7_1_changed.log 2>&1 || { tail -n 5 $(ECO1_LOGS)/7_1_changed.log; exit 1; }
	@grep -E "^changed:" $(ECO1_LOGS)/7_1_changed.log
	@echo "eco1: logic change, log in $(ECO1_LOGS)/7_1_logic.log"
	FROM_DB=$(ECO1_BASE)/6_final.odb TO_DB=$@ NEW_NETLIST=$(ECO1)/1_synth.v CHANGED=$(ECO1)/reports/changed_registers.txt \
		REPORT=$(ECO1)/reports/logic.txt BUILD=$(ECO1) $(OPENROAD) -log $(ECO1_LOGS)/7_1_logic.log flow/eco1/logic.tcl > /dev/null
	@grep -E "^eco1_logic:" $(ECO1_LOGS)/7_1_logic.log

# Place the change and the spare clusters in filler space
$(ECO1)/7_2_spares.odb: $(ECO1)/7_1_logic.odb $(ECO1)/eco1_spares.key
	@echo "eco1: spare cells, log in $(ECO1_LOGS)/7_2_spares.log"
	FROM_DB=$< TO_DB=$@ REPORT=$(ECO1)/reports/spares.txt DISPLACED=$(ECO1)/reports/displaced_fillers.txt BUILD=$(ECO1) \
		$(OPENROAD) -log $(ECO1_LOGS)/7_2_spares.log flow/eco1/spares.tcl > /dev/null
	@grep -E "^eco1_spares:" $(ECO1_LOGS)/7_2_spares.log

$(ECO1)/7_3_route.odb: $(ECO1)/7_2_spares.odb $(ECO1)/eco1_route.key
	@echo "eco1: routing the changed nets, log in $(ECO1_LOGS)/7_3_route.log"
	FROM_DB=$< START_DB=$(ECO1_BASE)/6_final.odb TO_DB=$@ BUILD=$(ECO1) \
		$(OPENROAD) -log $(ECO1_LOGS)/7_3_route.log flow/eco1/route.tcl > /dev/null
	@grep -E "^eco1_route:" $(ECO1_LOGS)/7_3_route.log; grep -E "^\[INFO DRT-0267\]" $(ECO1_LOGS)/7_3_route.log | tail -n 1

# Mend antenna breaks with diodes in filler space, in a session of its own
$(ECO1)/7_3_antenna.odb: $(ECO1)/7_3_route.odb $(ECO1)/eco1_antenna.key
	@echo "eco1: antenna repair, log in $(ECO1_LOGS)/7_3_antenna.log"
	FROM_DB=$< TO_DB=$@ BUILD=$(ECO1) $(OPENROAD) -log $(ECO1_LOGS)/7_3_antenna.log flow/eco1/antenna.tcl > /dev/null
	@grep -E "^eco1_antenna:" $(ECO1_LOGS)/7_3_antenna.log

# Time every mode on the extraction with the trial fill grounded, as the base ECO stages do
$(ECO1)/7_4_timing.done: $(ECO1)/7_3_antenna.odb $(ECO1)/eco1_timing.key
	@echo "eco1: extracting 7_3_antenna.odb with its fill, log in $(ECO1)/timing/fill_extract.log"
	@mkdir -p $(ECO1)/timing
	@bash scripts/fill_extract.sh $(ECO1) 7_3_antenna $(ECO1)/timing > $(ECO1)/timing/fill_extract.log 2>&1 || { \
		tail -n 3 $(ECO1)/timing/fill_extract.log; echo "eco1: FAIL, no extraction of 7_3_antenna.odb"; exit 1; }
	@for mode in $(ECO1_MODES); do for corner in slow fast; do \
		spef=$(ECO1)/timing/signoff/parasitics/$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
		MODE=$$mode CORNER=$$corner FROM_DB=$(ECO1)/7_3_antenna.odb SPEF=$$spef BUILD=$(ECO1) \
			$(OPENROAD) -log $(ECO1_LOGS)/7_4_timing_$${mode}_$$corner.log flow/eco1/timing.tcl > /dev/null; status=$$?; \
		grep -E "^eco1_timing:" $(ECO1_LOGS)/7_4_timing_$${mode}_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done; done
	@touch $@

$(ECO1)/6_final.gds: $(ECO1)/7_4_timing.done $(ECO1)/eco1_finish.key
	@echo "eco1: finishing, log in $(ECO1_LOGS)/7_5_finish.log"
	FROM_DB=$(ECO1)/7_3_antenna.odb BUILD=$(ECO1) $(OPENROAD) -log $(ECO1_LOGS)/7_5_finish.log flow/eco1/finish.tcl > /dev/null
	@grep -E "^eco1_finish:" $(ECO1_LOGS)/7_5_finish.log
	@mkdir -p $(ECO1)/reports
	cp $(ECO1_BASE)/reports/scan_chains.txt $(ECO1)/reports/scan_chains.txt
	PDK=ihp-sg13g2 KLAYOUT_PATH=$$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r scripts/stream_gds.py -rd build=$(ECO1) > $(ECO1_LOGS)/7_5_stream.log 2>&1
	@grep -E "^stream_gds:" $(ECO1_LOGS)/7_5_stream.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r scripts/fill_frontend.py -rd input=$(ECO1)/6_final.gds -rd output=$(ECO1)/6_final.gds \
		> $(ECO1_LOGS)/7_5_fill.log 2>&1
	@grep -E "^fill_frontend:" $(ECO1_LOGS)/7_5_fill.log

# Picture of the spare clusters for the run record
spare-map: $(ECO1)/6_final.gds
	$$PYTHON_EXE scripts/spare_map.py $(ECO1)/6_final.def $(ECO1)/reports/spares.txt runs/pdet_eco1_spares.png

endif
