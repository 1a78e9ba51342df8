# Coefficient word at the start of a march, on release 1.2's RTL and on release 1.3's

.PHONY: bench-march-edge-fault

# The tap run with the march-edge case must pass on release 1.3 and lose the word at the take on release 1.2
bench-march-edge-fault:
	bash scripts/bench_march_edge_fault.sh
