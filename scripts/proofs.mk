# Equivalence proofs of mutants that no bench can catch, and the same harness
# on a mutant that the bench catches. Mutant N is tests/cases/mutant_N.patch,
# applied to a copy of rtl/ in its own folder, and the harness is in tests/formal.

PROOF_DIR = $(BUILD)/proofs

# Mutants proved equivalent, one line each
# Settings can follow the number, as in 101:scan_en=0,REGISTER=CONDITION,REGISTER
# for a clock gate left open: the input is held, the first register is compared
# only while CONDITION is high and the second not at all (see nlec_equiv.tcl).
# Mutant 100 of the draw of release 1.0 (105 in that of 1.1) repeats a SEL
# write of the same value, which also opens lane 2's SEL clock gate once more.
EQUIVALENT_MUTANTS += 100:u_lane[2].u_pair.u_volterra.u_gate_select.u_icg.enable

.PHONY: proofs proofs_fault
proofs:
	@set -f; for entry in $(EQUIVALENT_MUTANTS); do \
	  number=$${entry%%:*}; \
	  bash tests/formal/run_mutant.sh prove $(PROOF_DIR)/mutant_$$number $$(echo $$entry | tr ':,' '  ') || exit 1; \
	done
	@echo "Proofs: mutants $(foreach entry,$(EQUIVALENT_MUTANTS),$(firstword $(subst :, ,$(entry)))) change no output"

# Bad input: mutant 98 (the inverted SEL guard in lane 1) must give a
# counterexample from the start, on a SEL register of lane 1 or its gate
proofs_fault:
	@echo "Mutant proof on a mutant that the bench catches: it must fail"
	! bash tests/formal/run_mutant.sh bounded $(PROOF_DIR)/mutant_98 98
	grep 'DONE (FAIL, rc=2)' $(PROOF_DIR)/mutant_98/bounded.log
	grep -E 'failed assertion .*cmp_u_lane\[1\]\.u_pair\.u_volterra\.(product\[[0-9]+\]\.select|u_gate_select)' \
	  $(PROOF_DIR)/mutant_98/bounded.log
	@echo "Mutant proof on a bad input: failed as it must"
