# Equivalence of rtl/ at its default with release 1.6's RTL

RELEASE16_PATCH := tests/release16/rtl.patch
RELEASE16_HASHES := tests/release16/rtl.sha256
RELEASE16_FAULT := tests/faults/bulk_delay_reset.patch
RELEASE_EQUIVALENCE_DIR := $(BUILD)/release_equivalence
RELEASE_EQUIVALENCE_FAULT_DIR := $(BUILD)/release_equivalence_fault

# Inputs of one proof, in the folder of the first argument: release 1.6's RTL
# rebuilt from rtl/ and its reference, and a netlist of a copy of rtl/ with
# the patch of the second argument, if any. The reverse patch is made against
# rtl/ as committed, so a later change of rtl/ can stop it applying. It is
# then written anew at that commit, with git diff HEAD fe5b10f -- rtl, and
# the hashes stay as they are.
define release16_inputs
rm -rf $(1) && mkdir -p $(1)/release16 $(1)/candidate $(1)/in/lib

# Release 1.6
cp -r rtl $(1)/release16/
patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(1)/release16 < $(RELEASE16_PATCH) || { \
  echo "$@: $(RELEASE16_PATCH) no longer takes rtl/ back to release 1.6"; exit 1; }
cd $(1)/release16 && sha256sum --check --strict --quiet $(abspath $(RELEASE16_HASHES)) || { \
  echo "$@: the patched copy of rtl/ is not release 1.6's RTL"; exit 1; }
diff <(cd $(1)/release16/rtl && LC_ALL=C ls) <(sed 's|^.*  rtl/||' $(RELEASE16_HASHES) | LC_ALL=C sort) || { \
  echo "$@: rtl/ holds other files than release 1.6's"; exit 1; }

# Candidate
cp -r rtl $(1)/candidate/
$(if $(2),patch -s -p1 --no-backup-if-mismatch -d $(1)/candidate < $(2))

# Reference and netlist
# Neither design has scan chains, so scan_out is kept on both and scan_en
# is left free.
set -o pipefail; $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIBS)) \
  --findings $(1)/in/ref.found -o $(1)/in/ref.v $$(sed 's|^.*  |$(1)/release16/|' $(RELEASE16_HASHES)) \
  2>&1 | tee $(1)/ref.log
set -o pipefail; $(SYNTH) tools/eqcheck/release16_synth.tcl $(1)/synth "$(SS_LIBS) $(SRAM_LIBS)" \
  "$(addprefix $(1)/candidate/,$(NEW_RTL_FILES))" 2>&1 | tee $(1)/synth.log
cp $(1)/synth/$(TOP).v $(1)/in/net.v
cp -r $(1)/synth/stages $(1)/in/stages
for lib in $(SS_LIBS) $(SRAM_LIBS); do \
  zcat -f $$lib > $(1)/in/lib/$$(basename $$lib .gz) || exit 1; done
cp tools/eqcheck/release16.yaml $(1)/job.yaml
endef

.PHONY: release_equivalence release_equivalence_fault
release_equivalence:
	$(call release16_inputs,$(RELEASE_EQUIVALENCE_DIR))
	cd $$(realpath $(RELEASE_EQUIVALENCE_DIR)) && $(EQUIV) --config job.yaml 2>&1 | tee eqcheck.log; \
	  status=$${PIPESTATUS[0]}; [ $$status -eq 0 ] || { echo "release_equivalence: exit $$status"; exit 1; }
	@echo "release_equivalence: rtl/ at its default is equivalent to release 1.6"

# Bad input: BULK_DELAY's reset value changed in the candidate. The change
# shows at a port only through a mailbox read over the ring, deeper than the
# search goes, so the checker ends without an answer (exit 2), naming the
# register as the point that differs.
release_equivalence_fault:
	@echo "Equivalence with release 1.6 on a copy of rtl/ with a deliberate bug: it must fail"
	$(call release16_inputs,$(RELEASE_EQUIVALENCE_FAULT_DIR),$(RELEASE16_FAULT))
	cd $$(realpath $(RELEASE_EQUIVALENCE_FAULT_DIR)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; echo "release_equivalence_fault: exit $$status"; [ $$status -eq 1 ] || [ $$status -eq 2 ]
	! grep 'Verdict: EQUIVALENT' $(RELEASE_EQUIVALENCE_FAULT_DIR)/eqcheck.log
	grep -E 'diagnosis: suspect: u_mailbox\.bulk_delay\[[0-9]+\]' $(RELEASE_EQUIVALENCE_FAULT_DIR)/eqcheck.log
	grep 'Verdict: ' $(RELEASE_EQUIVALENCE_FAULT_DIR)/eqcheck.log
	@echo "Equivalence with release 1.6 on a bad input: failed as it must"
