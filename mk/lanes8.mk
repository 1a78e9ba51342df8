# The eight-lane part pdet_lanes8: its sources, its layout and its sign-off

LANES8 := build/pdet_lanes8
LANES8_PATCHES := eco/eco1/apply.sh eco/eco1/rtl.patch eco/eco1/test.patch \
	eco/eco2/apply.sh eco/eco2/rtl.patch eco/eco2/test.patch \
	eco/eco3/apply.sh eco/eco3/rtl.patch eco/eco3/test.patch \
	release2/apply.sh release2/rtl.patch release2/test.patch \
	part/lanes8/apply.sh part/lanes8/rtl.patch part/lanes8/test.patch
LANES8_SOURCES := $(LANES8_PATCHES) design.json $(RTL) $(sort $(wildcard tb/*)) $(sort $(wildcard tests/sims/*))
LANES8_MAKE := $(MAKE) --no-print-directory PART=lanes8 LANES=8 BUILD=$(LANES8)
LANES8_CHECK_VARS := PART=lanes8 LANES=8 BUILD=$(LANES8) SIGNOFF_CONFIG=signoff/pdet_lanes8.toml \
	SIGNOFF_OUT=build/signoff/pdet_lanes8 SIM_SRC=$(LANES8)/src/tests/sims DESIGN_JSON=$(LANES8)/src/design.json

$(shell mkdir -p $(LANES8); key=$$(cat $(LANES8_SOURCES) | sha1sum | cut -c1-16); \
	[ "$$(cat $(LANES8)/lanes8_src.key 2>/dev/null)" = "$$key" ] || echo "$$key" > $(LANES8)/lanes8_src.key)

.PHONY: lanes8 lanes8-src lanes8-ci-flow lanes8-place-timing picture-lanes8

lanes8-src: $(LANES8)/src/design.json

# Apply the patches of eco1 to eco3, release 2.0's and the part's own to a copy of the frozen sources
$(LANES8)/src/design.json: $(LANES8)/lanes8_src.key
	bash part/lanes8/apply.sh $(LANES8)/src

# Build the part's layout in a make of its own, whose base stages then read the part's sources and scripts
lanes8: lanes8-src
	$(LANES8_MAKE) layout

# Synthesis through global placement, with the checks that CI makes of the six-lane part
lanes8-ci-flow: lanes8-src
	$(LANES8_MAKE) ci-flow check-floorplan check-floorplan-fault

# Placed timing before the tree in every mode, with the paths that the eight-lane placements of the frozen RTL missed
lanes8-place-timing: lanes8-src
	$(LANES8_MAKE) $(LANES8)/3_place.odb
	@for mode in func shift capture bist tap; do \
		MODE=$$mode LANES=8 BUILD=$(LANES8) $(OPENROAD) -log $(LANES8)/logs/3_timing_$$mode.log flow/lanes8/place_timing.tcl \
			> $(LANES8)/logs/3_timing_$$mode.out 2>&1 || { grep -E "^Error" $(LANES8)/logs/3_timing_$$mode.out; exit 1; }; \
		grep -E "^place_timing:" $(LANES8)/logs/3_timing_$$mode.log; \
	done

# Picture of the final layout for the run record
picture-lanes8: lanes8
	$$PYTHON_EXE scripts/layout_picture.py $(LANES8)/6_final.def runs/pdet_lanes8_rel2_routed.png
