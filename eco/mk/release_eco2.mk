# Release 1.2: the eco2 power recovery on the final database of release 1.1

ECO2_SLOW_SPEF := signoff/parasitics/slow_1p08V_125C.spef
ECO2_FAST_SPEF := signoff/parasitics/fast_1p32V_m40C.spef

$(call eco2_key,base,flow/setup.tcl flow/fill_timing.tcl scripts/fill_shapes.py $(FILL_EXTRACT))
$(call eco2_key,resize,flow/setup.tcl flow/eco2/load.tcl flow/eco2/clock_net.tcl flow/eco2/resize.tcl constraints/func.sdc \
	constraints/capture.sdc)
$(call eco2_key,judge,flow/setup.tcl flow/eco2/load.tcl flow/eco2/timing.tcl scripts/eco2_timing.sh $(SDC))
$(call eco2_key,route,flow/setup.tcl flow/libraries.tcl flow/eco1/place.tcl flow/eco2/place.tcl flow/eco2/route.tcl)
$(call eco2_key,antenna,flow/setup.tcl flow/libraries.tcl flow/eco1/place.tcl flow/eco2/place.tcl flow/eco2/antenna.tcl)
$(call eco2_key,timing,flow/setup.tcl flow/eco2/load.tcl flow/eco2/timing.tcl scripts/eco2_timing.sh $(FILL_EXTRACT) $(SDC))
$(call eco2_key,repair,flow/setup.tcl flow/eco2/load.tcl flow/eco1/place.tcl flow/eco2/place.tcl flow/eco2/repair.tcl \
	scripts/eco2_timing.sh $(FILL_EXTRACT) $(SDC))
$(call eco2_key,finish,flow/setup.tcl flow/libraries.tcl flow/eco1/finish.tcl scripts/stream_gds.py scripts/fill_frontend.py)

ifneq ($(abspath $(BUILD)),$(abspath $(ECO2)))

.PHONY: eco2 power-breakdown resize-map

eco2: $(ECO2)/6_final.gds

# Extract release 1.1's final layout with its fill on the ground net at the slow corner, and without it at the fast
# corner, which the resizing is timed on
$(ECO2)/base/done: $(ECO2_BASE)/6_final.gds $(ECO2)/eco2_base.key
	@mkdir -p $(ECO2)/base $(ECO2_LOGS)
	@echo "eco2: extracting release 1.1 with its fill, logs in $(ECO2)/base"
	$$PYTHON_EXE scripts/fill_shapes.py $(ECO2_BASE)/6_final.gds $(ECO2)/base/fill_shapes.txt
	ln -sfn ../pdet_eco1/6_final.odb $(ECO2)/base.odb
	BUILD=$(ECO2) FILL_FROM=base FILL_TO=base_fill FILL_SHAPES=$(ECO2)/base/fill_shapes.txt \
		$(OPENROAD) -log $(ECO2)/base/fill_timing.log flow/fill_timing.tcl > /dev/null
	@grep -E "^fill_timing:" $(ECO2)/base/fill_timing.log
	signoff run signoff/pdet.toml --only parasitics -D build=$(ECO2) -D final=base_fill --out $(ECO2)/base/signoff \
		-j $(THREADS) > $(ECO2)/base/signoff.log 2>&1 & filled=$$!; \
	signoff run signoff/pdet.toml --only parasitics -D build=$(ECO2) -D final=base --out $(ECO2)/base/plain \
		-j $(THREADS) > $(ECO2)/base/plain.log 2>&1; plain=$$?; wait $$filled; \
	test -s $(ECO2)/base/$(ECO2_SLOW_SPEF) && test -s $(ECO2)/base/plain/parasitics/fast_1p32V_m40C.spef || { \
		echo "eco2: FAIL, no extraction of release 1.1"; exit 1; }
	cp $(ECO2)/base/plain/parasitics/fast_1p32V_m40C.spef $(ECO2)/base/$(ECO2_FAST_SPEF)
	rm -f $(ECO2)/base_fill.odb
	@touch $@

# Resize the clock leaves and dummy loads in functional mode, then the logic and the revision bit in capture mode,
# each on release 1.1's extraction
$(ECO2)/7_1_resize.odb: $(ECO2)/base/done $(ECO2)/1_synth.v $(ECO2)/eco2_resize.key
	@mkdir -p $(ECO2)/reports
	@echo "eco2: resizing the clock, log in $(ECO2_LOGS)/7_1_clock.log"
	STEP=clock FROM_DB=$(ECO2_BASE)/6_final.odb SPEF=$(ECO2)/base/$(ECO2_SLOW_SPEF) TO_DB=$(ECO2)/7_1_clock.odb \
		REPORT=$(ECO2)/reports/resized.tsv BUILD=$(ECO2) $(OPENROAD) -log $(ECO2_LOGS)/7_1_clock.log \
		flow/eco2/resize.tcl > /dev/null
	@grep -E "^eco2_resize:" $(ECO2_LOGS)/7_1_clock.log
	@echo "eco2: resizing the logic, log in $(ECO2_LOGS)/7_1_logic.log"
	STEP=logic FROM_DB=$(ECO2)/7_1_clock.odb SPEF=$(ECO2)/base/$(ECO2_SLOW_SPEF) TO_DB=$@ \
		REPORT=$(ECO2)/reports/resized.tsv BUILD=$(ECO2) $(OPENROAD) -log $(ECO2_LOGS)/7_1_logic.log \
		flow/eco2/resize.tcl > /dev/null
	@grep -E "^eco2_resize:" $(ECO2_LOGS)/7_1_logic.log

# Judge the resized cells in every mode at both corners on release 1.1's extraction before routing anything
$(ECO2)/7_1_judge.done: $(ECO2)/7_1_resize.odb $(ECO2)/eco2_judge.key
	@echo "eco2: timing the resized database on release 1.1's extraction"
	@BUILD=$(ECO2) bash scripts/eco2_timing.sh $(ECO2)/7_1_resize.odb $(ECO2)/base/signoff/parasitics 7_1_judge
	@touch $@

$(ECO2)/7_3_route.odb: $(ECO2)/7_1_judge.done $(ECO2)/eco2_route.key
	@echo "eco2: routing the resized cells' nets, log in $(ECO2_LOGS)/7_3_route.log"
	FROM_DB=$(ECO2)/7_1_resize.odb START_DB=$(ECO2_BASE)/6_final.odb RESIZED=$(ECO2)/reports/resized.tsv TO_DB=$@ \
		BUILD=$(ECO2) $(OPENROAD) -log $(ECO2_LOGS)/7_3_route.log flow/eco2/route.tcl > /dev/null
	@grep -E "^eco2_route:" $(ECO2_LOGS)/7_3_route.log; grep -E "^\[INFO DRT-0267\]" $(ECO2_LOGS)/7_3_route.log | tail -n 1

# Mend antenna breaks with diodes in filler space, each round in a session of its own, until none is left
$(ECO2)/7_3_antenna.odb: $(ECO2)/7_3_route.odb $(ECO2)/eco2_antenna.key
	@cp $< $@.part
	@for round in 1 2 3; do \
		echo "eco2: antenna repair, round $$round, log in $(ECO2_LOGS)/7_3_antenna_$$round.log"; \
		FROM_DB=$@.part TO_DB=$@.part BUILD=$(ECO2) $(OPENROAD) -log $(ECO2_LOGS)/7_3_antenna_$$round.log \
			flow/eco2/antenna.tcl > /dev/null || exit 1; \
		grep -E "^eco2_antenna: [0-9]+ (gate pins|nets)" $(ECO2_LOGS)/7_3_antenna_$$round.log; \
		grep -qE "^eco2_antenna: 0 nets break" $(ECO2_LOGS)/7_3_antenna_$$round.log && break; \
		[ $$round -lt 3 ] || { echo "eco2: FAIL, antenna breaks left after three rounds"; exit 1; }; \
	done
	@mv $@.part $@

# Time every mode on the extraction with the trial fill grounded at the slow corner and without it at the fast corner.
# A mode and corner that misses is repaired in a session of its own, and the repaired database is timed again.
$(ECO2)/7_4_timing.done: $(ECO2)/7_3_antenna.odb $(ECO2)/eco2_timing.key
	@echo "eco2: extracting 7_3_antenna.odb with its fill, log in $(ECO2)/timing/fill_extract.log"
	@mkdir -p $(ECO2)/timing
	@bash scripts/fill_extract.sh $(ECO2) 7_3_antenna $(ECO2)/timing > $(ECO2)/timing/fill_extract.log 2>&1 || { \
		tail -n 3 $(ECO2)/timing/fill_extract.log; echo "eco2: FAIL, no extraction of 7_3_antenna.odb"; exit 1; }
	@BUILD=$(ECO2) bash scripts/eco2_timing.sh $(ECO2)/7_3_antenna.odb $(ECO2)/timing/signoff/parasitics 7_4_timing; \
		test -f $(ECO2)/timing/7_4_timing_misses.txt
	@touch $@

$(ECO2)/7_5_repair.odb: $(ECO2)/7_4_timing.done $(ECO2)/eco2_repair.key
	@cp $(ECO2)/7_3_antenna.odb $(ECO2)/7_5_repair.odb.part
	@while read mode corner; do \
		echo "eco2: repairing $$mode at the $$corner corner, log in $(ECO2_LOGS)/7_5_repair_$${mode}_$$corner.log"; \
		spef=$(ECO2)/timing/signoff/parasitics/$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
		MODE=$$mode CORNER=$$corner FROM_DB=$(ECO2)/7_5_repair.odb.part TO_DB=$(ECO2)/7_5_repair.odb.part SPEF=$$spef \
			RESIZED=$(ECO2)/reports/resized.tsv BUILD=$(ECO2) $(OPENROAD) -log $(ECO2_LOGS)/7_5_repair_$${mode}_$$corner.log \
			flow/eco2/repair.tcl < /dev/null > /dev/null || exit 1; \
		grep -E "^eco2_repair:" $(ECO2_LOGS)/7_5_repair_$${mode}_$$corner.log; \
	done < $(ECO2)/timing/7_4_timing_misses.txt
	@if [ -s $(ECO2)/timing/7_4_timing_misses.txt ]; then \
		mkdir -p $(ECO2)/repair; \
		cp $(ECO2)/7_5_repair.odb.part $(ECO2)/7_5_repaired.odb; \
		bash scripts/fill_extract.sh $(ECO2) 7_5_repaired $(ECO2)/repair > $(ECO2)/repair/fill_extract.log 2>&1 || { \
			tail -n 3 $(ECO2)/repair/fill_extract.log; echo "eco2: FAIL, no extraction of the repair"; exit 1; }; \
		BUILD=$(ECO2) bash scripts/eco2_timing.sh $(ECO2)/7_5_repaired.odb $(ECO2)/repair/signoff/parasitics 7_5_timing || exit 1; \
	else \
		echo "eco2: every mode meets timing at both corners, nothing to repair"; \
	fi
	@mv $(ECO2)/7_5_repair.odb.part $@

$(ECO2)/6_final.gds: $(ECO2)/7_5_repair.odb $(ECO2)/eco2_finish.key
	@echo "eco2: finishing, log in $(ECO2_LOGS)/7_6_finish.log"
	FROM_DB=$(ECO2)/7_5_repair.odb BUILD=$(ECO2) $(OPENROAD) -log $(ECO2_LOGS)/7_6_finish.log flow/eco1/finish.tcl > /dev/null
	@grep -E "^eco1_finish:" $(ECO2_LOGS)/7_6_finish.log
	cp $(ECO2_BASE)/reports/scan_chains.txt $(ECO2)/reports/scan_chains.txt
	PDK=ihp-sg13g2 KLAYOUT_PATH=$$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r scripts/stream_gds.py -rd build=$(ECO2) > $(ECO2_LOGS)/7_6_stream.log 2>&1
	@grep -E "^stream_gds:" $(ECO2_LOGS)/7_6_stream.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r scripts/fill_frontend.py -rd input=$(ECO2)/6_final.gds -rd output=$(ECO2)/6_final.gds \
		> $(ECO2_LOGS)/7_6_fill.log 2>&1
	@grep -E "^fill_frontend:" $(ECO2_LOGS)/7_6_fill.log

# Picture of the resized cells for the run record
resize-map: $(ECO2)/6_final.gds
	$$PYTHON_EXE scripts/resize_map.py $(ECO2)/6_final.def $(ECO2)/reports/resized.tsv runs/pdet_eco2_resized.png

# Break the full-load power of releases 1.1 and 1.2 down from their sign-off's power step and extraction
POWER_BREAKDOWN := build/power_breakdown
power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN)
	@for name in pdet_eco1 pdet_eco2; do \
		layout=$$([ $$name = pdet_eco1 ] && echo $(ECO1) || echo $(ECO2)); signoff=build/signoff/$$name; \
		for corner in slow typ; do \
			spef=$$signoff/parasitics/$$([ $$corner = slow ] && echo slow_1p08V_125C || echo typ_1p20V_25C).spef; \
			CORNER=$$corner FROM_DB=$$layout/6_final.odb SPEF=$$spef TREE_OUT=$(POWER_BREAKDOWN)/$${name}_tree_$$corner.tsv \
				BUILD=$(POWER_BREAKDOWN) $(OPENROAD) -log $(POWER_BREAKDOWN)/$${name}_tree_$$corner.log flow/eco2/tree.tcl \
				> /dev/null || { echo "power-breakdown: FAIL, no clock tree of $$name"; exit 1; }; \
			grep -E "^eco2_tree:" $(POWER_BREAKDOWN)/$${name}_tree_$$corner.log; \
		done; \
		python3 scripts/power_breakdown.py --instances $$signoff/power/instances.tsv \
			--activity $$signoff/activity/activity.tcl --report $$signoff/report.json \
			--tree $(POWER_BREAKDOWN)/$${name}_tree_slow.tsv --tree-typ $(POWER_BREAKDOWN)/$${name}_tree_typ.tsv \
			--out $(POWER_BREAKDOWN)/$$name.txt --leaves $(POWER_BREAKDOWN)/$${name}_leaves.tsv || exit 1; \
	done

endif

# Every cell of release 1.1 in place in release 1.2, read from both DEFs. It stands in for the frozen check's
# cells_removed, which counts a cell without connections as removed (signoff/pending).
FROZEN_START ?= $(ECO2_BASE)/6_final.def
FROZEN_ARGS ?=
FROZEN_NETS ?=

.PHONY: check-frozen-cells check-frozen-cells-fault

check-frozen-cells: $(FINAL_GDS)
	python3 scripts/frozen_cells.py $(FROZEN_START) $(BUILD)/6_final.def $(FROZEN_ARGS)

# The check must fail a copy of the final DEF without the tie-low cell of version bit 0
check-frozen-cells-fault: $(FINAL_GDS)
	@mkdir -p $(BUILD)/checks
	@awk '/^COMPONENTS/ { $$2 = $$2 - 1 } !/ u_core\.u_tap\.u_rev\.u_ver0_lo / { print }' $(BUILD)/6_final.def \
		> $(BUILD)/checks/frozen_cells_fault.def
	@if python3 scripts/frozen_cells.py $(FROZEN_START) $(BUILD)/checks/frozen_cells_fault.def $(FROZEN_ARGS); then \
		echo "check-frozen-cells-fault: FAIL, the check passed a removed cell"; exit 1; fi
	@echo "check-frozen-cells-fault: PASS, the check caught the removed cell"
	@if [ -n "$(FROZEN_NETS)" ]; then \
		head -n 1 $(FROZEN_NETS) > $(BUILD)/checks/frozen_nets_fault.txt; \
		if python3 scripts/frozen_cells.py $(FROZEN_START) $(BUILD)/6_final.def $(FROZEN_ARGS) \
				--changed-nets $(BUILD)/checks/frozen_nets_fault.txt; then \
			echo "check-frozen-cells-fault: FAIL, the check passed nets changed without being listed"; exit 1; fi; \
		echo "check-frozen-cells-fault: PASS, the check caught the nets left off the list"; fi
