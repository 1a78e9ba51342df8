# Idle power against full load

POWER := build/power
POWER_NETLIST := $(or $(NETLIST),$(BUILD)/6_final.v)
POWER_DB := $(or $(DATABASE),$(BUILD)/6_final.odb)
POWER_LAYOUT := $(if $(NETLIST)$(DATABASE),,$(BUILD)/6_final.gds)

.PHONY: idle-power idle-power-fault

idle-power: $(POWER_LAYOUT)
	bash scripts/idle_power.sh $(POWER_NETLIST) $(POWER_DB)

# The check must reject the workload's own window taken as the idle period
idle-power-fault: $(POWER_LAYOUT)
	@mkdir -p $(POWER)
	@if IDLE_TEST=workload bash scripts/idle_power.sh $(POWER_NETLIST) $(POWER_DB) > $(POWER)/idle_power_fault.out; then \
		cat $(POWER)/idle_power_fault.out; \
		echo "idle-power-fault: FAIL, the check passed the workload as the idle period"; exit 1; fi
	@cat $(POWER)/idle_power_fault.out
	@grep -qE "^idle_power: full load .* ratio 100\.0%" $(POWER)/idle_power_fault.out || { \
		echo "idle-power-fault: FAIL, the check failed but not on a ratio of 100%"; exit 1; }
	@echo "idle-power-fault: PASS, the check rejected the workload as the idle period"
