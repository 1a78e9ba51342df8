# Clock trees, routing and finishing

REPAIR_MODES := func shift capture bist tap
ECO_MODES ?= func capture bist shift tap func

$(call stage_key,cts,flow/setup.tcl flow/corners.tcl flow/cts.tcl flow/repair.tcl $(SDC),)
$(call stage_key,route,flow/setup.tcl flow/corners.tcl flow/route.tcl $(SDC),)
empty :=
space := $(empty) $(empty)
FILL_EXTRACT := scripts/fill_extract.sh flow/fill_trial.tcl flow/fill_timing.tcl scripts/stream_gds.py scripts/fill_frontend.py scripts/fill_shapes.py
$(call stage_key,eco,flow/setup.tcl flow/corners.tcl flow/eco.tcl $(FILL_EXTRACT) $(SDC),$(subst $(space),-,$(ECO_MODES)))
$(call stage_key,drive,flow/setup.tcl flow/corners.tcl flow/eco_drive.tcl flow/sram_slew.tcl $(FILL_EXTRACT) constraints/func.sdc,)
$(call stage_key,hold,flow/setup.tcl flow/corners.tcl flow/eco_hold.tcl flow/sram_slew.tcl $(FILL_EXTRACT) $(SDC),)
ifneq ($(ONE_PASS),)
$(call stage_key,drive_again,flow/lanes8/drive_again.tcl flow/eco_drive.tcl flow/sram_slew.tcl,)
$(call stage_key,sram_drive,flow/setup.tcl flow/corners.tcl flow/sram_drive.tcl flow/sram_slew.tcl $(FILL_EXTRACT) \
	constraints/func.sdc,)
endif
$(call stage_key,finish,flow/setup.tcl flow/libraries.tcl flow/finish.tcl scripts/stream_gds.py scripts/fill_frontend.py,)

.PHONY: cts route eco drive hold finish layout check-fill-timing check-fill-timing-fault check-clock-tree check-clock-tree-fault check-hold-share check-hold-share-fault \
	check-top-layer check-top-layer-fault \
	check-tm2-spacing check-tm2-spacing-fault check-layout

# The one-pass flow sizes its clock leaves before the repairs and places its spare cells after them
REPAIR_START := $(BUILD)/4_1_cts.odb
REPAIR_END := $(BUILD)/4_cts.odb
ifneq ($(ONE_PASS),)
REPAIR_START := $(BUILD)/4_1_leaves.odb
REPAIR_END := $(BUILD)/4_2_repaired.odb
endif

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
drive: $(BUILD)/5_drive.odb
hold: $(BUILD)/5_hold.odb
finish: $(BUILD)/6_final.gds
layout: finish

# Build and balance the trees
$(BUILD)/4_1_cts.odb: $(BUILD)/3_place.odb $(BUILD)/cts.key
	@mkdir -p $(LOGS)
	@echo "cts: log in $(LOGS)/4_1_cts.log"
	$(OPENROAD) -log $(LOGS)/4_1_cts.log flow/cts.tcl > /dev/null
	@grep -E "^cts:" $(LOGS)/4_1_cts.log

# Repair timing in each mode in turn, each from the last one's database
$(REPAIR_END): $(REPAIR_START)
	@from=$(REPAIR_START); for mode in $(REPAIR_MODES); do \
		echo "cts: repair in $$mode mode, log in $(LOGS)/4_2_repair_$$mode.log"; \
		MODE=$$mode FROM_DB=$$from TO_DB=$(BUILD)/4_2_repair_$$mode.odb \
			$(OPENROAD) -log $(LOGS)/4_2_repair_$$mode.log flow/repair.tcl > /dev/null || exit 1; \
		grep -E "^repair:" $(LOGS)/4_2_repair_$$mode.log; \
		from=$(BUILD)/4_2_repair_$$mode.odb; \
	done; cp $$from $@

# Size the clock leaves by their sinks' arrival and trim the dummy loads, on the placement estimate of the wires,
# before the repairs
ifneq ($(ONE_PASS),)
$(call stage_key,leaves,flow/setup.tcl flow/lanes8/cts_estimate.tcl flow/eco2/load.tcl flow/eco2/clock_net.tcl \
	flow/eco2/resize.tcl flow/lanes8/clock_slew.tcl $(SDC),)

$(BUILD)/4_1_leaves.odb: $(BUILD)/4_1_cts.odb $(BUILD)/leaves.key
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "cts: estimating the placed wires as SPEF, log in $(LOGS)/4_1_estimate.log"
	FROM_DB=$< SPEF=$(BUILD)/4_1_estimate.spef $(OPENROAD) -log $(LOGS)/4_1_estimate.log flow/lanes8/cts_estimate.tcl \
		> /dev/null
	@grep -E "^cts_estimate:" $(LOGS)/4_1_estimate.log
	@echo "cts: resizing the clock leaves and dummy loads, log in $(LOGS)/4_1_leaves.log"
	STEP=clock FROM_DB=$< SPEF=$(BUILD)/4_1_estimate.spef TO_DB=$@.part REPORT=$(BUILD)/reports/resized.tsv \
		$(OPENROAD) -log $(LOGS)/4_1_leaves.log flow/eco2/resize.tcl > /dev/null
	@grep -E "^eco2_resize:" $(LOGS)/4_1_leaves.log
	@grep -qE "^eco2_resize: [0-9]+ of [1-9][0-9]* leaves resized" $(LOGS)/4_1_leaves.log || { \
		echo "cts: FAIL, no clock leaf resized in $<"; exit 1; }
	@echo "cts: clock-pin slew at the slow corner, log in $(LOGS)/4_1_slew.log"
	FROM_DB=$@.part TO_DB=$@.slew $(OPENROAD) -log $(LOGS)/4_1_slew.log flow/lanes8/clock_slew.tcl \
		> $(LOGS)/4_1_slew.out 2>&1 || { grep -E "^Error" $(LOGS)/4_1_slew.out; exit 1; }
	@grep -E "^clock_slew: (before|[0-9]+ tree)" $(LOGS)/4_1_slew.log
	@rm -f $@.part
	@mv $@.slew $@
	@echo "cts: timing the resized tree, log in $(LOGS)/4_1_resized.log"
	FROM_DB=$@ $(OPENROAD) -log $(LOGS)/4_1_resized.log flow/lanes8/cts_estimate.tcl > /dev/null
	@grep -E "^cts_estimate:" $(LOGS)/4_1_resized.log
endif

# Place the spare clusters and the revision ties on the repaired tree, in filler space that is taken out again before
# routing, since route.tcl reads 4_cts.odb. Then move the spare leaves that landed under a balancing delay cell,
# whose subtree they slow.
ifneq ($(ONE_PASS),)
SPARE_LEAVES_TCL := flow/rel2/spare_leaves.tcl flow/eco2/clock_net.tcl
$(call stage_key,reset_tree,flow/setup.tcl flow/lanes8/reset_tree.tcl $(SDC),)
$(call stage_key,spares,flow/setup.tcl flow/libraries.tcl flow/lanes8/spares_fill.tcl flow/eco1/place.tcl \
	flow/eco1/spares.tcl flow/lanes8/spares_clock.tcl flow/lanes8/spares_unfill.tcl $(SPARE_LEAVES_TCL) $(SDC),)

# Build the TAP's reset tree again as two levels once the repairs are done
$(BUILD)/4_2_reset.odb: $(REPAIR_END) $(BUILD)/reset_tree.key
	@mkdir -p $(LOGS)
	@echo "reset_tree: log in $(LOGS)/4_2_reset.log"
	@FROM_DB=$< TO_DB=$@ $(OPENROAD) -log $(LOGS)/4_2_reset.log flow/lanes8/reset_tree.tcl \
		> $(LOGS)/4_2_reset.out 2>&1 || { grep -E "^Error" $(LOGS)/4_2_reset.out; exit 1; }
	@grep -E "^reset_tree:" $(LOGS)/4_2_reset.log

$(BUILD)/4_cts.odb: $(BUILD)/4_2_reset.odb $(BUILD)/spares.key
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "spares: filling the free sites, log in $(LOGS)/4_3_fill.log"
	@FROM_DB=$< TO_DB=$(BUILD)/4_3_filled.odb $(OPENROAD) -log $(LOGS)/4_3_fill.log flow/lanes8/spares_fill.tcl \
		> $(LOGS)/4_3_fill.out 2>&1 || { grep -E "^Error" $(LOGS)/4_3_fill.out; exit 1; }
	@grep -E "^spares_fill:" $(LOGS)/4_3_fill.log
	@echo "spares: spare clusters and revision ties, log in $(LOGS)/4_3_spares.log"
	@FROM_DB=$(BUILD)/4_3_filled.odb TO_DB=$(BUILD)/4_3_spares.odb REPORT=$(BUILD)/reports/spares.txt \
		DISPLACED=$(BUILD)/reports/displaced_fillers.txt $(OPENROAD) -log $(LOGS)/4_3_spares.log flow/eco1/spares.tcl \
		> $(LOGS)/4_3_spares.out 2>&1 || { grep -E "^Error" $(LOGS)/4_3_spares.out; exit 1; }
	@grep -E "^eco1_spares:" $(LOGS)/4_3_spares.log
	@echo "spares: removing the fillers, log in $(LOGS)/4_3_unfill.log"
	@FROM_DB=$(BUILD)/4_3_spares.odb TO_DB=$(BUILD)/4_3_unfilled.odb $(OPENROAD) -log $(LOGS)/4_3_unfill.log \
		flow/lanes8/spares_unfill.tcl > $(LOGS)/4_3_unfill.out 2>&1 || { grep -E "^Error" $(LOGS)/4_3_unfill.out; exit 1; }
	@grep -E "^spares_unfill:" $(LOGS)/4_3_unfill.log
	@echo "spares: clock leaves of the spare flops, log in $(LOGS)/4_3_clock.log"
	@FROM_DB=$(BUILD)/4_3_unfilled.odb TO_DB=$(BUILD)/4_spares.odb $(OPENROAD) -log $(LOGS)/4_3_clock.log \
		flow/lanes8/spares_clock.tcl > $(LOGS)/4_3_clock.out 2>&1 || { grep -E "^Error" $(LOGS)/4_3_clock.out; exit 1; }
	@grep -E "^spares_clock: ([0-9]+ spare|[0-9]+ spares moved|before|cluster)" $(LOGS)/4_3_clock.log
ifneq ($(SPARE_LEAVES_TCL),)
	@echo "spares: spare leaves under delay cells, log in $(LOGS)/4_3_leaves.log"
	@FROM_DB=$(BUILD)/4_spares.odb TO_DB=$(BUILD)/4_spares_leaves.odb $(OPENROAD) -log $(LOGS)/4_3_leaves.log \
		$(firstword $(SPARE_LEAVES_TCL)) > $(LOGS)/4_3_leaves.out 2>&1 || { grep -E "^Error" $(LOGS)/4_3_leaves.out; exit 1; }
	@grep -E "^spare_leaves:" $(LOGS)/4_3_leaves.log
	cp $(BUILD)/4_spares_leaves.odb $@
else
	cp $(BUILD)/4_spares.odb $@
endif
endif

$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb $(BUILD)/route.key
	@mkdir -p $(LOGS)
	@echo "route: log in $(LOGS)/5_route.log"
	$(OPENROAD) -log $(LOGS)/5_route.log flow/route.tcl > /dev/null
	@grep -E "^route:|^\[INFO DRT-0267\]|^\[INFO ANT-0002\]" $(LOGS)/5_route.log

# Repair timing on the routed database, one mode a round, each on the sign-off extraction of the last round
ifeq ($(ONE_PASS),)
$(BUILD)/5_eco.odb: $(BUILD)/5_route.odb $(BUILD)/eco.key
	@mkdir -p $(LOGS)
	@from=5_route; for mode in $(ECO_MODES); do \
		echo "eco: extracting $$from.odb with its fill, log in $(BUILD)/eco_$$mode/fill_extract.log"; \
		mkdir -p $(BUILD)/eco_$$mode; \
		bash scripts/fill_extract.sh $(BUILD) $$from $(BUILD)/eco_$$mode > $(BUILD)/eco_$$mode/fill_extract.log 2>&1 || { \
			tail -n 3 $(BUILD)/eco_$$mode/fill_extract.log; echo "eco: FAIL, no extraction of $$from.odb"; exit 1; }; \
		echo "eco: repair in $$mode mode, log in $(LOGS)/5_eco_$$mode.log"; \
		MODE=$$mode FROM_DB=$(BUILD)/$$from.odb TO_DB=$(BUILD)/5_eco_$$mode.odb SPEF_DIR=$(BUILD)/eco_$$mode/signoff/parasitics \
			$(OPENROAD) -log $(LOGS)/5_eco_$$mode.log flow/eco.tcl > /dev/null || exit 1; \
		grep -E "^eco:" $(LOGS)/5_eco_$$mode.log; \
		from=5_eco_$$mode; \
	done; cp $(BUILD)/$$from.odb $@
else

# The one-pass flow runs each round as a stage of its own, func, capture, bist, shift, tap and func again, through
# flow/lanes8/eco.tcl, which keeps the repairs off the global routes that the round does not hold (RSZ-0074)
$(call stage_key,eco_round,flow/setup.tcl flow/corners.tcl flow/lanes8/eco.tcl flow/eco.tcl $(FILL_EXTRACT) $(SDC),)

define eco_round
$(BUILD)/5_eco_$(1).odb: $(BUILD)/$(2).odb $(BUILD)/eco_round.key
	@mkdir -p $(LOGS) $(BUILD)/eco_$(1)
	@echo "eco: extracting $(2).odb with its fill, log in $(BUILD)/eco_$(1)/fill_extract.log"
	@bash scripts/fill_extract.sh $(BUILD) $(2) $(BUILD)/eco_$(1) > $(BUILD)/eco_$(1)/fill_extract.log 2>&1 || { \
		tail -n 3 $(BUILD)/eco_$(1)/fill_extract.log; echo "eco: FAIL, no extraction of $(2).odb"; exit 1; }
	@echo "eco: repair in $(3) mode, log in $(LOGS)/5_eco_$(1).log"
	MODE=$(3) FROM_DB=$(BUILD)/$(2).odb TO_DB=$$@ SPEF_DIR=$(BUILD)/eco_$(1)/signoff/parasitics \
		$(OPENROAD) -log $(LOGS)/5_eco_$(1).log flow/lanes8/eco.tcl > $(LOGS)/5_eco_$(1).out 2>&1 || { \
		grep -E "^Error|ERROR" $(LOGS)/5_eco_$(1).out; exit 1; }
	@grep -E "^eco:" $(LOGS)/5_eco_$(1).log
endef
$(eval $(call eco_round,func,5_route,func))
$(eval $(call eco_round,capture,5_eco_func,capture))
$(eval $(call eco_round,bist,5_eco_capture,bist))
$(eval $(call eco_round,shift,5_eco_bist,shift))
$(eval $(call eco_round,tap,5_eco_shift,tap))
$(eval $(call eco_round,func2,5_eco_tap,func))

$(call stage_key,spares_release,flow/setup.tcl flow/libraries.tcl flow/lanes8/spares_release.tcl,)

$(BUILD)/5_eco.odb: $(BUILD)/5_eco_func2.odb $(BUILD)/spares_release.key
	FROM_DB=$< TO_DB=$@ $(OPENROAD) -log $(LOGS)/5_spares_release.log flow/lanes8/spares_release.tcl \
		> $(LOGS)/5_spares_release.out 2>&1 || { grep -E "^Error" $(LOGS)/5_spares_release.out; exit 1; }
	@grep -E "^spares_release:" $(LOGS)/5_spares_release.log
endif

# Put strong buffers after the drivers that the extraction finds over a slew or load limit
$(BUILD)/5_drive.odb: $(BUILD)/5_eco.odb $(BUILD)/drive.key
	@mkdir -p $(LOGS) $(BUILD)/eco_drive
	@echo "eco_drive: extracting 5_eco.odb with its fill, log in $(BUILD)/eco_drive/fill_extract.log"
	@bash scripts/fill_extract.sh $(BUILD) 5_eco $(BUILD)/eco_drive > $(BUILD)/eco_drive/fill_extract.log 2>&1 || { \
		tail -n 3 $(BUILD)/eco_drive/fill_extract.log; echo "eco_drive: FAIL, no extraction of 5_eco.odb"; exit 1; }
	@echo "eco_drive: log in $(LOGS)/5_drive.log"
	SPEF_DIR=$(BUILD)/eco_drive/signoff/parasitics $(OPENROAD) -log $(LOGS)/5_drive.log flow/eco_drive.tcl > /dev/null
	@grep -E "^eco_drive:" $(LOGS)/5_drive.log

# Delay the SRAM inputs that the drive buffers left short of hold, and split loads over the limit in test modes
HOLD_DB := $(BUILD)/$(if $(ONE_PASS),5_hold_first,5_hold).odb
$(HOLD_DB): $(BUILD)/5_drive.odb $(BUILD)/hold.key
	@mkdir -p $(LOGS) $(BUILD)/eco_hold
	@echo "eco_hold: extracting 5_drive.odb with its fill, log in $(BUILD)/eco_hold/fill_extract.log"
	@bash scripts/fill_extract.sh $(BUILD) 5_drive $(BUILD)/eco_hold > $(BUILD)/eco_hold/fill_extract.log 2>&1 || { \
		tail -n 3 $(BUILD)/eco_hold/fill_extract.log; echo "eco_hold: FAIL, no extraction of 5_drive.odb"; exit 1; }
	@echo "eco_hold: log in $(LOGS)/5_hold.log"
	SPEF_DIR=$(BUILD)/eco_hold/signoff/parasitics $(OPENROAD) -log $(LOGS)/5_hold.log flow/eco_hold.tcl > /dev/null
	@grep -E "^eco_hold:" $(LOGS)/5_hold.log
ifneq ($(ONE_PASS),)
	@mv $(BUILD)/5_hold.odb $@

# Run the drive stage again on the hold stage's database, a stage of its own so that it restarts from that database
$(BUILD)/5_hold_driven.odb: $(BUILD)/5_hold_first.odb $(BUILD)/drive_again.key
	@mkdir -p $(LOGS) $(BUILD)/eco_drive_again
	@echo "eco_drive: extracting 5_hold_first.odb with its fill, log in $(BUILD)/eco_drive_again/fill_extract.log"
	@bash scripts/fill_extract.sh $(BUILD) 5_hold_first $(BUILD)/eco_drive_again > $(BUILD)/eco_drive_again/fill_extract.log \
		2>&1 || { tail -n 3 $(BUILD)/eco_drive_again/fill_extract.log; echo "eco_drive: FAIL, no extraction"; exit 1; }
	@echo "eco_drive: again on the hold stage's database, log in $(LOGS)/5_drive_again.log"
	FROM_DB=$< TO_DB=$@ SPEF_DIR=$(BUILD)/eco_drive_again/signoff/parasitics \
		$(OPENROAD) -log $(LOGS)/5_drive_again.log flow/lanes8/drive_again.tcl > $(LOGS)/5_drive_again.out 2>&1 || { \
		grep -E "^Error|ERROR" $(LOGS)/5_drive_again.out; exit 1; }
	@grep -E "^eco_drive:" $(LOGS)/5_drive_again.log
endif

# Join the supply pins of the cells that the spare clock stage held before their supplies
ifneq ($(ONE_PASS),)
$(call stage_key,supplies,flow/setup.tcl flow/libraries.tcl flow/lanes8/supplies.tcl,)

$(BUILD)/5_hold.odb: $(BUILD)/5_hold_driven.odb $(BUILD)/supplies.key
	@echo "supplies: log in $(LOGS)/5_supplies.log"
	@FROM_DB=$< TO_DB=$@ $(OPENROAD) -log $(LOGS)/5_supplies.log flow/lanes8/supplies.tcl \
		> $(LOGS)/5_supplies.out 2>&1 || { grep -E "^Error" $(LOGS)/5_supplies.out; exit 1; }
	@grep -E "^supplies:" $(LOGS)/5_supplies.log
endif

# The SRAM-input slew rule once more after the last stage that routes nets again, on the extraction with the fill
# that the finishing stage adds
FINISH_FROM := $(BUILD)/5_hold.odb
ifneq ($(ONE_PASS),)
FINISH_FROM := $(BUILD)/5_sram_drive.odb

$(BUILD)/5_sram_drive.odb: $(BUILD)/5_hold.odb $(BUILD)/sram_drive.key
	@mkdir -p $(LOGS) $(BUILD)/eco_sram_drive
	@echo "sram_drive: extracting 5_hold.odb with its fill, log in $(BUILD)/eco_sram_drive/fill_extract.log"
	@bash scripts/fill_extract.sh $(BUILD) 5_hold $(BUILD)/eco_sram_drive > $(BUILD)/eco_sram_drive/fill_extract.log \
		2>&1 || { tail -n 3 $(BUILD)/eco_sram_drive/fill_extract.log; echo "sram_drive: FAIL, no extraction"; exit 1; }
	@echo "sram_drive: log in $(LOGS)/5_sram_drive.log"
	FROM_DB=$< TO_DB=$@.part SPEF_DIR=$(BUILD)/eco_sram_drive/signoff/parasitics \
		$(OPENROAD) -log $(LOGS)/5_sram_drive.log flow/sram_drive.tcl > $(LOGS)/5_sram_drive.out 2>&1 || { \
		grep -E "^Error|ERROR" $(LOGS)/5_sram_drive.out; exit 1; }
	@grep -E "^(sram_drive|sram_slew):" $(LOGS)/5_sram_drive.log
	@mv $@.part $@
endif

$(BUILD)/6_final.gds: $(FINISH_FROM) $(BUILD)/finish.key
	@mkdir -p $(LOGS)
	@echo "finish: log in $(LOGS)/6_finish.log"
	FINISH_FROM=$(FINISH_FROM) $(OPENROAD) -log $(LOGS)/6_finish.log flow/finish.tcl > /dev/null
	@grep -E "^finish:" $(LOGS)/6_finish.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r scripts/stream_gds.py -rd build=$(BUILD) > $(LOGS)/6_stream.log 2>&1
	@grep -E "^stream_gds:" $(LOGS)/6_stream.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r scripts/fill_frontend.py -rd input=$(BUILD)/6_final.gds -rd output=$(BUILD)/6_final.gds \
		> $(LOGS)/6_fill.log 2>&1
	@grep -E "^fill_frontend:" $(LOGS)/6_fill.log

# Layout under check
BASE_BUILD ?= $(BUILD)
SIGNOFF_CONFIG ?= signoff/pdet.toml

# A layout that the stage rules above did not build (an ECO's) is named by its absolute path, which no stage rule
# matches, so make only compares its date and never starts a stage in that folder. Its scratch files go beside it
# to avoid overwriting those of the base layout.
ifeq ($(BUILD),$(BASE_BUILD))
FINAL_GDS := $(BUILD)/6_final.gds
CHECK_DIR := $(if $(ONE_PASS),$(BUILD)/checks,build)
else
FINAL_GDS := $(abspath $(BUILD)/6_final.gds)
CHECK_DIR := $(BUILD)/checks
endif
LAYOUT := $(CHECK_DIR)/layout

# Insertion delay and skew of core_clk at the slow corner. A layout of the one-pass flow, whose tree stage sizes the
# leaves for clock-pin slew, is also read at the typical and fast corners and fails a clock pin over 150 ps at the
# slow corner, as the plan bounds it.
CLOCK_SLEW_LIMIT := $(if $(ONE_PASS),SLEW_LIMIT=0.150,)
check-clock-tree: $(FINAL_GDS)
	@mkdir -p $(LAYOUT)
	$(CLOCK_SLEW_LIMIT) $(OPENROAD) -log $(LAYOUT)/clock_tree_check.log scripts/clock_tree_check.tcl > /dev/null; \
		status=$$?; grep -E "^clock_tree_check|^branch|^(all|free|array|metric|replay|regs|capture) " \
		$(LAYOUT)/clock_tree_check.log; exit $$status
ifneq ($(ONE_PASS),)
	@for corner in typ fast; do \
		CORNER=$$corner $(OPENROAD) -log $(LAYOUT)/clock_tree_check_$$corner.log scripts/clock_tree_check.tcl \
			> /dev/null || exit 1; \
		grep -E "^clock_tree_check: .* corner, worst" $(LAYOUT)/clock_tree_check_$$corner.log; \
	done
endif

# The check must reject a tree with one SRAM clocked late. An ECO has no tree stage of its own, so the fault goes
# into the base flow's tree.
check-clock-tree-fault: $(BASE_BUILD)/4_cts.odb
	@mkdir -p $(LAYOUT)
	@echo "check-clock-tree-fault: delaying u_coef's clock in a copy of $<"
	BUILD=$(BASE_BUILD) FAULT_DB=$(LAYOUT)/clock_tree_fault.odb $(OPENROAD) -log $(LAYOUT)/clock_tree_fault.log \
		tests/clock_tree_fault.tcl > /dev/null
	@if LAYOUT_DB=$(LAYOUT)/clock_tree_fault.odb $(OPENROAD) -log $(LAYOUT)/clock_tree_check_fault.log \
		scripts/clock_tree_check.tcl > /dev/null; then \
		echo "check-clock-tree-fault: FAIL, the check passed a late SRAM clock"; exit 1; fi
	@grep -E "^clock_tree_check: (FAIL|[0-9]+ sinks)" $(LAYOUT)/clock_tree_check_fault.log
	@echo "check-clock-tree-fault: PASS, the check caught the late SRAM clock in $<"
ifneq ($(ONE_PASS),)
	@echo "check-clock-tree-fault: a clock leaf taken down to buf_1 in a copy of $<"
	BUILD=$(BASE_BUILD) FAULT_DB=$(LAYOUT)/clock_slew_fault.odb $(OPENROAD) -log $(LAYOUT)/clock_slew_fault.log \
		tests/clock_slew_fault.tcl > /dev/null
	@grep -E "^clock_slew_fault:" $(LAYOUT)/clock_slew_fault.log
	@if SLEW_LIMIT=0.150 LAYOUT_DB=$(LAYOUT)/clock_slew_fault.odb $(OPENROAD) \
		-log $(LAYOUT)/clock_tree_check_slew_fault.log scripts/clock_tree_check.tcl > /dev/null; then \
		echo "check-clock-tree-fault: FAIL, the check passed a slow clock leaf"; exit 1; fi
	@grep -E "^clock_tree_check: FAIL" $(LAYOUT)/clock_tree_check_slew_fault.log
	@grep -qE "^clock_tree_check: FAIL, [0-9]+ clock pins over" $(LAYOUT)/clock_tree_check_slew_fault.log || { \
		echo "check-clock-tree-fault: FAIL, the check failed the slow leaf for another reason"; exit 1; }
	@echo "check-clock-tree-fault: PASS, the check caught the slow clock leaf in $<"
endif

# Hold buffers against the cell area
check-hold-share: $(FINAL_GDS)
	@mkdir -p $(LAYOUT)
	$(OPENROAD) -log $(LAYOUT)/hold_share.log scripts/hold_share.tcl > /dev/null
	@grep -E "^hold_share" $(LAYOUT)/hold_share.log

# The check must reject a database padded with hold buffers, again in the base flow's tree
check-hold-share-fault: $(BASE_BUILD)/4_cts.odb
	@mkdir -p $(LAYOUT)
	@echo "check-hold-share-fault: adding hold buffers to a copy of $<"
	BUILD=$(BASE_BUILD) FAULT_DB=$(LAYOUT)/hold_share_fault.odb $(OPENROAD) -log $(LAYOUT)/hold_share_fault.log \
		tests/hold_share_fault.tcl > /dev/null
	@if LAYOUT_DB=$(LAYOUT)/hold_share_fault.odb $(OPENROAD) -log $(LAYOUT)/hold_share_check_fault.log \
		scripts/hold_share.tcl > /dev/null; then \
		echo "check-hold-share-fault: FAIL, the check passed too many hold buffers"; exit 1; fi
	@grep -E "^hold_share: (FAIL|build)" $(LAYOUT)/hold_share_check_fault.log
	@echo "check-hold-share-fault: PASS, the check caught the extra hold buffers in $<"

# TopMetal2 spacing of wide lines on the final GDS
check-tm2-spacing: $(FINAL_GDS)
	$$PYTHON_EXE scripts/tm2_spacing.py $(BUILD)/6_final.gds

# The check must reject two wide lines 4 um apart
check-tm2-spacing-fault:
	@mkdir -p $(LAYOUT)
	$$PYTHON_EXE tests/tm2_spacing_fault.py $(LAYOUT)/tm2_spacing_fault.gds
	@if $$PYTHON_EXE scripts/tm2_spacing.py $(LAYOUT)/tm2_spacing_fault.gds > $(LAYOUT)/tm2_spacing_fault.log; then \
		cat $(LAYOUT)/tm2_spacing_fault.log; echo "check-tm2-spacing-fault: FAIL, the check passed lines 4 um apart"; exit 1; fi
	@cat $(LAYOUT)/tm2_spacing_fault.log
	@echo "check-tm2-spacing-fault: PASS, the check caught the close lines"

check-layout: check-clock-tree check-clock-tree-fault check-hold-share check-hold-share-fault check-tm2-spacing \
	check-tm2-spacing-fault check-top-layer check-top-layer-fault

# Signal and clock nets no higher than Metal5, port pins above it only on their bond pads
check-top-layer: $(FINAL_GDS)
	@mkdir -p $(LAYOUT)
	@openroad -python -no_init -exit scripts/top_layer.py $(BUILD)/6_final.odb > $(LAYOUT)/top_layer.log 2>&1; \
		status=$$?; grep -E "^top_layer" $(LAYOUT)/top_layer.log; exit $$status

# The check must reject a wire, a special wire and a port pin above Metal5
check-top-layer-fault: $(FINAL_GDS)
	@mkdir -p $(LAYOUT)
	openroad -python -no_init -exit tests/top_layer_fault.py $(BUILD)/6_final.odb $(LAYOUT)/top_layer_fault.odb \
		2>&1 | grep -E "^top_layer_fault"
	@if openroad -python -no_init -exit scripts/top_layer.py $(LAYOUT)/top_layer_fault.odb > $(LAYOUT)/top_layer_fault.log 2>&1; then \
		grep -E "^top_layer" $(LAYOUT)/top_layer_fault.log; echo "check-top-layer-fault: FAIL, the check passed the damaged layout"; exit 1; fi
	@grep -E "^top_layer" $(LAYOUT)/top_layer_fault.log
	@[ $$(grep -c "^top_layer: .*\(wire\|pin\)" $(LAYOUT)/top_layer_fault.log) -eq 3 ] || { \
		echo "check-top-layer-fault: FAIL, the check missed one of the three faults"; exit 1; }
	@echo "check-top-layer-fault: PASS, the check caught all three faults"

# Global density of every layer of the final GDS against the kit's limits
check-fill-density: $(FINAL_GDS)
	$$PYTHON_EXE scripts/fill_density.py $(BUILD)/6_final.gds

# The check must reject the GDS as streamed, before the front-end fill
check-fill-density-fault: $(FINAL_GDS)
	@mkdir -p $(LAYOUT)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r scripts/stream_gds.py -rd build=$(BUILD) -rd output=$(LAYOUT)/unfilled.gds \
		> $(LAYOUT)/unfilled_stream.log 2>&1
	@if $$PYTHON_EXE scripts/fill_density.py $(LAYOUT)/unfilled.gds > $(LAYOUT)/fill_density_fault.log 2>&1; then \
		cat $(LAYOUT)/fill_density_fault.log; echo "check-fill-density-fault: FAIL, the check passed the unfilled GDS"; exit 1; fi
	@cat $(LAYOUT)/fill_density_fault.log
	@echo "check-fill-density-fault: PASS, the check caught the unfilled GDS"

# Timing of the final layout with its metal fill on the ground net, where the extractor counts it. Grounded fill
# takes more capacitance from a wire than floating fill, so this bounds the fill's effect on the signed-off timing.
$(LAYOUT)/fill_timing/fill_shapes.txt: $(FINAL_GDS)
	@mkdir -p $(LAYOUT)/fill_timing
	$$PYTHON_EXE scripts/fill_shapes.py $(BUILD)/6_final.gds $@

check-fill-timing: $(LAYOUT)/fill_timing/fill_shapes.txt
	BUILD=$(BUILD) FILL_SHAPES=$(LAYOUT)/fill_timing/fill_shapes.txt $(OPENROAD) -log $(LAYOUT)/fill_timing/fill_timing.log \
		flow/fill_timing.tcl > /dev/null
	@grep -E "^fill_timing:" $(LAYOUT)/fill_timing/fill_timing.log
	@signoff run $(SIGNOFF_CONFIG) --only parasitics,slack,electrical -D build=$(BUILD) -D final=6_fill_timing \
		--out $(LAYOUT)/fill_timing/signoff -j $(THREADS) > $(LAYOUT)/fill_timing/signoff.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) |^ +fail |^figures|^SIGNOFF" $(LAYOUT)/fill_timing/signoff.log; \
	if [ $$status -ne 0 ] || ! grep -q "^SIGNOFF PARTIAL" $(LAYOUT)/fill_timing/signoff.log; then \
		echo "check-fill-timing: FAIL, timing with the fill misses"; exit 1; fi; \
	echo "check-fill-timing: PASS, slack and electrical limits hold with the fill grounded"

# The check must fail the same layout with every fill box grown to 0.05 um from the wires
check-fill-timing-fault: $(LAYOUT)/fill_timing/fill_shapes.txt
	@awk '{ print $$1, $$2 - 450, $$3 - 450, $$4 + 450, $$5 + 450 }' $(LAYOUT)/fill_timing/fill_shapes.txt \
		> $(LAYOUT)/fill_timing/fill_shapes_fault.txt
	BUILD=$(BUILD) FILL_SHAPES=$(LAYOUT)/fill_timing/fill_shapes_fault.txt FILL_TO=6_fill_timing_fault \
		$(OPENROAD) -log $(LAYOUT)/fill_timing/fill_timing_fault.log flow/fill_timing.tcl > /dev/null
	@signoff run $(SIGNOFF_CONFIG) --only parasitics,slack,electrical -D build=$(BUILD) -D final=6_fill_timing_fault \
		--out $(LAYOUT)/fill_timing/signoff_fault -j $(THREADS) > $(LAYOUT)/fill_timing/signoff_fault.log 2>&1; \
	grep -E "^(PASS|FAIL) |^figures|^SIGNOFF" $(LAYOUT)/fill_timing/signoff_fault.log; \
	grep -q "^SIGNOFF FAIL" $(LAYOUT)/fill_timing/signoff_fault.log || { \
		echo "check-fill-timing-fault: FAIL, the check passed fill grown over the wires"; exit 1; }
	@echo "check-fill-timing-fault: PASS, the check failed the grown fill"
