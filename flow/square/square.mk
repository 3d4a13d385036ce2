# Make settings of the square derivative (OUTLINE=square), read ahead of the
# layout's make files. The flow reads flow/square/config.mk, which includes
# the 2:1 block's config.mk and replaces its floorplan, pins, power grid and
# spare grid; the stages' content stamps take in the square's files. The
# overrides leave the released make files and their stamps as they are.

SQUARE_FILES := flow/square/config.mk
override LAYOUT_FLOORPLAN_INPUTS = flow/config.mk flow/layout.mk flow/scan_swap.tcl $(SQUARE_FILES) \
  flow/square/floorplan.tcl flow/square/pins.tcl flow/square/pdn.tcl
override LAYOUT_PLACE_INPUTS = flow/config.mk $(SQUARE_FILES) flow/square/post_global_place.tcl \
  flow/square/spares.tcl flow/scan_stitch.tcl
OUTLINE_SETTINGS := $(SQUARE_FILES) flow/square/power.tcl
HANDOFF_CELL := $(TOP)_square

override ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/square/config.mk) \
  WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC))


# The floorplan check's pending rows are square_floorplan_*, and the
# square's targets are in flow/square/targets.mk.
override FLOORPLAN_KEY_PREFIX = square_
LAYOUT_CHECK := square_layout_check

# Power recovery after the clock tree, in a session of its own
CTS_AFTER = $(ORFS) RUN_SCRIPT=$(abspath flow/square/power.tcl) RUN_LOG_NAME_STEM=4_2_power run > /dev/null
