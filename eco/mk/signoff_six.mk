# Full sign-off of releases 1.0 to 1.3 and of the eight-lane part, with the project's own checks on each

OWN_CHECKS := sims sims-fault check-layout idle-power idle-power-fault idle-power-view-fault check-fill-density \
	check-fill-density-fault \
	check-fill-timing check-fill-timing-fault \
	views-check views-check-fault
OWN_CHECKS_POWER := $(filter idle-power%,$(OWN_CHECKS))
OWN_CHECKS_LAYOUT := $(filter-out idle-power%,$(OWN_CHECKS))

# Settings of the own checks and views on the layouts of the ECOs. The base flow's tree stage stays the one that the
# fault targets plant their faults in.
ECO1_CHECK_VARS := BUILD=$(ECO1) BASE_BUILD=$(ECO1_BASE) SIGNOFF_CONFIG=signoff/pdet_eco1.toml \
	SIGNOFF_OUT=build/signoff/pdet_eco1 SIM_SRC=$(ECO1)/src/tests/sims DESIGN_JSON=$(ECO1)/src/design.json
ECO2_CHECK_VARS := BUILD=$(ECO2) BASE_BUILD=$(ECO1_BASE) SIGNOFF_CONFIG=signoff/pdet_eco2.toml \
	SIGNOFF_OUT=build/signoff/pdet_eco2 SIM_SRC=$(ECO2)/src/tests/sims DESIGN_JSON=$(ECO2)/src/design.json
ECO3_CHECK_VARS := BUILD=$(ECO3) BASE_BUILD=$(ECO1_BASE) SIGNOFF_CONFIG=signoff/pdet_eco3.toml \
	SIGNOFF_OUT=build/signoff/pdet_eco3 SIM_SRC=$(ECO3)/src/tests/sims DESIGN_JSON=$(ECO3)/src/design.json \
	FROZEN_START=$(ECO3_BASE)/6_final.def FROZEN_NETS=$(ECO3)/reports/changed_nets.txt \
	FROZEN_ARGS="--metal-only --changed-nets $(ECO3)/reports/changed_nets.txt"
OWN_CHECKS_VIEWS := $(filter views%,$(OWN_CHECKS_LAYOUT))
OWN_CHECKS_BEFORE_VIEWS := $(filter-out views%,$(OWN_CHECKS_LAYOUT))
OWN_CHECKS_FROZEN := check-frozen-cells check-frozen-cells-fault
OWN_CHECKS_MASKS := check-mask-diff check-mask-diff-fault
ECO3_SIGNOFF_ARGS ?= --record
EARLIER_JOBS ?= 4

SIX_THREADS ?= 8
LANES8_THREADS ?= 7

.PHONY: signoff signoff-six own-checks own-checks-eco1 own-checks-eco2 own-checks-eco3 views-eco1 views-eco2 views-eco3

# Run the recipes in bash for PIPESTATUS, which the default shell lacks
signoff: private SHELL := /bin/bash
signoff-six: private SHELL := /bin/bash

# Rebuild and judge both parts side by side, the threads split over the cores: the six-lane releases in one half and
# the eight-lane part in the other
signoff:
	@mkdir -p build/own
	$(MAKE) --no-print-directory signoff-lanes8 THREADS=$(LANES8_THREADS) > build/own/signoff_lanes8_half.log 2>&1 & \
		lanes8_pid=$$!; \
	$(MAKE) --no-print-directory signoff-six THREADS=$(SIX_THREADS); six=$$?; \
	wait $$lanes8_pid; lanes8=$$?; tail -n 40 build/own/signoff_lanes8_half.log; \
	echo "signoff: six-lane releases $$six, eight-lane part $$lanes8 (0 is a pass)"; \
	[ $$six -eq 0 ] && [ $$lanes8 -eq 0 ]

# Judge each release while the next is built: release 1.0 while eco1 is built, release 1.1 while eco2 is built,
# release 1.2 while eco3 is built. Then judge release 1.3 beside its own checks and the mask comparison, and build
# its hand-off views from the extraction that its sign-off timed before the checks that read them.
signoff-six: $(BUILD)/6_final.gds
	@mkdir -p build/own
	signoff run signoff/pdet.toml -D build=$(BUILD) -j $(EARLIER_JOBS) $(SIGNOFF_ARGS) > build/own/signoff.log 2>&1 & \
		base_pid=$$!; \
	$(MAKE) --no-print-directory eco1 2>&1 | tee build/own/eco1.log; eco1=$${PIPESTATUS[0]}; \
	[ $$eco1 -eq 0 ] || { wait $$base_pid; exit 1; }; \
	signoff run signoff/pdet_eco1.toml -j $(EARLIER_JOBS) $(ECO1_SIGNOFF_ARGS) > build/own/signoff_eco1.log 2>&1 & \
		eco1_pid=$$!; \
	$(MAKE) --no-print-directory eco2 2>&1 | tee build/own/eco2.log; eco2=$${PIPESTATUS[0]}; \
	[ $$eco2 -eq 0 ] || { wait $$base_pid $$eco1_pid; exit 1; }; \
	signoff run signoff/pdet_eco2.toml -j $(EARLIER_JOBS) $(ECO2_SIGNOFF_ARGS) > build/own/signoff_eco2.log 2>&1 & \
		eco2_pid=$$!; \
	$(MAKE) --no-print-directory eco3 2>&1 | tee build/own/eco3.log; eco3=$${PIPESTATUS[0]}; \
	wait $$base_pid; base=$$?; grep -E "^(PASS|FAIL|OPEN|N/A) |^ +fail |^SIGNOFF" build/own/signoff.log; \
	wait $$eco1_pid; eco1=$$?; grep -E "^(PASS|FAIL|OPEN|N/A) |^ +fail |^SIGNOFF" build/own/signoff_eco1.log; \
	wait $$eco2_pid; eco2=$$?; grep -E "^(PASS|FAIL|OPEN|N/A) |^ +fail |^SIGNOFF" build/own/signoff_eco2.log; \
	[ $$eco3 -eq 0 ] || exit 1; \
	signoff run signoff/pdet_eco3.toml -j $(THREADS) $(ECO3_SIGNOFF_ARGS) > build/own/signoff_eco3.log 2>&1 & eco3_pid=$$!; \
	$(ECO3_CHECK_VARS) bash scripts/own_checks.sh $(OWN_CHECKS_POWER) > build/own/own_checks_power.log 2>&1 & power_pid=$$!; \
	$(ECO3_CHECK_VARS) bash scripts/own_checks.sh $(OWN_CHECKS_BEFORE_VIEWS) $(OWN_CHECKS_FROZEN) $(OWN_CHECKS_MASKS); \
		own=$$?; \
	wait $$eco3_pid; eco3=$$?; cat build/own/signoff_eco3.log; \
	$(MAKE) --no-print-directory views $(ECO3_CHECK_VARS) 2>&1 | tee build/own/views.log; views=$${PIPESTATUS[0]}; \
	$(ECO3_CHECK_VARS) bash scripts/own_checks.sh $(OWN_CHECKS_VIEWS); own_views=$$?; \
	wait $$power_pid; power=$$?; cat build/own/own_checks_power.log; \
	echo "signoff: pdet $$base, pdet_eco1 $$eco1, pdet_eco2 $$eco2, pdet_eco3 $$eco3, views $$views," \
		"own checks $$own, $$own_views and $$power (0 is a pass)"; \
	[ $$base -eq 0 ] && [ $$eco1 -eq 0 ] && [ $$eco2 -eq 0 ] && [ $$eco3 -eq 0 ] && [ $$views -eq 0 ] && \
		[ $$own -eq 0 ] && [ $$own_views -eq 0 ] && [ $$power -eq 0 ]

# Own checks on either layout
own-checks: $(BUILD)/6_final.gds
	bash scripts/own_checks.sh $(OWN_CHECKS)

own-checks-eco1: $(ECO1)/6_final.gds
	$(ECO1_CHECK_VARS) bash scripts/own_checks.sh $(OWN_CHECKS)

views-eco1: $(ECO1)/6_final.gds
	$(MAKE) --no-print-directory views $(ECO1_CHECK_VARS)

own-checks-eco2: $(ECO2)/6_final.gds
	$(ECO2_CHECK_VARS) bash scripts/own_checks.sh $(OWN_CHECKS) $(OWN_CHECKS_FROZEN)

views-eco2: $(ECO2)/6_final.gds
	$(MAKE) --no-print-directory views $(ECO2_CHECK_VARS)

own-checks-eco3: $(ECO3)/6_final.gds
	$(ECO3_CHECK_VARS) bash scripts/own_checks.sh $(OWN_CHECKS) $(OWN_CHECKS_FROZEN) $(OWN_CHECKS_MASKS)

views-eco3: $(ECO3)/6_final.gds
	$(MAKE) --no-print-directory views $(ECO3_CHECK_VARS)
