# Equivalence proofs of surviving mutants

PROOFS ?= build/proofs
PROOF_RTL ?= build/pdet_rel2/src/rtl
export PROOF_RTL

.PHONY: proofs proofs-fault

# Decide each survivor and compare with its recorded verdict: the metric mutant differs on metric_busy (exit 1),
# and the corr_seq mutant is equivalent (exit 0). Anything else, undecided above all, fails.
proofs: rel2-src
	@mkdir -p $(PROOFS); rm -f $(PROOFS)/verdicts.txt $(PROOFS)/*.exit $(PROOFS)/unexpected.txt; \
	for proof in metric:metric_square_valid:1 corr_seq:corr_seq_tail_full:0; do \
		module=$${proof%%:*}; rest=$${proof#*:}; mutant=$${rest%%:*}; expected=$${rest#*:}; \
		{ PROOFS=$(PROOFS) bash tests/proofs/prove.sh $$module $$mutant; echo $$? > $(PROOFS)/$$mutant.exit; } \
			| tee $(PROOFS)/$$mutant.txt; \
		tail -n 1 $(PROOFS)/$$mutant.txt >> $(PROOFS)/verdicts.txt; \
		[ "$$(cat $(PROOFS)/$$mutant.exit)" = "$$expected" ] || echo "$$mutant" >> $(PROOFS)/unexpected.txt; \
	done; \
	echo "proofs: verdicts"; cat $(PROOFS)/verdicts.txt; \
	if [ -s $(PROOFS)/unexpected.txt ]; then \
		echo "proofs: FAIL, unexpected verdict for $$(cat $(PROOFS)/unexpected.txt | tr '\n' ' ')"; \
		rm -f $(PROOFS)/unexpected.txt; exit 1; fi; \
	echo "proofs: PASS, metric_square_valid differs on metric_busy and corr_seq_tail_full is proved equivalent"

# A mutant that changes sweep_skip must fail on each engine, and a proof cut short must stay undecided
proofs-fault: rel2-src
	@mkdir -p $(PROOFS)/fault; \
	for engine in bmc pdr kind; do \
		{ ENGINES=$$engine PROOFS=$(PROOFS)/fault bash tests/proofs/prove.sh corr_seq corr_seq_skip_fault; \
			echo $$? > $(PROOFS)/fault/$$engine.exit; } | tee $(PROOFS)/fault/$$engine.txt; \
		if [ "$$(cat $(PROOFS)/fault/$$engine.exit)" != 1 ] || \
			! grep -q "FAILED by $$engine.*same_sweep_skip" $(PROOFS)/fault/$$engine.txt; then \
			echo "proofs-fault: FAIL, $$engine did not report the changed sweep_skip"; exit 1; fi; \
	done
	@{ ENGINES=pdr PROOF_TIMEOUT=5 PROOFS=$(PROOFS)/fault bash tests/proofs/prove.sh corr_seq corr_seq_tail_full; \
		echo $$? > $(PROOFS)/fault/cut.exit; } | tee $(PROOFS)/fault/cut.txt; \
	if [ "$$(cat $(PROOFS)/fault/cut.exit)" != 2 ] || ! grep -q "UNDECIDED" $(PROOFS)/fault/cut.txt; then \
		echo "proofs-fault: FAIL, a proof cut off after 5 s was not reported as undecided"; exit 1; fi
	@echo "proofs-fault: PASS, every engine caught the changed sweep_skip and the cut-off proof stayed undecided"
