# Lesath-NLEC build
SHELL := /bin/bash
TOP := lesath_nlec

# Speed grade: GRADE=base (the default) is the 1.0 GHz grade, GRADE=fast the
# fast grade at a 0.9 ns core clock (1.11 GHz). Each grade has its own build
# folder, stamps, sign-off configuration, design.json and pending rows, and
# both build from the same RTL, constraint files and flow.
GRADE ?= base
ifeq ($(GRADE),base)
BUILD := build
SIGNOFF_NAME := $(TOP)
DESIGN_JSON := design.json
CORE_PERIOD_PS := 1000
else ifeq ($(GRADE),fast)
BUILD := build/fast
SIGNOFF_NAME := $(TOP)_fast
DESIGN_JSON := design_fast.json
CORE_PERIOD_PS := 900
# Synthesis at the 1.0 GHz grade's period gives the 1.0 GHz grade's netlist,
# whose floorplan meets the utilization target, and layout repair closes it
# at 0.9 ns; synthesis at 0.9 ns took 85 um2 more (runs/r15_fast_closure.rst).
SYNTH_CORE_PERIOD_PS ?= 1000
else
$(error GRADE is base or fast, not '$(GRADE)')
endif

# Outline: OUTLINE=wide (the default) is the released 2:1 block of either
# grade; OUTLINE=square is the square derivative lesath_nlec_square, release
# 1.4's RTL synthesized and laid out anew at the 1.0 GHz grade's clock in a
# square outline, with its own build folder, sign-off configuration and
# flow files under flow/square/. It has no step: no base, no patch.
OUTLINE ?= wide
ifeq ($(OUTLINE),square)
ifneq ($(GRADE),base)
$(error OUTLINE=square is built at the 1.0 GHz grade's clock only, not with GRADE=$(GRADE))
endif
ifeq ($(origin STEP),command line)
$(error OUTLINE=square has no step: it lays out rtl/ and is never patched)
endif
BUILD := build/square
SIGNOFF_NAME := $(TOP)_square
DESIGN_JSON := design_square.json
STEP := none
else ifneq ($(OUTLINE),wide)
$(error OUTLINE is wide or square, not '$(OUTLINE)')
endif

# Revision: REVISION=a (the default) is release 1.4's layout of either grade;
# REVISION=b is revision B of the 1.0 GHz grade, lesath_nlec_b: release 1.4's
# RTL synthesized and laid out anew in the frozen 2:1 outline and pins, with
# a fresh spare pool and a power recovery after the clock tree, in its own
# build folder with its own sign-off configuration and flow files under
# flow/revb/. It has no step: no base, no patch.
REVISION ?= a
ifeq ($(REVISION),b)
ifneq ($(GRADE)$(OUTLINE),basewide)
$(error REVISION=b is the 1.0 GHz grade's 2:1 layout only, not GRADE=$(GRADE) OUTLINE=$(OUTLINE))
endif
ifeq ($(origin STEP),command line)
$(error REVISION=b has no step: it lays out rtl/ and is never patched)
endif
BUILD := build/revb
SIGNOFF_NAME := $(TOP)_b
DESIGN_JSON := design_b.json
STEP := none
else ifneq ($(REVISION),a)
$(error REVISION is a or b, not '$(REVISION)')
endif

# Delay buffer: DELAY=256 (the default) is every released design's depth;
# DELAY=512 is the derivative lesath_nlec_d512, rtl/ at a delay buffer of 512
# symbol times (the define NLEC_DELAY_512), synthesized at the 1.0 GHz
# grade's clock and laid out anew in a 2:1 outline of its own, with revision
# B's flow, in its own build folder with its own sign-off configuration and
# flow files under flow/d512/. It has no step: no base, no patch.
DELAY ?= 256
ifeq ($(DELAY),512)
ifneq ($(GRADE)$(OUTLINE)$(REVISION),basewidea)
$(error DELAY=512 is the derivative lesath_nlec_d512 only, not GRADE=$(GRADE) OUTLINE=$(OUTLINE) REVISION=$(REVISION))
endif
ifeq ($(origin STEP),command line)
$(error DELAY=512 has no step: it lays out rtl/ and is never patched)
endif
BUILD := build/d512
SIGNOFF_NAME := $(TOP)_d512
DESIGN_JSON := design_d512.json
STEP := none
RTL_DEFINES := NLEC_DELAY_512
else ifneq ($(DELAY),256)
$(error DELAY is 256 or 512, not '$(DELAY)')
endif

# Step: release 1.4 is a metal-only patch of a base layout that holds
# release 1.3's function and a pool of spare cells. STEP=base signs off that
# base (release 1.3's RTL and testbench under base/); the default,
# STEP=patch, patches the base's routed database to the RTL in rtl/ and
# signs off the result. Both steps share the grade's layout up to the ECO.
STEP ?= patch
ifeq ($(STEP),base)
SIGNOFF_NAME := $(SIGNOFF_NAME)_base
DESIGN_JSON := base/$(DESIGN_JSON)
else ifeq ($(STEP),none)
else ifneq ($(STEP),patch)
$(error STEP is base or patch, not '$(STEP)')
endif
design_files = $(shell python3 -c 'import json, os; print(" ".join(sorted(json.load(open("$(1)"))["files"], key=os.path.basename)))')
NEW_RTL_FILES := $(call design_files,design.json)
# A layout with no step (the square derivative, revision B) takes its layout
# netlist (synth_base in its build folder) and its equivalence proof from
# rtl/, not from release 1.3's base.
BASE_RTL_FILES := $(if $(filter none,$(STEP)),$(NEW_RTL_FILES),$(call design_files,base/design.json))
RTL_FILES := $(if $(filter base,$(STEP)),$(BASE_RTL_FILES),$(NEW_RTL_FILES))

# Path of a stamp whose content is the hash of FILES; it is rewritten, and so
# gets a new date, only when that content changes. Stages depend on stamps so
# that a fresh checkout does not redo them.
content_stamp = $(shell mkdir -p $(BUILD)/stamps; \
  h=$$(cat $(sort $(wildcard $(2))) /dev/null | sha256sum | cut -c1-16); \
  f=$(BUILD)/stamps/$(1).hash; \
  [ "$$(cat $$f 2>/dev/null)" = "$$h" ] || echo $$h > $$f; \
  echo $$f)

# Path of a stamp whose content is VALUE, for settings that live in make
# variables rather than in files; like content_stamp, it is rewritten only
# when the value changes.
value_stamp = $(shell mkdir -p $(BUILD)/stamps; \
  f=$(BUILD)/stamps/$(1).value; \
  [ "$$(cat $$f 2>/dev/null)" = "$(2)" ] || echo "$(2)" > $$f; \
  echo $$f)

.PHONY: all
all: gds

include tools/tools.mk
include tools/release_equivalence.mk
ifeq ($(OUTLINE),square)
include flow/square/square.mk
endif
ifeq ($(REVISION),b)
include flow/revb/revb.mk
endif
ifeq ($(DELAY),512)
include flow/d512/d512.mk
endif
include flow/layout.mk
include flow/backend_targets.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/proofs.mk
include tools/checks.mk
include tools/sim.mk
include tests/depth_mutants.mk
ifeq ($(OUTLINE),square)
include flow/square/targets.mk
endif
ifeq ($(REVISION),b)
include flow/revb/targets.mk
endif
ifeq ($(DELAY),512)
include flow/d512/targets.mk
endif
LAYOUT_CHECK ?= layout_check

SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
CHECK_OUT := $(BUILD)/checks

# Reference model on its own, checked by the linter
# The model counts edges and symbols in longint and indexes its buffers with
# them, so width warnings are expected there.
.PHONY: model
model:
	verilator --lint-only -Wno-WIDTH model/nlec_model.sv

# Bench on the RTL, design rules and the lock, then mutants
.PHONY: bench mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECK_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(CHECK_OUT)/mutants

# Constraints and taps on the placed block
.PHONY: early
early: $(LAYOUT_WORK)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(CHECK_OUT)/early

# Own checks, each also shown failing on a bad input
.PHONY: vt_share own_check_faults
SCAN_CHAINS_CORE = $(shell sed -n 's/^export SCAN_CHAINS_CORE = //p' flow/config.mk)

vt_share: $(SIGNOFF_VIEWS)/$(TOP).def
	python3 scripts/vt_share.py $<

own_check_faults: $(LAYOUT_WORK)/3_place.def
	@echo "Own checks on bad inputs: each must fail"
	! python3 scripts/vt_share.py tests/cases/vt_over_cap.def
	mkdir -p $(CHECK_OUT)
	python3 scripts/misplace_pin.py $< $(CHECK_OUT)/misplaced_pin.def 'ffe_res[5]'
	! $(MAKE) --no-print-directory $(LAYOUT_CHECK) CHECKED_PLACEMENT=$(CHECK_OUT)/misplaced_pin.def \
	  > $(CHECK_OUT)/misplaced_pin.log
	grep 'FAIL.*ffe_res\[5\]' $(CHECK_OUT)/misplaced_pin.log
	printf '$(FLOORPLAN_KEY_PREFIX)floorplan_unknown  a row that names no item of the check\n' \
	  > $(CHECK_OUT)/stray_pending
	! $(MAKE) --no-print-directory $(LAYOUT_CHECK) FLOORPLAN_PENDING=$(CHECK_OUT)/stray_pending \
	  > $(CHECK_OUT)/stray_pending.log
	grep 'FAIL signoff/pending lists $(FLOORPLAN_KEY_PREFIX)floorplan_unknown' $(CHECK_OUT)/stray_pending.log
	python3 scripts/spare_fault.py open $< $(CHECK_OUT)/spare_open.def spare_g00_nand2_1 A
	! $(MAKE) --no-print-directory $(LAYOUT_CHECK) CHECKED_PLACEMENT=$(CHECK_OUT)/spare_open.def \
	  > $(CHECK_OUT)/spare_open.log
	grep 'FAIL .* spare cells .*, not spare_g00_nand2_1/A open' $(CHECK_OUT)/spare_open.log
	python3 scripts/spare_fault.py named $< $(CHECK_OUT)/spare_named.def
	! $(MAKE) --no-print-directory $(LAYOUT_CHECK) CHECKED_PLACEMENT=$(CHECK_OUT)/spare_named.def \
	  > $(CHECK_OUT)/spare_named.log
	grep 'FAIL .* spare cells .*, not spare_[^ ]*/CLK on ' $(CHECK_OUT)/spare_named.log
	python3 scripts/spare_fault.py open $< $(CHECK_OUT)/spare_flop_open.def spare_g00_flop_1 D
	for fault in spare_flop_open spare_named; do \
	  ! DEF=$(CHECK_OUT)/$$fault.def SCAN_CHAINS_CORE=$(SCAN_CHAINS_CORE) \
	    $(LAYOUT) -no_init -exit scripts/stitch_check.tcl > $(CHECK_OUT)/stitch_$$fault.log 2>&1 || exit 1; \
	done
	grep 'FLW-0943\] Spare flops are not tied off at spare_g00_flop_1/D\.' $(CHECK_OUT)/stitch_spare_flop_open.log
	grep 'FLW-0943\] Spare flops are not tied off at spare_[^ ]*/CLK, ' $(CHECK_OUT)/stitch_spare_named.log
	@echo "Own checks on bad inputs: all seven failed as they must"

# Continuous integration: the 1.0 GHz grade and the proof of the default
# RTL against release 1.6's, then side by side the fast grade's bench at its
# clock, its placement, floorplan check and early sign-off, revision B
# through placement, its floorplan check, its outline against release 1.4's,
# its equivalence with rtl/ and the early sign-off, the square derivative
# through placement, its floorplan check, its equivalence with rtl/ and the
# early sign-off, and the 512-symbol derivative's bench at 512, synthesis,
# placement, floorplan check, equivalence and early sign-off. With the three
# before the derivative, CI took 14.3 minutes on an idle machine and 17.3
# beside a sign-off; with the derivative, 20.6 minutes beside a whole
# sign-off and a layout run (run r27).
.PHONY: ci ci_fast ci_revb ci_square ci_d512
ci: bench place layout_check equivalence early own_check_faults release_equivalence
	mkdir -p $(CHECK_OUT)
	$(MAKE) --no-print-directory GRADE=fast ci_fast > $(CHECK_OUT)/ci_fast.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory REVISION=b ci_revb > $(CHECK_OUT)/ci_revb.log 2>&1 & revb=$$!; \
	$(MAKE) --no-print-directory DELAY=512 ci_d512 > $(CHECK_OUT)/ci_d512.log 2>&1 & d512=$$!; \
	$(MAKE) --no-print-directory OUTLINE=square ci_square > $(CHECK_OUT)/ci_square.log 2>&1; square=$$?; \
	wait $$fast; fast=$$?; wait $$revb; revb=$$?; wait $$d512; d512=$$?; \
	cat $(CHECK_OUT)/ci_fast.log $(CHECK_OUT)/ci_revb.log $(CHECK_OUT)/ci_square.log $(CHECK_OUT)/ci_d512.log; \
	echo "CI: fast grade exit $$fast, revision B exit $$revb, square derivative exit $$square, 512-symbol derivative exit $$d512"; \
	[ $$fast -eq 0 ] && [ $$revb -eq 0 ] && [ $$square -eq 0 ] && [ $$d512 -eq 0 ]
	@echo "CI: all steps passed, both grades, revision B and both derivatives"

ci_fast: place layout_check early
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CHECK_OUT)/bench

# The equivalence fault on the 2:1 base's netlist (2 minutes) is left to the
# square's own checks in make signoff.
ci_square: place square_layout_check square_outline_fault equivalence early

# Revision B through synthesis and placement, its floorplan check, its
# outline against release 1.4's 1.0 GHz placement (built above) and that
# comparison's fault, its equivalence with rtl/ and the early sign-off
ci_revb: place layout_check outline_compare outline_compare_fault equivalence early

# The 512-symbol derivative's bench, then synthesis and placement, its
# floorplan check, its equivalence with rtl/ at 512 and the early sign-off
ci_d512:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CHECK_OUT)/bench
	$(MAKE) --no-print-directory place d512_layout_check equivalence early

# Own checks of what the sign-off does not judge
.PHONY: own_checks
ifeq ($(OUTLINE),square)
own_checks: vt_share scan_flush xcheck proofs own_check_faults own_check_faults_scripts proofs_fault \
  clip_priority clip_priority_fault square_outline_fault equivalence_base_fault
else ifeq ($(DELAY),512)
own_checks: vt_share scan_flush xcheck proofs own_check_faults own_check_faults_scripts proofs_fault \
  clip_priority clip_priority_fault equivalence_base_fault d512_outline_fault depth_mutants \
  release_equivalence_fault
else ifeq ($(REVISION),b)
own_checks: vt_share scan_flush xcheck proofs own_check_faults own_check_faults_scripts proofs_fault \
  clip_priority clip_priority_fault equivalence_base_fault final_outline_compare outline_compare_fault \
  handoff_checksums_check handoff_checksums_fault eco_changes_fault
else
own_checks: vt_share scan_flush xcheck proofs own_check_faults own_check_faults_scripts proofs_fault \
  clip_priority clip_priority_fault base_origin base_origin_fault
endif

# Whole sign-off from a clean checkout, the ECO stage included, with the
# floorplan check, which decides the utilization target, then the hold
# buffers by stage, the hold slack at their ends on its parasitics, the
# timing of the clock gates, the power by unit, the cell area by class
# and unit, and the setup and hold paths by path class (closure map).
# SIGNOFF_FLAGS=--release applies the release bars in the same run. The
# reports run after a failing sign-off too, where an open design needs them
# most, each even if one before it failed, and the target then exits with
# the sign-off's failure, or else with the first report's.
SIGNOFF_REPORTS = hold_report hold_account gate_timing power_report area_report closure_map closure_map_fault \
  $(OUTLINE_REPORTS)

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory handoff handoff_check_fault HANDOFF_FROM=$(if $(filter patch,$(STEP)),patch,eco)
	$(MAKE) --no-print-directory $(LAYOUT_CHECK)
	$(MAKE) --no-print-directory own_checks
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUN); verdict=$$?; \
	failed=""; \
	for report in $(SIGNOFF_REPORTS); do \
	  $(MAKE) --no-print-directory $$report || failed="$$failed $$report"; \
	done; \
	[ -z "$$failed" ] || echo "make signoff: reports that failed:$$failed"; \
	if [ $$verdict -ne 0 ]; then \
	  echo "make signoff: the sign-off of $(SIGNOFF_NAME) failed (exit $$verdict); its reports ran after it"; \
	  exit $$verdict; \
	fi; \
	[ -z "$$failed" ]
