# Full sign-off of release 2.0, both parts side by side, with the project's own checks on each

OWN_CHECKS := sims sims-fault check-layout idle-power idle-power-fault idle-power-view-fault check-fill-density \
	check-fill-density-fault \
	check-fill-timing check-fill-timing-fault \
	views-check views-check-fault check-scan-enable check-scan-enable-fault check-miso-path check-miso-path-fault
OWN_CHECKS_POWER := $(filter idle-power%,$(OWN_CHECKS))
OWN_CHECKS_LAYOUT := $(filter-out idle-power%,$(OWN_CHECKS))

# The views and the scan-enable and MISO checks read the extraction of the sign-off, so they run after it
OWN_CHECKS_VIEWS := $(filter views% check-scan-enable% check-miso-path%,$(OWN_CHECKS_LAYOUT))
OWN_CHECKS_BEFORE_VIEWS := $(filter-out $(OWN_CHECKS_VIEWS),$(OWN_CHECKS_LAYOUT))

REL2_CHECK_VARS := PART=rel2 LANES=6 BUILD=$(REL2) SIGNOFF_CONFIG=signoff/pdet_rel2.toml \
	SIGNOFF_OUT=build/signoff/pdet_rel2 SIM_SRC=$(REL2)/src/tests/sims DESIGN_JSON=$(REL2)/src/design.json

SIX_THREADS ?= 8
LANES8_THREADS ?= 7

.PHONY: signoff signoff-rel2 signoff-lanes8 own-checks own-checks-rel2 own-checks-lanes8 views-rel2 views-lanes8

# Rebuild and judge both parts side by side, the threads split over the cores
signoff: private SHELL := /bin/bash
signoff:
	@mkdir -p build/own
	$(MAKE) --no-print-directory signoff-lanes8 THREADS=$(LANES8_THREADS) > build/own/signoff_lanes8_half.log 2>&1 & \
		lanes8_pid=$$!; \
	$(MAKE) --no-print-directory signoff-rel2 THREADS=$(SIX_THREADS); six=$$?; \
	wait $$lanes8_pid; lanes8=$$?; tail -n 40 build/own/signoff_lanes8_half.log; \
	echo "signoff: part 0x5044 $$six, part 0x5048 $$lanes8 (0 is a pass)"; \
	[ $$six -eq 0 ] && [ $$lanes8 -eq 0 ]

# Judge one part beside its own checks, then build its hand-off views from the extraction that its sign-off timed
# and run the checks that read them: $(1) part, $(2) configuration name, $(3) check settings
define part_signoff
signoff-$(1): private SHELL := /bin/bash
signoff-$(1): $(1)
	@mkdir -p build/own
	signoff run signoff/$(2).toml -j $$(THREADS) $$(SIGNOFF_ARGS) > build/own/signoff_$(1).log 2>&1 & pid=$$$$!; \
	$(3) bash scripts/own_checks.sh $$(OWN_CHECKS_POWER) > build/own/own_checks_$(1)_power.log 2>&1 & power_pid=$$$$!; \
	$(3) bash scripts/own_checks.sh $$(OWN_CHECKS_BEFORE_VIEWS); own=$$$$?; \
	wait $$$$pid; verdict=$$$$?; cat build/own/signoff_$(1).log; \
	$$(MAKE) --no-print-directory views $(3) 2>&1 | tee build/own/views_$(1).log; views=$$$${PIPESTATUS[0]}; \
	$(3) bash scripts/own_checks.sh $$(OWN_CHECKS_VIEWS); own_views=$$$$?; \
	wait $$$$power_pid; power=$$$$?; cat build/own/own_checks_$(1)_power.log; \
	echo "signoff-$(1): $(2) $$$$verdict, views $$$$views, own checks $$$$own, $$$$own_views and $$$$power (0 is a pass)"; \
	[ $$$$verdict -eq 0 ] && [ $$$$views -eq 0 ] && [ $$$$own -eq 0 ] && [ $$$$own_views -eq 0 ] && [ $$$$power -eq 0 ]

own-checks-$(1): $(1)
	$(3) bash scripts/own_checks.sh $$(OWN_CHECKS)

views-$(1): $(1)
	$$(MAKE) --no-print-directory views $(3)
endef
$(eval $(call part_signoff,rel2,pdet_rel2,$(REL2_CHECK_VARS)))
$(eval $(call part_signoff,lanes8,pdet_lanes8,$(LANES8_CHECK_VARS)))

# Own checks on the layout that BUILD names
own-checks: $(BUILD)/6_final.gds
	bash scripts/own_checks.sh $(OWN_CHECKS)
