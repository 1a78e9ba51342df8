# Release 1.3 sources: eco3's patches on eco2's, and their synthesis

ECO3 := build/pdet_eco3
ECO3_BASE := build/pdet_eco2
ECO3_LOGS := $(ECO3)/logs
ECO3_PATCHES := eco/eco1/apply.sh eco/eco1/rtl.patch eco/eco1/test.patch \
	eco/eco2/apply.sh eco/eco2/rtl.patch eco/eco2/test.patch \
	eco/eco3/apply.sh eco/eco3/rtl.patch eco/eco3/test.patch
ECO3_SOURCES := $(ECO3_PATCHES) design.json $(RTL) $(sort $(wildcard tb/*)) $(sort $(wildcard tests/sims/*))

# Keep one key file per stage of the change, named apart from the base stages' keys in the same folder
define eco3_key
$(shell mkdir -p $(ECO3); key=$$(cat $(2) | sha1sum | cut -c1-16); \
	[ "$$(cat $(ECO3)/eco3_$(1).key 2>/dev/null)" = "$$key" ] || echo "$$key" > $(ECO3)/eco3_$(1).key)
endef
$(call eco3_key,src,$(ECO3_SOURCES))
$(call eco3_key,synth,flow/setup.tcl flow/synth.tcl eco/eco1/apply.sh eco/eco2/apply.sh eco/eco3/apply.sh \
	eco/eco1/rtl.patch eco/eco2/rtl.patch eco/eco3/rtl.patch design.json $(RTL))

# Leave the rules out when the own checks parse the Makefile with BUILD set to this folder, where the base stages'
# rules name the same files
ifneq ($(abspath $(BUILD)),$(abspath $(ECO3)))

.PHONY: eco3-src

eco3-src: $(ECO3)/src/design.json

# Apply the patches of eco1, eco2 and eco3 to a copy of the frozen sources
$(ECO3)/src/design.json: $(ECO3)/eco3_src.key
	bash eco/eco3/apply.sh $(ECO3)/src

# Synthesize again only when the patched RTL changes, not when the copied testbench does
$(ECO3)/1_synth.v: $(ECO3)/eco3_synth.key | $(ECO3)/src/design.json
	@mkdir -p $(ECO3_LOGS)
	@echo "eco3: synthesizing the patched RTL, log in $(ECO3_LOGS)/1_synth.log"
	SOURCES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO3)/src/design.json"))["files"]))')" \
		BUILD=$(ECO3) yosys -q -l $(ECO3_LOGS)/1_synth.log -c flow/synth.tcl
	@cat $(ECO3)/reports/synth_units.txt

endif
