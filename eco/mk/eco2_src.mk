# Release 1.2 sources: eco2's patches on eco1's, and their synthesis

ECO2 := build/pdet_eco2
ECO2_BASE := build/pdet_eco1
ECO2_LOGS := $(ECO2)/logs
ECO2_PATCHES := eco/eco1/apply.sh eco/eco1/rtl.patch eco/eco1/test.patch \
	eco/eco2/apply.sh eco/eco2/rtl.patch eco/eco2/test.patch
ECO2_SOURCES := $(ECO2_PATCHES) design.json $(RTL) $(sort $(wildcard tb/*)) $(sort $(wildcard tests/sims/*))

# Keep one key file per stage of the change, named apart from the base stages' keys in the same folder
define eco2_key
$(shell mkdir -p $(ECO2); key=$$(cat $(2) | sha1sum | cut -c1-16); \
	[ "$$(cat $(ECO2)/eco2_$(1).key 2>/dev/null)" = "$$key" ] || echo "$$key" > $(ECO2)/eco2_$(1).key)
endef
$(call eco2_key,src,$(ECO2_SOURCES))
$(call eco2_key,synth,flow/setup.tcl flow/synth.tcl eco/eco1/apply.sh eco/eco2/apply.sh \
	eco/eco1/rtl.patch eco/eco2/rtl.patch design.json $(RTL))

# Leave the rules out when the own checks parse the Makefile with BUILD set to this folder, where the base stages'
# rules name the same files
ifneq ($(abspath $(BUILD)),$(abspath $(ECO2)))

.PHONY: eco2-src

eco2-src: $(ECO2)/src/design.json

# Apply eco1's and eco2's patches to a copy of the frozen sources
$(ECO2)/src/design.json: $(ECO2)/eco2_src.key
	bash eco/eco2/apply.sh $(ECO2)/src

# Synthesize again only when the patched RTL changes, not when the copied testbench does
$(ECO2)/1_synth.v: $(ECO2)/eco2_synth.key | $(ECO2)/src/design.json
	@mkdir -p $(ECO2_LOGS)
	@echo "eco2: synthesizing the patched RTL, log in $(ECO2_LOGS)/1_synth.log"
	SOURCES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO2)/src/design.json"))["files"]))')" \
		BUILD=$(ECO2) yosys -q -l $(ECO2_LOGS)/1_synth.log -c flow/synth.tcl
	@cat $(ECO2)/reports/synth_units.txt

endif
