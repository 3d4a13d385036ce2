# Targets of the square derivative (OUTLINE=square), read after the layout's
# make files

# Floorplan check with the square's figures: 1:1 die and core, the fixed row
# count, and tables that may face west. The 2:1 block's layout_check would
# judge the square by the 2:1 figures, so it refuses to run here.
OUTLINE_FIGURES := flow/square/outline.json
SQUARE_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk --config flow/square/config.mk \
  --outline $(OUTLINE_FIGURES) --pending $(FLOORPLAN_PENDING) --key-prefix $(FLOORPLAN_KEY_PREFIX)

.PHONY: square_layout_check square_outline_fault refuse_wide_check
layout_check: refuse_wide_check
refuse_wide_check:
	@echo "OUTLINE=square: the floorplan check is square_layout_check"; exit 1

square_layout_check: $(LAYOUT_WORK)/2_floorplan.def $(CHECKED_PLACEMENT)
	$(SQUARE_CHECK) --floorplan $(LAYOUT_WORK)/2_floorplan.def --placed $(CHECKED_PLACEMENT) \
	  $(addprefix --lef ,$(BLOCK_LEFS))

# The square's check must fail on the released 2:1 floorplan and placement
WIDE_LAYOUT = build/layout
square_outline_fault:
	test -f $(WIDE_LAYOUT)/2_floorplan.def && test -f $(WIDE_LAYOUT)/3_place.def || \
	  { echo "square_outline_fault: no 2:1 floorplan in $(WIDE_LAYOUT)"; exit 1; }
	mkdir -p $(CHECK_OUT)
	! $(SQUARE_CHECK) --floorplan $(WIDE_LAYOUT)/2_floorplan.def --placed $(WIDE_LAYOUT)/3_place.def \
	  $(addprefix --lef ,$(BLOCK_LEFS)) > $(CHECK_OUT)/wide_outline.log
	grep 'FAIL die 152.280 x 76.140 um is 1:1' $(CHECK_OUT)/wide_outline.log
	grep 'FAIL core 147.960 x 73.980 um is 1:1' $(CHECK_OUT)/wide_outline.log
	grep 'FAIL core of 274 rows' $(CHECK_OUT)/wide_outline.log
	@echo "Square floorplan check on the 2:1 floorplan: failed as it must"

# Floorplans are compared at placement: setup at SS on placement parasitics
# and a trial global route's overflow and wire length, in the router's own
# session, and pictures of the cells and the congestion, drawn from the DEF
FIGURES_DIR = $(LAYOUT_WORK)/figures

.PHONY: placement_figures
placement_figures: $(LAYOUT_WORK)/3_place.odb $(LAYOUT_WORK)/3_place.def
	rm -rf $(FIGURES_DIR) && mkdir -p $(FIGURES_DIR)
	$(ORFS) LOG_DIR=$(abspath $(FIGURES_DIR)) RUN_LOG_NAME_STEM=placement_figures \
	  FIGURES_DATABASE=$(abspath $<) FIGURES_SDC=$(abspath $(LAYOUT_SDC)) \
	  FIGURES_REPORT=$(abspath $(FIGURES_DIR))/placement.txt RUN_SCRIPT=$(abspath scripts/placement_figures.tcl) \
	  run > /dev/null
	test -s $(FIGURES_DIR)/placement.txt || { echo "placement_figures: no report"; exit 1; }
	grep -h 'GRT-0018\|^Total ' $(FIGURES_DIR)/placement_figures.log >> $(FIGURES_DIR)/placement.txt
	QT_QPA_PLATFORM=offscreen $(ORFS) OPENROAD_EXE=$$(command -v openroad) LOG_DIR=$(abspath $(FIGURES_DIR)) \
	  RUN_LOG_NAME_STEM=placement_pictures PICTURES_DEF=$(abspath $(LAYOUT_WORK)/3_place.def) \
	  PICTURES_STEM=$(abspath $(FIGURES_DIR))/placement RUN_SCRIPT=$(abspath scripts/placement_pictures.tcl) \
	  run > /dev/null
	cat $(FIGURES_DIR)/placement.txt
