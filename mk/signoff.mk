# Full sign-off of release 1.0 and of the eco1 change, then the project's own checks on the change's layout

OWN_CHECKS := sims sims-fault check-layout idle-power idle-power-fault idle-power-view-fault check-fill-density \
	check-fill-density-fault \
	check-fill-timing check-fill-timing-fault \
	views-check views-check-fault
OWN_CHECKS_POWER := $(filter idle-power%,$(OWN_CHECKS))
OWN_CHECKS_LAYOUT := $(filter-out idle-power%,$(OWN_CHECKS))

# Settings of the own checks and views on the layout of eco1
ECO1_CHECK_VARS := BUILD=$(ECO1) BASE_BUILD=$(ECO1_BASE) SIGNOFF_CONFIG=signoff/pdet_eco1.toml \
	SIGNOFF_OUT=build/signoff/pdet_eco1 SIM_SRC=$(ECO1)/src/tests/sims DESIGN_JSON=$(ECO1)/src/design.json

.PHONY: signoff own-checks own-checks-eco1 views-eco1

# Run the recipe in bash for PIPESTATUS, which the default shell lacks
signoff: private SHELL := /bin/bash

# Judge the base while the change is built, judge the change, build the hand-off views from the extraction that its
# sign-off timed, and run the own checks on its layout, the idle-power simulations beside the rest
signoff: $(BUILD)/6_final.gds
	@mkdir -p build/own
	signoff run signoff/pdet.toml -D build=$(BUILD) -j 6 $(SIGNOFF_ARGS) > build/own/signoff.log 2>&1 & base_pid=$$!; \
	$(MAKE) --no-print-directory eco1 2>&1 | tee build/own/eco1.log; eco1=$${PIPESTATUS[0]}; \
	wait $$base_pid; base=$$?; grep -E "^(PASS|FAIL|OPEN|N/A) |^ +fail |^SIGNOFF" build/own/signoff.log; \
	[ $$eco1 -eq 0 ] || exit 1; \
	signoff run signoff/pdet_eco1.toml -j $(THREADS) $(ECO1_SIGNOFF_ARGS) 2>&1 | tee build/own/signoff_eco1.log; \
	eco=$${PIPESTATUS[0]}; \
	$(MAKE) --no-print-directory views $(ECO1_CHECK_VARS) 2>&1 | tee build/own/views.log; views=$${PIPESTATUS[0]}; \
	$(ECO1_CHECK_VARS) bash scripts/own_checks.sh $(OWN_CHECKS_POWER) > build/own/own_checks_power.log 2>&1 & power_pid=$$!; \
	$(ECO1_CHECK_VARS) bash scripts/own_checks.sh $(OWN_CHECKS_LAYOUT); own=$$?; \
	wait $$power_pid; power=$$?; cat build/own/own_checks_power.log; \
	echo "signoff: pdet $$base, pdet_eco1 $$eco, views $$views, own checks $$own and $$power (0 is a pass)"; \
	[ $$base -eq 0 ] && [ $$eco -eq 0 ] && [ $$views -eq 0 ] && [ $$own -eq 0 ] && [ $$power -eq 0 ]

# Own checks on either layout
own-checks: $(BUILD)/6_final.gds
	bash scripts/own_checks.sh $(OWN_CHECKS)

own-checks-eco1: $(ECO1)/6_final.gds
	$(ECO1_CHECK_VARS) bash scripts/own_checks.sh $(OWN_CHECKS)

views-eco1: $(ECO1)/6_final.gds
	$(MAKE) --no-print-directory views $(ECO1_CHECK_VARS)
