# Proofs of the mutants that the bench cannot show

MUTANT_PROOFS := $(BUILD)/mutant_proofs

.PHONY: mutant-proofs

# Each proof runs on the patched RTL of ECO 1, one solver run at a time.
mutant-proofs: eco1-src
	@mkdir -p $(MUTANT_PROOFS)
	python3 checks/mutants/mutant_proofs.py --rtl $(ECO1_SRC)/rtl --out $(MUTANT_PROOFS) \
	  --prefix '$(RUN_PREFIX)'
