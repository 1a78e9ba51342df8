# Hand-off views of the final layout

VIEWS := $(BUILD)/views
VIEWS_FAULT := $(BUILD)/views_fault
SIGNOFF_OUT ?= build/signoff/pdet
STA := sta -no_init -no_splash -exit

# Corners and modes as the sign-off configuration lists them
VIEW_CORNERS := $(shell python3 -c 'import tomllib; \
	print(*(corner["name"] for corner in tomllib.load(open("signoff/pdet_common.toml", "rb"))["corner"]))')
VIEW_MODES := $(shell python3 -c 'import tomllib; \
	print(*(mode["name"] for mode in tomllib.load(open("signoff/pdet_common.toml", "rb"))["mode"]))')
mode_sdc = python3 -c 'import sys, tomllib; modes = tomllib.load(open("signoff/pdet_common.toml", "rb"))["mode"]; \
	print(*next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[1]))' $(1)

VIEW_NETLISTS := $(VIEWS)/pdet_chip.v $(VIEWS)/pdet_chip_pg.v $(VIEWS)/pdet_chip.lef
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS)/pdet_chip_%.spef)
VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEWS)/pdet_chip_%.lib)
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS)/pdet_chip_%.sdc)

.PHONY: views views-check views-check-fault

views: pad-map-csv $(VIEWS)/pdet_chip.gds $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)
	@[ -n "$(VIEW_CORNERS)" ] && [ -n "$(VIEW_MODES)" ] || { \
		echo "views: FAIL, no corners or modes read from signoff/pdet_common.toml"; exit 1; }
	@echo "views: in $(VIEWS)"
	@for view in $(VIEWS)/*; do printf "views: %6s  %s\n" "$$(du -h $$view | cut -f1)" "$$(basename $$view)"; done

$(VIEWS)/pdet_chip.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_NETLISTS) &: $(FINAL_GDS) scripts/write_views.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "views: netlists and abstract, log in $(LOGS)/views.log"
	VIEWS=$(VIEWS) $(OPENROAD) -log $(LOGS)/views.log scripts/write_views.tcl > /dev/null || { \
		grep -E "^write_views:" $(LOGS)/views.log; exit 1; }
	@grep -E "^write_views:" $(LOGS)/views.log

# Copy the extraction that the sign-off timed, which only a run of the sign-off writes
$(VIEWS)/pdet_chip_%.spef: $(SIGNOFF_OUT)/parasitics/%.spef $(FINAL_GDS)
	@[ $< -nt $(BUILD)/6_final.odb ] || { \
		echo "views: FAIL, $< is older than $(BUILD)/6_final.odb; run make signoff on this layout first"; exit 1; }
	@mkdir -p $(VIEWS)
	cp $< $@

$(SIGNOFF_OUT)/parasitics/%.spef:
	@echo "views: FAIL, $@ is missing; run make signoff (signoff run $(SIGNOFF_CONFIG)) on this layout first"
	@exit 1

$(VIEWS)/pdet_chip_%.lib: $(VIEWS)/pdet_chip_%.spef $(FINAL_GDS) scripts/write_views_timing.tcl $(SDC)
	@mkdir -p $(LOGS)
	@echo "views: timing model at $*, log in $(LOGS)/views_timing_$*.log"
	CORNER=$* SDC_FILES="$$($(call mode_sdc,func))" VIEWS=$(VIEWS) \
		$(OPENROAD) -log $(LOGS)/views_timing_$*.log scripts/write_views_timing.tcl > /dev/null || { \
		grep -E "^write_views_timing:" $(LOGS)/views_timing_$*.log; exit 1; }
	@grep -E "^write_views_timing:" $(LOGS)/views_timing_$*.log

$(VIEWS)/pdet_chip_%.sdc: $(VIEW_SPEFS) $(FINAL_GDS) scripts/write_views_sdc.tcl $(SDC)
	@mkdir -p $(LOGS)
	@echo "views: constraints of mode $*, log in $(LOGS)/views_sdc_$*.log"
	MODE=$* SDC_FILES="$$($(call mode_sdc,$*))" VIEWS=$(VIEWS) \
		$(OPENROAD) -log $(LOGS)/views_sdc_$*.log scripts/write_views_sdc.tcl > /dev/null || { \
		grep -E "^write_views_sdc:" $(LOGS)/views_sdc_$*.log; exit 1; }
	@grep -E "^write_views_sdc:" $(LOGS)/views_sdc_$*.log

# Top cell, seal ring, fill and bond pads of a GDS
define VIEWS_GDS_CHECK
import sys
import klayout.db as db

top_name = "pdet_chip"
bond_cell = "bondpad_70x70"
pad_count = 64
seal_layer = (39, 0)
fill_layers = {"Activ": (1, 22), "GatPoly": (5, 22), "Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22),
               "Metal4": (50, 22), "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22)}

layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    print(f"views_gds: FAIL, {sys.argv[1]} has top cells {tops}, not {top_name} alone")
    sys.exit(1)
top = layout.top_cell()
box = top.dbbox()
print(f"views_gds: {sys.argv[1]}, top cell {top_name}, {box.width():.1f} x {box.height():.1f} um")

def drawn(layer):
    index = layout.find_layer(*layer)
    return index is not None and not top.begin_shapes_rec(index).at_end()

failures = []
if not drawn(seal_layer):
    failures.append("no seal ring (EdgeSeal 39/0)")
empty = [name for name, layer in fill_layers.items() if not drawn(layer)]
if empty:
    failures.append(f"no fill on {', '.join(empty)}")
pads = sum(1 for inst in top.each_inst() if inst.cell.name == bond_cell)
if pads != pad_count:
    failures.append(f"{pads} bond pads, the chip has {pad_count}")
print(f"views_gds: seal ring {'found' if drawn(seal_layer) else 'missing'}, fill on {len(fill_layers) - len(empty)} "
      f"of {len(fill_layers)} layers, {pads} bond pads")
for failure in failures:
    print(f"views_gds: FAIL, {failure}")
sys.exit(1 if failures else 0)
endef
export VIEWS_GDS_CHECK

# Read every view back: the netlist with the extraction in each mode, the netlist with supply pins, the abstract
# with the models, and the GDS
views-check: views
	@for mode in $(VIEW_MODES); do \
		echo "views-check: netlist, extraction and constraints in $$mode mode, log in $(LOGS)/views_check_$$mode.log"; \
		MODE=$$mode VIEWS=$(VIEWS) $(STA) scripts/views_readback.tcl > $(LOGS)/views_check_$$mode.log 2>&1; status=$$?; \
		grep -E "^views_readback:" $(LOGS)/views_check_$$mode.log; \
		if grep -E "^(Warning|Error)" $(LOGS)/views_check_$$mode.log; then \
			echo "views-check: FAIL, warnings above in $$mode mode"; exit 1; fi; \
		[ $$status -eq 0 ] || { echo "views-check: FAIL in $$mode mode"; exit 1; }; \
	done
	@echo "views-check: netlist with supply pins, log in $(LOGS)/views_check_pg.log"
	@VIEWS=$(VIEWS) $(OPENROAD) -log $(LOGS)/views_check_pg.log scripts/views_readback_pg.tcl > /dev/null; status=$$?; \
	grep -E "^views_readback_pg:" $(LOGS)/views_check_pg.log; \
	if grep -E "^\[(WARNING|ERROR)" $(LOGS)/views_check_pg.log; then \
		echo "views-check: FAIL, warnings above in the netlist with supply pins"; exit 1; fi; \
	[ $$status -eq 0 ] || { echo "views-check: FAIL in the netlist with supply pins"; exit 1; }
	@echo "views-check: abstract and timing models, log in $(LOGS)/views_check_abstract.log"
	@CORNERS="$(VIEW_CORNERS)" VIEWS=$(VIEWS) $(OPENROAD) -log $(LOGS)/views_check_abstract.log \
		scripts/views_readback_abstract.tcl > /dev/null; status=$$?; \
	grep -E "^views_readback_abstract:" $(LOGS)/views_check_abstract.log; \
	if grep -E "^\[(WARNING|ERROR)" $(LOGS)/views_check_abstract.log; then \
		echo "views-check: FAIL, warnings above in the abstract and models"; exit 1; fi; \
	[ $$status -eq 0 ] || { echo "views-check: FAIL in the abstract and models"; exit 1; }
	@echo "views-check: GDS"
	@$$PYTHON_EXE -c "$$VIEWS_GDS_CHECK" $(VIEWS)/pdet_chip.gds
	@echo "views-check: PASS"

# Copy a GDS without its seal ring
define VIEWS_STRIP_SEAL
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.delete_layer(layout.find_layer(39, 0))
layout.write(sys.argv[2])
endef
export VIEWS_STRIP_SEAL

# Move one bond pad of a copy of the final database off its port
define VIEWS_MOVE_PAD
read_db $$::env(LAYOUT_DB)
set pad [[ord::get_db_block] findInst IO_BOND_u_pad_n_tap_tdi]
lassign [$$pad getLocation] x y
$$pad setPlacementStatus PLACED
$$pad setLocation [expr {$$x + 10000}] $$y
write_db $$::env(FAULT_DB)
endef
export VIEWS_MOVE_PAD

# The bond pad check must reject a moved bond pad, and the read-back a SPEF cut short, an open supply pin, a timing
# model that lost a pin and a GDS without its seal ring
views-check-fault: views
	@rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)/moved
	@echo "$$VIEWS_MOVE_PAD" | LAYOUT_DB=$(BUILD)/6_final.odb FAULT_DB=$(VIEWS_FAULT)/moved.odb \
		$(OPENROAD) -log $(LOGS)/views_fault_move.log /dev/stdin > /dev/null || { tail -n 3 $(LOGS)/views_fault_move.log; exit 1; }
	@echo "views-check-fault: bond pad IO_BOND_u_pad_n_tap_tdi moved 10 um in a copy of 6_final.odb"
	@if LAYOUT_DB=$(VIEWS_FAULT)/moved.odb VIEWS=$(VIEWS_FAULT)/moved $(OPENROAD) -log $(LOGS)/views_fault_pad.log \
		scripts/write_views.tcl > /dev/null; then \
		echo "views-check-fault: FAIL, the views were written from a moved bond pad"; exit 1; fi
	@grep -E "^write_views: FAIL" $(LOGS)/views_fault_pad.log
	@grep -q "^write_views: FAIL, a shape of port tap_tdi on TopMetal2 lies on no bond pad" $(LOGS)/views_fault_pad.log && \
		grep -q "^write_views: FAIL, bond pad IO_BOND_u_pad_n_tap_tdi is no port shape" $(LOGS)/views_fault_pad.log || { \
		echo "views-check-fault: FAIL, the views were refused but not for the moved bond pad"; exit 1; }
	@for view in $(VIEWS)/*; do ln -s $$(realpath $$view) $(VIEWS_FAULT)/; done
	@spef=pdet_chip_$(firstword $(VIEW_CORNERS)).spef; rm $(VIEWS_FAULT)/$$spef; \
	nets=$$(grep -c "^\*D_NET" $(VIEWS)/$$spef); \
	awk -v half=$$((nets / 2)) '/^\*D_NET/ { nets++ } nets > half { exit } { print }' $(VIEWS)/$$spef > $(VIEWS_FAULT)/$$spef; \
	echo "views-check-fault: $$spef cut after $$((nets / 2)) of its $$nets nets"
	@if MODE=func VIEWS=$(VIEWS_FAULT) $(STA) scripts/views_readback.tcl > $(LOGS)/views_fault_spef.log 2>&1; then \
		grep -E "^views_readback:" $(LOGS)/views_fault_spef.log; \
		echo "views-check-fault: FAIL, the read-back passed the cut SPEF"; exit 1; fi
	@grep -E "^views_readback: .*(FAIL|drivers)|^Error" $(LOGS)/views_fault_spef.log
	@grep -q "^views_readback: FAIL, [0-9]* drivers inside the chip without parasitics" $(LOGS)/views_fault_spef.log || { \
		echo "views-check-fault: FAIL, the read-back failed on the cut SPEF but found no nets without parasitics"; exit 1; }
	@rm $(VIEWS_FAULT)/pdet_chip_pg.v; sed '0,/\.VDD(VDD)/s//.VDD()/' $(VIEWS)/pdet_chip_pg.v > $(VIEWS_FAULT)/pdet_chip_pg.v
	@echo "views-check-fault: first VDD pin left open in pdet_chip_pg.v"
	@if VIEWS=$(VIEWS_FAULT) $(OPENROAD) -log $(LOGS)/views_fault_pg.log scripts/views_readback_pg.tcl > /dev/null; then \
		echo "views-check-fault: FAIL, the read-back passed an open supply pin"; exit 1; fi
	@grep -E "^views_readback_pg: FAIL" $(LOGS)/views_fault_pg.log
	@grep -q "^views_readback_pg: FAIL, 1 supply pins on no supply port" $(LOGS)/views_fault_pg.log || { \
		echo "views-check-fault: FAIL, the read-back failed on the netlist but not on the open pin alone"; exit 1; }
	@lib=pdet_chip_$(lastword $(VIEW_CORNERS)).lib; rm $(VIEWS_FAULT)/$$lib; \
	awk '/^    pin\("tap_tdi"\)/ { skip = 1 } !skip { print } skip && /^    }/ { skip = 0 }' $(VIEWS)/$$lib \
		> $(VIEWS_FAULT)/$$lib; \
	echo "views-check-fault: pin tap_tdi taken out of $$lib"
	@if CORNERS="$(VIEW_CORNERS)" VIEWS=$(VIEWS_FAULT) $(OPENROAD) -log $(LOGS)/views_fault_lib.log \
		scripts/views_readback_abstract.tcl > /dev/null; then \
		echo "views-check-fault: FAIL, the read-back passed the model without tap_tdi"; exit 1; fi
	@grep -E "^views_readback_abstract: FAIL" $(LOGS)/views_fault_lib.log
	@lib=pdet_chip_$(lastword $(VIEW_CORNERS)).lib; \
	[ $$(grep -c "^views_readback_abstract: FAIL, pin" $(LOGS)/views_fault_lib.log) -eq 1 ] && \
		grep -q "^views_readback_abstract: FAIL, pin tap_tdi of the abstract is missing in $$lib" \
		$(LOGS)/views_fault_lib.log || { \
		echo "views-check-fault: FAIL, the read-back failed on the model but not on tap_tdi alone"; exit 1; }
	@$$PYTHON_EXE -c "$$VIEWS_STRIP_SEAL" $(VIEWS)/pdet_chip.gds $(VIEWS_FAULT)/unsealed.gds
	@echo "views-check-fault: seal ring taken out of a copy of pdet_chip.gds"
	@if $$PYTHON_EXE -c "$$VIEWS_GDS_CHECK" $(VIEWS_FAULT)/unsealed.gds > $(LOGS)/views_fault_gds.log 2>&1; then \
		cat $(LOGS)/views_fault_gds.log; echo "views-check-fault: FAIL, the read-back passed a GDS without seal ring"; exit 1; fi
	@cat $(LOGS)/views_fault_gds.log
	@[ "$$(grep "FAIL" $(LOGS)/views_fault_gds.log)" = "views_gds: FAIL, no seal ring (EdgeSeal 39/0)" ] || { \
		echo "views-check-fault: FAIL, the read-back failed on the GDS but not on the seal ring alone"; exit 1; }
	@echo "views-check-fault: PASS, the checks caught all five faults"
