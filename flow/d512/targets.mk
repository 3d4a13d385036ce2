# Targets of the derivative lesath_nlec_d512 (DELAY=512), read after the
# layout's make files

# Floorplan check with the derivative's figures: 2:1 die and core, its own
# fixed row count, and the delay line on a fakeregfile_128x64. The 2:1
# block's layout_check would judge it by release 1.4's figures, so it
# refuses to run here.
OUTLINE_FIGURES := flow/d512/outline.json
D512_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk --config flow/d512/config.mk \
  --outline $(OUTLINE_FIGURES) --pending $(FLOORPLAN_PENDING) --key-prefix $(FLOORPLAN_KEY_PREFIX)

.PHONY: d512_layout_check refuse_released_check
layout_check: refuse_released_check
refuse_released_check:
	@echo "DELAY=512: the floorplan check is d512_layout_check"; exit 1

d512_layout_check: $(LAYOUT_WORK)/2_floorplan.def $(CHECKED_PLACEMENT)
	$(D512_CHECK) --floorplan $(LAYOUT_WORK)/2_floorplan.def --placed $(CHECKED_PLACEMENT) \
	  $(addprefix --lef ,$(BLOCK_LEFS))

# Floorplans are compared at placement, as for the square, with the west
# edge's reaches added: setup at SS on placement parasitics and a trial
# global route's overflow and wire length, in the router's own session, and
# pictures of the cells and the congestion, drawn from the DEF
FIGURES_DIR = $(LAYOUT_WORK)/figures
FIGURES_PLACED ?= $(LAYOUT_WORK)/3_place

.PHONY: placement_figures
placement_figures: $(FIGURES_PLACED).odb $(FIGURES_PLACED).def
	rm -rf $(FIGURES_DIR) && mkdir -p $(FIGURES_DIR)
	$(ORFS) LOG_DIR=$(abspath $(FIGURES_DIR)) RUN_LOG_NAME_STEM=placement_figures \
	  FIGURES_DATABASE=$(abspath $<) FIGURES_SDC=$(abspath $(LAYOUT_SDC)) FIGURES_WEST=1 \
	  FIGURES_REPORT=$(abspath $(FIGURES_DIR))/placement.txt RUN_SCRIPT=$(abspath scripts/placement_figures.tcl) \
	  run > /dev/null
	test -s $(FIGURES_DIR)/placement.txt || { echo "placement_figures: no report"; exit 1; }
	grep -h 'GRT-0018\|^Total ' $(FIGURES_DIR)/placement_figures.log >> $(FIGURES_DIR)/placement.txt
	QT_QPA_PLATFORM=offscreen $(ORFS) OPENROAD_EXE=$$(command -v openroad) LOG_DIR=$(abspath $(FIGURES_DIR)) \
	  RUN_LOG_NAME_STEM=placement_pictures PICTURES_DEF=$(abspath $(FIGURES_PLACED).def) \
	  PICTURES_STEM=$(abspath $(FIGURES_DIR))/placement RUN_SCRIPT=$(abspath scripts/placement_pictures.tcl) \
	  run > /dev/null
	cat $(FIGURES_DIR)/placement.txt

# The derivative's check must fail on revision B's 2:1 floorplan and
# placement, built beside it (make REVISION=b place)
RELEASED_LAYOUT = build/revb/layout
.PHONY: d512_outline_fault
d512_outline_fault:
	test -f $(RELEASED_LAYOUT)/2_floorplan.def && test -f $(RELEASED_LAYOUT)/3_place.def || \
	  { echo "d512_outline_fault: no floorplan in $(RELEASED_LAYOUT)"; exit 1; }
	mkdir -p $(CHECK_OUT)
	! $(D512_CHECK) --floorplan $(RELEASED_LAYOUT)/2_floorplan.def --placed $(RELEASED_LAYOUT)/3_place.def \
	  $(addprefix --lef ,$(BLOCK_LEFS)) > $(CHECK_OUT)/released_outline.log
	grep 'FAIL core of 274 rows' $(CHECK_OUT)/released_outline.log
	grep "FAIL fakeregfile_64x64 at .* (no master of this outline allowed)" $(CHECK_OUT)/released_outline.log
	@echo "Derivative's floorplan check on revision B's floorplan: failed as it must"
