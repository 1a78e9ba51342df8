# Release 2.0 of the six-lane part: its sources and its layout by the one-pass flow

REL2 := build/pdet_rel2
REL2_PATCHES := eco/eco1/apply.sh eco/eco1/rtl.patch eco/eco1/test.patch \
	eco/eco2/apply.sh eco/eco2/rtl.patch eco/eco2/test.patch \
	eco/eco3/apply.sh eco/eco3/rtl.patch eco/eco3/test.patch \
	release2/apply.sh release2/rtl.patch release2/test.patch
REL2_SOURCES := $(REL2_PATCHES) design.json $(RTL) $(sort $(wildcard tb/*)) $(sort $(wildcard tests/sims/*))
REL2_MAKE := $(MAKE) --no-print-directory PART=rel2 LANES=6 BUILD=$(REL2)

$(shell mkdir -p $(REL2); key=$$(cat $(REL2_SOURCES) | sha1sum | cut -c1-16); \
	[ "$$(cat $(REL2)/rel2_src.key 2>/dev/null)" = "$$key" ] || echo "$$key" > $(REL2)/rel2_src.key)

.PHONY: rel2 rel2-src rel2-ci-flow rel2-place-timing picture-rel2

rel2-src: $(REL2)/src/design.json

# Apply the patches of eco1 to eco3 and those of release 2.0 to a copy of the frozen sources
$(REL2)/src/design.json: $(REL2)/rel2_src.key
	bash release2/apply.sh $(REL2)/src

# Build the layout in a make of its own, whose base stages then read the release's sources and the one-pass stages
rel2: rel2-src
	$(REL2_MAKE) layout

# Synthesis through global placement, with the checks in every mode and the floorplan check with its fault
rel2-ci-flow: rel2-src
	$(REL2_MAKE) ci-flow check-floorplan check-floorplan-fault

# Placed timing before the tree in every mode
rel2-place-timing: rel2-src
	$(REL2_MAKE) $(REL2)/3_place.odb
	@for mode in func shift capture bist tap; do \
		MODE=$$mode LANES=6 BUILD=$(REL2) $(OPENROAD) -log $(REL2)/logs/3_timing_$$mode.log flow/lanes8/place_timing.tcl \
			> $(REL2)/logs/3_timing_$$mode.out 2>&1 || { grep -E "^Error" $(REL2)/logs/3_timing_$$mode.out; exit 1; }; \
		grep -E "^place_timing:" $(REL2)/logs/3_timing_$$mode.log; \
	done

# Picture of the final layout for the run record
picture-rel2: rel2
	$$PYTHON_EXE scripts/layout_picture.py $(REL2)/6_final.def runs/pdet_rel2_routed.png
