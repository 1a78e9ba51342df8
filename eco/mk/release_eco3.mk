# Release 1.3: the eco3 metal-only fix on the spare cells of release 1.2's final database

ECO3_SLOW_SPEF := signoff/parasitics/slow_1p08V_125C.spef
ECO3_FAST_SPEF := signoff/parasitics/fast_1p32V_m40C.spef
ECO3_VERSION := 4
ECO3_GATE_PIN := C
ECO3_LAYERS := Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3

$(call eco3_key,base,flow/setup.tcl flow/fill_timing.tcl scripts/fill_shapes.py)
$(call eco3_key,patch,flow/setup.tcl flow/libraries.tcl flow/eco3/patch.tcl)
$(call eco3_key,judge,flow/setup.tcl flow/eco3/timing.tcl scripts/eco3_timing.sh scripts/spef_drop_nets.py $(SDC))
$(call eco3_key,route,flow/setup.tcl flow/eco3/wires.py)
$(call eco3_key,antenna,flow/setup.tcl flow/libraries.tcl flow/eco3/antenna.tcl)
$(call eco3_key,finish,flow/setup.tcl flow/libraries.tcl flow/eco3/finish.tcl scripts/stream_gds.py scripts/fill_copy.py)
$(call eco3_key,timing,flow/setup.tcl flow/fill_timing.tcl scripts/fill_shapes.py flow/eco3/timing.tcl \
	scripts/eco3_timing.sh $(SDC))

ifneq ($(abspath $(BUILD)),$(abspath $(ECO3)))

.PHONY: eco3 change-map

eco3: $(ECO3)/7_4_timing.done

# Picture of the new wires and the used spares over the final layout for the run record
change-map: $(ECO3)/6_final.gds
	$$PYTHON_EXE scripts/change_map.py $(ECO3)/6_final.def $(ECO3)/route/nets.txt $(ECO3)/reports/spares_used.txt \
		runs/pdet_eco3_change.png

# Extract release 1.2's final layout with its fill on the ground net at the slow corner, and without it at the fast
# corner, which the change is timed on before anything is routed
$(ECO3)/base/done: $(ECO3_BASE)/6_final.gds $(ECO3)/eco3_base.key
	@mkdir -p $(ECO3)/base $(ECO3_LOGS)
	@echo "eco3: extracting release 1.2 with its fill, logs in $(ECO3)/base"
	$$PYTHON_EXE scripts/fill_shapes.py $(ECO3_BASE)/6_final.gds $(ECO3)/base/fill_shapes.txt
	ln -sfn ../pdet_eco2/6_final.odb $(ECO3)/base.odb
	BUILD=$(ECO3) FILL_FROM=base FILL_TO=base_fill FILL_SHAPES=$(ECO3)/base/fill_shapes.txt \
		$(OPENROAD) -log $(ECO3)/base/fill_timing.log flow/fill_timing.tcl > /dev/null
	@grep -E "^fill_timing:" $(ECO3)/base/fill_timing.log
	signoff run signoff/pdet.toml --only parasitics -D build=$(ECO3) -D final=base_fill --out $(ECO3)/base/signoff \
		-j $(THREADS) > $(ECO3)/base/signoff.log 2>&1 & filled=$$!; \
	signoff run signoff/pdet.toml --only parasitics -D build=$(ECO3) -D final=base --out $(ECO3)/base/plain \
		-j $(THREADS) > $(ECO3)/base/plain.log 2>&1; plain=$$?; wait $$filled; \
	test -s $(ECO3)/base/$(ECO3_SLOW_SPEF) && test -s $(ECO3)/base/plain/parasitics/fast_1p32V_m40C.spef || { \
		echo "eco3: FAIL, no extraction of release 1.2"; exit 1; }
	cp $(ECO3)/base/plain/parasitics/fast_1p32V_m40C.spef $(ECO3)/base/$(ECO3_FAST_SPEF)
	rm -f $(ECO3)/base_fill.odb
	@touch $@

# Connect the spare cells and move the revision bits
$(ECO3)/7_1_patch.odb: $(ECO3_BASE)/6_final.odb $(ECO3)/1_synth.v $(ECO3)/eco3_patch.key
	@mkdir -p $(ECO3)/reports $(ECO3_LOGS)
	@echo "eco3: connecting the spare cells, log in $(ECO3_LOGS)/7_1_patch.log"
	FROM_DB=$(ECO3_BASE)/6_final.odb TO_DB=$@ VERSION=$(ECO3_VERSION) GATE_PIN=$(ECO3_GATE_PIN) \
		CHANGED=$(ECO3)/reports/changed_nets.txt SPARES=$(ECO3)/reports/spares_used.txt BUILD=$(ECO3) \
		$(OPENROAD) -log $(ECO3_LOGS)/7_1_patch.log flow/eco3/patch.tcl > /dev/null
	@grep -E "^eco3_patch:" $(ECO3_LOGS)/7_1_patch.log

# Time the change in every mode at both corners on release 1.2's extraction, with the changed nets estimated from
# placement
$(ECO3)/7_1_judge.done: $(ECO3)/7_1_patch.odb $(ECO3)/base/done $(ECO3)/eco3_judge.key
	@echo "eco3: timing the change on release 1.2's extraction before routing"
	@mkdir -p $(ECO3)/judge/signoff/parasitics
	@for spef in $(ECO3_SLOW_SPEF) $(ECO3_FAST_SPEF); do \
		python3 scripts/spef_drop_nets.py $(ECO3)/base/$$spef $(ECO3)/reports/changed_nets.txt \
			$(ECO3)/judge/$$spef || exit 1; \
	done
	@ESTIMATE=1 BUILD=$(ECO3) bash scripts/eco3_timing.sh $(ECO3)/7_1_patch.odb $(ECO3)/judge/signoff/parasitics \
		7_1_judge $(ECO3)/reports/changed_nets.txt
	@touch $@

# Route the changed nets alone on Metal1 to Metal4 in a scratch database where every other net is held as special
# wiring, and splice their wires into the patched database. A net whose wire reaches Metal5 is trimmed instead.
$(ECO3)/7_2_route.odb: $(ECO3)/7_1_judge.done $(ECO3)/eco3_route.key
	@mkdir -p $(ECO3)/route
	@echo "eco3: routing the changed nets, logs in $(ECO3)/route"
	openroad -python -no_init -exit flow/eco3/wires.py unroute \
		--db $(ECO3)/7_1_patch.odb --changed $(ECO3)/reports/changed_nets.txt --route-list $(ECO3)/route/nets.txt \
		--layers $(ECO3_LAYERS) --out-db $(ECO3)/route/unrouted.odb --out-def $(ECO3)/route/unrouted.def \
		> $(ECO3)/route/unroute.log 2>&1 || { tail -n 5 $(ECO3)/route/unroute.log; exit 1; }
	@grep -E "^eco3_wires:" $(ECO3)/route/unroute.log
	openroad -python -no_init -exit flow/eco3/wires.py hold \
		--def-file $(ECO3)/route/unrouted.def --route-list $(ECO3)/route/nets.txt --bottom Metal1 --top Metal4 \
		--threads $(THREADS) --out-db $(ECO3)/route/scratch.odb \
		--route "global_route -verbose; repair_antennas -jumper_only; \
			detailed_route -output_drc $(ECO3)/reports/route_drc.rpt -droute_end_iter 40 -verbose 1" \
		> $(ECO3)/route/scratch.log 2>&1 || { tail -n 5 $(ECO3)/route/scratch.log; exit 1; }
	@grep -E "^eco3_wires:" $(ECO3)/route/scratch.log; grep -E "^\[INFO DRT-0199\]" $(ECO3)/route/scratch.log | tail -n 1
	@if grep -q "violation type" $(ECO3)/reports/route_drc.rpt; then \
		echo "eco3: FAIL, the changed nets route with violations, see $(ECO3)/reports/route_drc.rpt"; exit 1; fi
	openroad -python -no_init -exit flow/eco3/wires.py splice \
		--db $(ECO3)/route/unrouted.odb --scratch $(ECO3)/route/scratch.odb --route-list $(ECO3)/route/nets.txt \
		--layers $(ECO3_LAYERS) --out-db $@ > $(ECO3)/route/splice.log 2>&1 || { tail -n 5 $(ECO3)/route/splice.log; exit 1; }
	@grep -E "^eco3_wires:" $(ECO3)/route/splice.log

# Check the antenna rules, which only a jumper in Metal1 to Metal4 could mend here
$(ECO3)/7_3_antenna.done: $(ECO3)/7_2_route.odb $(ECO3)/eco3_antenna.key
	@echo "eco3: antenna check, log in $(ECO3_LOGS)/7_3_antenna.log"
	@FROM_DB=$(ECO3)/7_2_route.odb REPORT=$(ECO3)/reports/antenna.rpt BUILD=$(ECO3) \
		$(OPENROAD) -log $(ECO3_LOGS)/7_3_antenna.log flow/eco3/antenna.tcl > /dev/null; status=$$?; \
		grep -E "^eco3_antenna:" $(ECO3_LOGS)/7_3_antenna.log; exit $$status
	@touch $@

# Write the final views, stream the layout and copy release 1.2's fill into it
$(ECO3)/6_final.gds: $(ECO3)/7_3_antenna.done $(ECO3_BASE)/6_final.gds $(ECO3)/eco3_finish.key
	@echo "eco3: finishing, log in $(ECO3_LOGS)/7_5_finish.log"
	FROM_DB=$(ECO3)/7_2_route.odb BUILD=$(ECO3) $(OPENROAD) -log $(ECO3_LOGS)/7_5_finish.log flow/eco3/finish.tcl \
		> /dev/null
	@grep -E "^eco3_finish:" $(ECO3_LOGS)/7_5_finish.log
	cp $(ECO3_BASE)/reports/scan_chains.txt $(ECO3)/reports/scan_chains.txt
	PDK=ihp-sg13g2 KLAYOUT_PATH=$$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r scripts/stream_gds.py -rd build=$(ECO3) -rd output=$(ECO3)/7_5_stream.gds \
		> $(ECO3_LOGS)/7_5_stream.log 2>&1
	@grep -E "^stream_gds:" $(ECO3_LOGS)/7_5_stream.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r scripts/fill_copy.py -rd base=$(ECO3_BASE)/6_final.gds -rd input=$(ECO3)/7_5_stream.gds \
		-rd output=$@.part > $(ECO3_LOGS)/7_5_fill.log 2>&1
	@grep -E "^fill_copy:" $(ECO3_LOGS)/7_5_fill.log
	@mv $@.part $@
	@rm -f $(ECO3)/7_5_stream.gds

# Time every mode at both corners on the final layout extracted with its finishing fill grounded at the slow corner
# and without it at the fast corner. A miss stops the stage: its repair, by rerouting or spare cells, is by hand.
$(ECO3)/7_4_timing.done: $(ECO3)/6_final.gds $(ECO3)/eco3_timing.key
	@echo "eco3: extracting the final layout with its fill, logs in $(ECO3)/timing"
	@mkdir -p $(ECO3)/timing
	$$PYTHON_EXE scripts/fill_shapes.py $(ECO3)/6_final.gds $(ECO3)/timing/fill_shapes.txt
	BUILD=$(ECO3) FILL_FROM=6_final FILL_TO=7_4_fill FILL_SHAPES=$(ECO3)/timing/fill_shapes.txt \
		$(OPENROAD) -log $(ECO3)/timing/fill_timing.log flow/fill_timing.tcl > /dev/null
	@grep -E "^fill_timing:" $(ECO3)/timing/fill_timing.log
	signoff run signoff/pdet.toml --only parasitics -D build=$(ECO3) -D final=7_4_fill --out $(ECO3)/timing/signoff \
		-j $(THREADS) > $(ECO3)/timing/signoff.log 2>&1 & filled=$$!; \
	signoff run signoff/pdet.toml --only parasitics -D build=$(ECO3) -D final=6_final --out $(ECO3)/timing/plain \
		-j $(THREADS) > $(ECO3)/timing/plain.log 2>&1; wait $$filled; \
	test -s $(ECO3)/timing/$(ECO3_SLOW_SPEF) && test -s $(ECO3)/timing/plain/parasitics/fast_1p32V_m40C.spef || { \
		echo "eco3: FAIL, no extraction of the final layout"; exit 1; }
	cp $(ECO3)/timing/plain/parasitics/fast_1p32V_m40C.spef $(ECO3)/timing/$(ECO3_FAST_SPEF)
	rm -f $(ECO3)/7_4_fill.odb
	@BUILD=$(ECO3) bash scripts/eco3_timing.sh $(ECO3)/6_final.odb $(ECO3)/timing/signoff/parasitics 7_4_timing \
		$(ECO3)/reports/changed_nets.txt
	@touch $@

endif
