# Cases of release 2.0 on release 1.3's RTL

.PHONY: bench-release2-fault

# The review, regs and tap runs must pass on release 2.0 and fail every new case on release 1.3's repaired files
bench-release2-fault:
	bash scripts/bench_release2_fault.sh
