# Final-netlist simulations: scan shift, BIST readback and the four-state reset

SIMS := $(CHECK_DIR)/sims
SIM_SRC ?= tests/sims
DESIGN_JSON ?= design.json

export SIMS SIM_SRC DESIGN_JSON

# Only the base flow has a placed database to fall back on
SIM_FALLBACK := $(if $(filter $(BASE_BUILD),$(BUILD)),$(SIMS)/pdet_place.v,$(BUILD)/6_final.v)
SIM_NETLIST := $(or $(NETLIST),$(wildcard $(BUILD)/6_final.v),$(SIM_FALLBACK))

.PHONY: sims sims-fault sim-scan-shift sim-bist sim-reset-x sim-scan-shift-fault sim-bist-fault sim-reset-x-fault \
	bench-coef-fault

sims: sim-scan-shift sim-bist sim-reset-x

sims-fault: sim-scan-shift-fault sim-bist-fault sim-reset-x-fault

# Netlist of the placed database until the routed one exists
$(SIMS)/pdet_place.v: $(BUILD)/3_place.odb
	@mkdir -p $(SIMS)
	DATABASE=$< NETLIST=$@ $(OPENROAD) -log $(SIMS)/write_netlist.log tests/sims/write_netlist.tcl > /dev/null

sim-scan-shift: $(SIM_NETLIST)
	bash scripts/sim_scan_shift.sh $(SIM_NETLIST)

# Clean march, then one with a stuck read bit planted in the u_hist_b SRAM model
sim-bist: $(SIM_NETLIST)
	bash scripts/sim_bist.sh $(SIM_NETLIST)

sim-reset-x: $(SIM_NETLIST)
	bash scripts/sim_reset_x.sh $(SIM_NETLIST)

# Each simulation must reject a damaged netlist, and for the expected reason

# Leave the scan input of chain 3's last flop open, and take the test bypass off the core reset synchronizer
sim-scan-shift-fault: $(SIM_NETLIST)
	@last=$$(awk '$$1 == 3 {print $$5}' $(BUILD)/reports/scan_chains.txt); \
	python3 tests/sims/damage_netlist.py $(SIM_NETLIST) $(SIMS)/scan_fault.v pin "$$last" SCD open || exit 1; \
	if bash scripts/sim_scan_shift.sh $(SIMS)/scan_fault.v; then \
		echo "sim-scan-shift-fault: FAIL, the shift passed a chain with an open scan input"; exit 1; fi; \
	grep -q "FAIL, chain 3 " $(SIMS)/scan_shift_scan_fault.log || { \
		echo "sim-scan-shift-fault: FAIL, the shift failed but not on chain 3"; exit 1; }; \
	[ $$(grep -c "bits arrived in order" $(SIMS)/scan_shift_scan_fault.log) -eq 7 ] || { \
		echo "sim-scan-shift-fault: FAIL, chains other than 3 failed too"; exit 1; }; \
	echo "sim-scan-shift-fault: the shift caught the open scan input on chain 3"
	@python3 tests/sims/damage_netlist.py $(SIM_NETLIST) $(SIMS)/bypass_fault.v \
		loads 'u_core.core_rst_n' 'u_core.u_rst_core.stage[1]' || exit 1; \
	if bash scripts/sim_scan_shift.sh $(SIMS)/bypass_fault.v; then \
		echo "sim-scan-shift-fault: FAIL, the shift passed a core reset driven from scan flops"; exit 1; fi; \
	grep -q "FAIL, chain [0-7] loses" $(SIMS)/scan_shift_bypass_fault.log || { \
		echo "sim-scan-shift-fault: FAIL, the shift failed but lost no bits"; exit 1; }; \
	echo "sim-scan-shift-fault: PASS, the shift caught the open scan input and the reset driven from scan flops"

# Tie one read data bit of u_pkt_b1 low at its pin register
sim-bist-fault: $(SIM_NETLIST)
	@python3 tests/sims/damage_netlist.py $(SIM_NETLIST) $(SIMS)/bist_fault.v \
		pin 'u_core.u_replay.u_pkt_b1.dout_reg[5]_reg' D 0 || exit 1; \
	if bash scripts/sim_bist.sh $(SIMS)/bist_fault.v; then \
		echo "sim-bist-fault: FAIL, BIST passed a stuck read bit"; exit 1; fi; \
	grep -q "FAIL, u_pkt_b1 pass bit reads 0" $(SIMS)/bist_bist_fault.log || { \
		echo "sim-bist-fault: FAIL, BIST failed but not on u_pkt_b1 alone"; exit 1; }; \
	[ $$(grep -c "pass bit reads" $(SIMS)/bist_bist_fault.log) -eq 1 ] || { \
		echo "sim-bist-fault: FAIL, more than u_pkt_b1 failed"; exit 1; }; \
	echo "sim-bist-fault: PASS, BIST reported u_pkt_b1 alone"

# Take the chip reset off the TAP's test mode register
sim-reset-x-fault: $(SIM_NETLIST)
	@python3 tests/sims/damage_netlist.py $(SIM_NETLIST) $(SIMS)/reset_fault.v \
		pin 'u_core.u_tap.test_mode_reg_reg' RESET_B 1 || exit 1; \
	if bash scripts/sim_reset_x.sh $(SIMS)/reset_fault.v; then \
		echo "sim-reset-x-fault: FAIL, the reset run passed an unreset test mode"; exit 1; fi; \
	grep -q "RESET X PASS" $(SIMS)/reset_x_rtl_reset_fault.log || { \
		echo "sim-reset-x-fault: FAIL, the RTL run failed too"; exit 1; }; \
	grep -q "^reset_x: FAIL" $(SIMS)/reset_x_reset_fault.log || { \
		echo "sim-reset-x-fault: FAIL, the netlist run did not report a failure of its own"; exit 1; }; \
	echo "sim-reset-x-fault: PASS, the reset run caught the unreset test mode"

# Gate the host coefficient write with the receiver reset in a copy of the RTL, which regs and bist must catch
bench-coef-fault:
	bash scripts/bench_coef_fault.sh
