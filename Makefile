# pdet build

THREADS ?= 4
LANES ?= 6
BUILD ?= build/pdet
PART ?= pdet
ONE_PASS := $(filter lanes8 rel2,$(PART))
SCRATCH := $(if $(ONE_PASS),$(BUILD)/flow,build/flow)
LOGS := $(BUILD)/logs

export THREADS LANES BUILD PART

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)

# The parts of the one-pass flow synthesize their patched copy of the sources. The eight-lane part has a floorplan
# of its own, and release 2.0 keeps the six-lane floorplan with its revision ties held.
SYNTH_RTL := $(RTL)
FLOORPLAN_TCL := flow/floorplan.tcl flow/pad_slots.tcl
ifneq ($(ONE_PASS),)
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BUILD)/src/design.json"))["files"]))')
endif
ifeq ($(PART),lanes8)
FLOORPLAN_TCL := flow/lanes8/floorplan.tcl flow/lanes8/pad_slots.tcl flow/pad_slots.tcl
endif
ifeq ($(PART),rel2)
FLOORPLAN_TCL := flow/rel2/floorplan.tcl flow/floorplan.tcl flow/pad_slots.tcl
endif
OPENROAD := openroad -no_init -threads $(THREADS) -exit

# Keep one key file per stage holding a hash of its inputs, rewritten only when they change
define stage_key
$(shell mkdir -p $(BUILD); key=$$(cat $(2) | sha1sum | cut -c1-16)-$(3); \
	[ "$$(cat $(BUILD)/$(1).key 2>/dev/null)" = "$$key" ] || echo "$$key" > $(BUILD)/$(1).key)
endef
$(call stage_key,synth,$(SYNTH_RTL) flow/setup.tcl flow/synth.tcl,L$(LANES))
$(call stage_key,floorplan,flow/setup.tcl flow/libraries.tcl $(firstword $(FLOORPLAN_TCL)) flow/scan_replace.tcl \
	flow/macros.tcl $(wordlist 2,3,$(FLOORPLAN_TCL)) flow/pads.tcl flow/regions.tcl flow/pdn.tcl $(SDC),)
$(call stage_key,place,flow/setup.tcl flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl $(SDC),)

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-fault ci picture vectors clean-flow

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

$(BUILD)/1_synth.v: $(BUILD)/synth.key
	@mkdir -p $(LOGS)
	@echo "synth: LANES=$(LANES), log in $(LOGS)/1_synth.log"
	SOURCES="$(SYNTH_RTL)" yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@cat $(BUILD)/reports/synth_units.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/floorplan.key
	@mkdir -p $(LOGS)
	@echo "floorplan: log in $(LOGS)/2_floorplan.log"
	$(OPENROAD) -log $(LOGS)/2_floorplan.log $(firstword $(FLOORPLAN_TCL)) > /dev/null
	@grep -E "^(floorplan|macro|scan_replace|pads):" $(LOGS)/2_floorplan.log

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(BUILD)/place.key
	@mkdir -p $(LOGS)
	@echo "place: log in $(LOGS)/3_place.log"
	$(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl > /dev/null
	@grep -E "^(scan_stitch|place):|^worst slack|^tns|^Design area" $(LOGS)/3_place.log

# Synthesis through global placement, failing on what a later stage would trip over
ci-flow: $(BUILD)/3_place.odb
	@for mode in func shift capture bist tap; do \
		echo "ci-flow: checking the placed database in $$mode mode, log in $(LOGS)/3_checks_$$mode.log"; \
		MODE=$$mode $(OPENROAD) -log $(LOGS)/3_checks_$$mode.log flow/checks.tcl > /dev/null; status=$$?; \
		grep -E "^checks:" $(LOGS)/3_checks_$$mode.log; \
		if grep -E "^\[(WARNING|ERROR) (STA|ORD|ODB|DPL|PSM)" $(LOGS)/3_checks_$$mode.log; then \
			echo "ci-flow: FAIL, warnings above in $$mode mode"; exit 1; fi; \
		[ $$status -eq 0 ] || { echo "ci-flow: FAIL in $$mode mode"; exit 1; }; \
	done

check-floorplan: $(BUILD)/3_place.odb
	@mkdir -p $(SCRATCH)
	$(OPENROAD) -log $(SCRATCH)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null
	@grep -E "^check_floorplan" $(SCRATCH)/check_floorplan.log

# The check must reject a copy of the database with one macro moved
check-floorplan-fault: $(BUILD)/3_place.odb
	@mkdir -p $(SCRATCH)
	FAULT_DB=$(SCRATCH)/floorplan_fault.odb $(OPENROAD) -log $(SCRATCH)/floorplan_fault.log tests/floorplan_fault.tcl > /dev/null
	@if PLACED_DB=$(SCRATCH)/floorplan_fault.odb $(OPENROAD) -log $(SCRATCH)/check_floorplan_fault.log \
		scripts/check_floorplan.tcl > /dev/null; then \
		echo "check-floorplan-fault: FAIL, the check passed a moved macro"; exit 1; fi
	@grep -E "^check_floorplan" $(SCRATCH)/check_floorplan_fault.log | grep FAIL
	@[ "$(PART)" != lanes8 ] || grep -q "FAIL pad_pitch" $(SCRATCH)/check_floorplan_fault.log || { \
		echo "check-floorplan-fault: FAIL, the check passed a pad off its slot"; exit 1; }
	@echo "check-floorplan-fault: PASS, the check caught the moved macro"

ci:
	bash scripts/ci.sh

# Picture of the placed layout for the README
picture: $(BUILD)/3_place.odb
	$(OPENROAD) -log $(SCRATCH)/picture.log flow/picture.tcl > /dev/null
	$$PYTHON_EXE scripts/layout_picture.py $(BUILD)/reports/3_place.def runs/pdet_placed.png

# Test vectors from the reference model
vectors:
	python3 model/gen_vectors.py --out tests/cases

clean-flow:
	rm -rf $(BUILD) $(SCRATCH)

# Later stages and the project's own checks
include $(wildcard mk/*.mk)
