# Equivalence proofs of mutants that no bench can catch, and the same harness
# on a mutant that the bench catches. Mutant N is tests/cases/mutant_N.patch,
# applied to a copy of rtl/ in its own folder, and the harness is in tests/formal.
# Last comes the proof of CLIP's priority on the mailbox alone, with its fault.

PROOF_DIR = $(BUILD)/proofs

# The proofs elaborate the level's depth: its defines for the whole RTL, and
# the mailbox's parameter for the CLIP proof on the mailbox alone
export RTL_DEFINES
export MAILBOX_PARAMETERS = $(if $(filter NLEC_DELAY_512,$(RTL_DEFINES)),DELAY_SYMBOLS=512)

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

# CLIP priority on the mailbox alone. A full-scale residual beats a clearing
# write at the same edge from any state, and the case is reached from a reset.
CLIP_PROOF_DIR = $(PROOF_DIR)/clip_priority
CLIP_FAULT_DIR = $(PROOF_DIR)/clip_priority_fault
CLIP_FAULT = tests/faults/clip_clear_wins.patch

# The check bound into the mailbox joins every bench run in the simulator.
# The sign-off's bench may not reach inside the design, so design.json does
# not list it, and release 1.3's RTL under STEP=base has no CLIP to check.
CLIP_CHECK = tb/nlec_mailbox_clip_check.sv
BENCH_CHECKS = $(if $(filter base,$(STEP)),,$(CLIP_CHECK))

.PHONY: clip_priority clip_priority_fault
clip_priority:
	bash tests/formal/run_clip_priority.sh prove $(CLIP_PROOF_DIR)/prove
	bash tests/formal/run_clip_priority.sh cover $(CLIP_PROOF_DIR)/cover
	@echo "CLIP priority: proved, and the same-edge case reached from a reset"

# Bad input: a copy of the RTL in which the clear wins. The bench's mailbox
# run must stop on the bound check's same-edge error, and the proof must fail
# on the same-edge assertion.
clip_priority_fault:
	@echo "CLIP priority on a mutant in which the clear wins: bench run and proof must fail"
	rm -rf $(CLIP_FAULT_DIR) && mkdir -p $(CLIP_FAULT_DIR)
	cp -r rtl $(CLIP_FAULT_DIR)
	patch -s -p1 -d $(CLIP_FAULT_DIR) < $(CLIP_FAULT)
	! $(BENCH_SIMULATION) $(BENCH_MODELS) $(addprefix $(CLIP_FAULT_DIR)/,$(NEW_RTL_FILES)) \
	  model/nlec_model.sv tb/lesath_nlec_tb.sv $(CLIP_CHECK) +test=mailbox +period_ns=$(SIM_PERIOD_NS) \
	  > $(CLIP_FAULT_DIR)/mailbox.log 2>&1
	grep -m 1 'CLIP flag [0-3] cleared by a write at the edge of its full-scale residual' $(CLIP_FAULT_DIR)/mailbox.log
	! bash tests/formal/run_clip_priority.sh prove $(CLIP_FAULT_DIR)/proof $(CLIP_FAULT)
	grep 'DONE (FAIL, rc=2)' $(CLIP_FAULT_DIR)/proof/prove.log
	grep 'failed assertion .*u_clip_priority\.same_edge' $(CLIP_FAULT_DIR)/proof/prove.log
	@echo "CLIP priority on a bad input: bench run and proof failed as they must"
