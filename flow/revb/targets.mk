# Targets of revision B of the 1.0 GHz grade (REVISION=b), read after the
# layout's make files

# Revision B keeps release 1.4's 1.0 GHz block: die, rows, macro places and
# orientations, pins and power grid, compared with that layout's DEF. CI
# compares the placements; make signoff REVISION=b the final layouts, after
# release 1.4's 1.0 GHz grade has been built.
OUTLINE_REFERENCE ?= build/layout/3_place.def
OUTLINE_CHECKED ?= $(LAYOUT_WORK)/3_place.def
OUTLINE_FAULT_DIR = $(CHECK_OUT)/outline_fault

.PHONY: outline_compare outline_compare_fault
outline_compare: $(OUTLINE_CHECKED)
	test -f $(OUTLINE_REFERENCE) || { echo "OUTLINE COMPARE FAIL: no reference $(OUTLINE_REFERENCE)"; exit 1; }
	python3 scripts/compare_outline.py $(OUTLINE_REFERENCE) $(OUTLINE_CHECKED)

# The comparison must fail on a copy with the delay line one site east, and
# on one with a pin moved to the west edge
outline_compare_fault: $(OUTLINE_CHECKED)
	rm -rf $(OUTLINE_FAULT_DIR) && mkdir -p $(OUTLINE_FAULT_DIR)
	sed 's/^\(    - u_delay\.u_ram\.u_macro fakeregfile_64x64 + FIXED ( \)2160 /\12214 /' $(OUTLINE_CHECKED) \
	  > $(OUTLINE_FAULT_DIR)/macro.def
	! cmp -s $(OUTLINE_CHECKED) $(OUTLINE_FAULT_DIR)/macro.def
	python3 scripts/misplace_pin.py $(OUTLINE_CHECKED) $(OUTLINE_FAULT_DIR)/pin.def 'ffe_res[5]'
	! python3 scripts/compare_outline.py $(OUTLINE_REFERENCE) $(OUTLINE_FAULT_DIR)/macro.def \
	  > $(OUTLINE_FAULT_DIR)/macro.log
	grep '^FAIL macro u_delay\.u_ram\.u_macro: .*( 2214 24048 )' $(OUTLINE_FAULT_DIR)/macro.log
	! python3 scripts/compare_outline.py $(OUTLINE_REFERENCE) $(OUTLINE_FAULT_DIR)/pin.def \
	  > $(OUTLINE_FAULT_DIR)/pin.log
	grep '^FAIL pin ffe_res\[5\]: ' $(OUTLINE_FAULT_DIR)/pin.log
	@echo "Outline comparison on bad inputs: both failed as they must"

# Checksums of every hand-off view of both 1.0 GHz layouts, for the
# integration notes: release 1.4's (make handoff, from the patch) and
# revision B's (make REVISION=b handoff). Both carry the cell name
# lesath_nlec, the same LEF and the same revision field, so only the
# checksums tell their views apart.
CHECKSUM_TABLE = doc/handoff_checksums.rst
RELEASE_HANDOFF = build/handoff
CHECKSUM_LAYOUTS = --layout 'release 1.4=$(RELEASE_HANDOFF)' --layout 'revision B=$(HANDOFF_DIR)'
CHECKSUM_FAULT_DIR = $(CHECK_OUT)/checksum_fault

.PHONY: handoff_checksums handoff_checksums_check handoff_checksums_fault
handoff_checksums:
	python3 scripts/handoff_checksums.py write $(CHECKSUM_LAYOUTS) --out $(CHECKSUM_TABLE)

handoff_checksums_check:
	python3 scripts/handoff_checksums.py check --table $(CHECKSUM_TABLE) $(CHECKSUM_LAYOUTS)

# The check must fail on release 1.4's views with revision B's SS model in
# place of its own, and on revision B's with release 1.4's GDS
handoff_checksums_fault:
	rm -rf $(CHECKSUM_FAULT_DIR) && mkdir -p $(CHECKSUM_FAULT_DIR)
	cp -r $(RELEASE_HANDOFF) $(CHECKSUM_FAULT_DIR)/release
	cp -r $(HANDOFF_DIR) $(CHECKSUM_FAULT_DIR)/revb
	cp $(HANDOFF_DIR)/$(TOP)_SS.lib $(CHECKSUM_FAULT_DIR)/release/
	cp $(RELEASE_HANDOFF)/$(TOP).gds $(CHECKSUM_FAULT_DIR)/revb/
	! python3 scripts/handoff_checksums.py check --table $(CHECKSUM_TABLE) \
	  --layout 'release 1.4=$(CHECKSUM_FAULT_DIR)/release' --layout 'revision B=$(CHECKSUM_FAULT_DIR)/revb' \
	  > $(CHECKSUM_FAULT_DIR)/check.log
	cat $(CHECKSUM_FAULT_DIR)/check.log
	grep '^FAIL release 1.4: $(TOP)_SS.lib .*; it is the view of revision B$$' $(CHECKSUM_FAULT_DIR)/check.log
	grep '^FAIL revision B: $(TOP).gds .*; it is the view of release 1.4$$' $(CHECKSUM_FAULT_DIR)/check.log
	@echo "Hand-off checksums on swapped views: failed as they must"

# The final layouts' outlines: revision B's sign-off DEF against release
# 1.4's patched 1.0 GHz DEF
.PHONY: final_outline_compare
final_outline_compare:
	$(MAKE) --no-print-directory outline_compare OUTLINE_REFERENCE=build/layout/patched/$(TOP).def \
	  OUTLINE_CHECKED=$(SIGNOFF_VIEWS)/$(TOP).def

# Cells that the timing ECO after routing added or changed against the
# routed layout before it: threshold swaps and upsizing buy back the power
# recovery's saving. Run with the reports after the sign-off.
ECO_CHANGES = python3 scripts/eco_changes.py $(LAYOUT_RESULTS)/6_final.def $(ECO_RESULTS)/$(TOP).def
OUTLINE_REPORTS = eco_changes

.PHONY: eco_changes eco_changes_fault
eco_changes:
	$(ECO_CHANGES)

# The report must fail on a DEF without cells
eco_changes_fault:
	mkdir -p $(CHECK_OUT)
	printf 'VERSION 5.8 ;\nDESIGN $(TOP) ;\nEND DESIGN\n' > $(CHECK_OUT)/no_cells.def
	! python3 scripts/eco_changes.py $(CHECK_OUT)/no_cells.def $(ECO_RESULTS)/$(TOP).def > $(CHECK_OUT)/no_cells.log
	grep 'ECO CHANGES FAIL: .*no_cells.def: no COMPONENTS section' $(CHECK_OUT)/no_cells.log
	@echo "ECO changes on a bad input: failed as it must"
