# Idle power against full load

# Each part keeps its own folder. A recursive assignment, so that a value exported by the make that runs the own
# checks of another part (make signoff runs both side by side) cannot take its place; set it on the command line.
POWER_DIR = $(CHECK_DIR)/power
POWER_NETLIST := $(or $(NETLIST),$(BUILD)/6_final.v)
POWER_DB := $(or $(DATABASE),$(BUILD)/6_final.odb)
POWER_LAYOUT := $(if $(NETLIST)$(DATABASE),,$(FINAL_GDS))

export POWER_DIR

.PHONY: idle-power idle-power-fault idle-power-view-fault

idle-power: $(POWER_LAYOUT)
	bash scripts/idle_power.sh $(POWER_NETLIST) $(POWER_DB)

# The check must reject the workload's own window taken as the idle period
idle-power-fault: $(POWER_LAYOUT)
	@mkdir -p $(POWER_DIR)
	@if IDLE_TEST=workload bash scripts/idle_power.sh $(POWER_NETLIST) $(POWER_DB) > $(POWER_DIR)/idle_power_fault.out; then \
		cat $(POWER_DIR)/idle_power_fault.out; \
		echo "idle-power-fault: FAIL, the check passed the workload as the idle period"; exit 1; fi
	@cat $(POWER_DIR)/idle_power_fault.out
	@grep -qE "^idle_power: typ_1p20V_25C full load .* ratio 100\.0% \(limit" $(POWER_DIR)/idle_power_fault.out || { \
		echo "idle-power-fault: FAIL, the check failed but not on a ratio of 100% at the typical corner"; exit 1; }
	@echo "idle-power-fault: PASS, the check rejected the workload as the idle period"

# A corner session must stop on a kit without one of its SRAM views
idle-power-view-fault: $(POWER_LAYOUT)
	bash tests/power/corner_view_fault.sh $(POWER_DB)
