# Equivalence from reset of a changed copy of the RTL against the RTL (formal/proofs/NAME.txt)
# make proof-NAME writes build/proofs/NAME/verdict.txt; only the checker's exit 0 is a proof.
PROOF_BUDGET ?= 1800
PROOF_UNSET ?= fixed
PROOF_DESCRIPTIONS := $(wildcard formal/proofs/*.txt)
# A run with another power-up of the unreset registers, or with a tag, keeps a folder of its own
PROOF_TAG ?=
PROOF_SUFFIX = $(if $(filter-out fixed,$(PROOF_UNSET)),.$(PROOF_UNSET))$(if $(PROOF_TAG),.$(PROOF_TAG))

.PHONY: proofs
proofs: $(patsubst formal/proofs/%.txt,proof-%,$(PROOF_DESCRIPTIONS))

proof-%: formal/proofs/%.txt eco-src FORCE
	$(PYTHON) tools/proof_job.py --description $< --work build/proofs/$*$(PROOF_SUFFIX) $(addprefix --lib ,$(SS_LIBS)) \
	    --threads $(TOOL_THREADS) --budget $(PROOF_BUDGET) --unset $(PROOF_UNSET)

# Bad input: a change that a counter read shows must end NOT-EQUIVALENT, not as a proof or no answer
.PHONY: proof-bad
proof-bad: eco-src
	@if $(PYTHON) tools/proof_job.py --description formal/proofs/bad/counter_step.txt --work build/proofs/bad \
	    $(addprefix --lib ,$(SS_LIBS)) --threads $(TOOL_THREADS) --budget 600 --unset $(PROOF_UNSET); then \
	  echo "proof-bad: the changed counter step was proved equal"; exit 1; fi
	@grep -q '"verdict": "NOT-EQUIVALENT"' build/proofs/bad/verdict.txt \
	  || { echo "proof-bad: no NOT-EQUIVALENT verdict, see build/proofs/bad/run.log"; exit 1; }
	@echo "proof-bad: failed as it must"
