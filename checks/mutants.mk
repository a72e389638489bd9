# Proofs of the mutants that the bench cannot show

MUTANT_PROOFS := $(BUILD)/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-eco2 mutant-proofs-grade mutant-proofs-eco3 mutant-proofs-eco4

# Each proof runs on the patched RTL of ECO 1, THREADS solver runs at a time. MUTANT_PROOF_JOBS names a
# subset of the runs; CI takes the short ones, since the two-clock proofs of the arm and CONFIG
# handshakes take about 25 minutes on one core.
MUTANT_PROOF_JOBS ?=
mutant-proofs: eco1-src
	@mkdir -p $(MUTANT_PROOFS)
	python3 checks/mutants/mutant_proofs.py --rtl $(ECO1_SRC)/rtl --out $(MUTANT_PROOFS) \
	  --prefix '$(RUN_PREFIX)' --jobs $(THREADS) $(if $(MUTANT_PROOF_JOBS),--only $(MUTANT_PROOF_JOBS))

# The survivors of ECO 2's draws are proved on ECO 2's patched RTL, in a folder of their own
MUTANT_PROOFS_ECO2 := $(BUILD)/mutant_proofs_eco2
mutant-proofs-eco2: eco2-src
	@mkdir -p $(MUTANT_PROOFS_ECO2)
	python3 checks/mutants/mutant_proofs.py --eco 2 --rtl $(ECO2_SRC)/rtl --out $(MUTANT_PROOFS_ECO2) \
	  --prefix '$(RUN_PREFIX)' --jobs $(THREADS) $(if $(MUTANT_PROOF_JOBS),--only $(MUTANT_PROOF_JOBS))

# ECO 2's proofs on the 115 MHz grade's copy of the RTL
MUTANT_PROOFS_GRADE := $(BUILD)/mutant_proofs_grade
mutant-proofs-grade: grade-src
	@mkdir -p $(MUTANT_PROOFS_GRADE)
	python3 checks/mutants/mutant_proofs.py --eco 2 --rtl $(GRADE_SRC)/rtl --out $(MUTANT_PROOFS_GRADE) \
	  --prefix '$(RUN_PREFIX)' --jobs $(THREADS) $(if $(MUTANT_PROOF_JOBS),--only $(MUTANT_PROOF_JOBS))

# ECO 2's proofs on ECO 3's copy of the RTL, which both ECO 3 configurations share. ECO 3 changes only the
# H4 capture, which no proof reads, and its draws name ECO 2's partition survivor 106 as 105.
MUTANT_PROOFS_ECO3 := $(BUILD)/mutant_proofs_eco3
mutant-proofs-eco3: eco3-src
	@mkdir -p $(MUTANT_PROOFS_ECO3)
	python3 checks/mutants/mutant_proofs.py --eco 3 --rtl $(ECO3_SRC)/rtl --out $(MUTANT_PROOFS_ECO3) \
	  --prefix '$(RUN_PREFIX)' --jobs $(THREADS) $(if $(MUTANT_PROOF_JOBS),--only $(MUTANT_PROOF_JOBS))

# ECO 2's proofs on ECO 4's copy of the RTL, which both ECO 4 configurations share. ECO 4 changes only the
# LCAS check, which no proof reads, and its draws name the survivors as ECO 3's do.
MUTANT_PROOFS_ECO4 := $(BUILD)/mutant_proofs_eco4
mutant-proofs-eco4: eco4-src
	@mkdir -p $(MUTANT_PROOFS_ECO4)
	python3 checks/mutants/mutant_proofs.py --eco 4 --rtl $(ECO4_SRC)/rtl --out $(MUTANT_PROOFS_ECO4) \
	  --prefix '$(RUN_PREFIX)' --jobs $(THREADS) $(if $(MUTANT_PROOF_JOBS),--only $(MUTANT_PROOF_JOBS))
