# Make settings of revision B of the 1.0 GHz grade (REVISION=b), read ahead
# of the layout's make files. The flow reads flow/revb/config.mk, which
# includes the 2:1 block's config.mk; the stages' content stamps take in
# revision B's files. The overrides leave the released make files and their
# stamps as they are.

REVB_FILES := flow/revb/config.mk
override LAYOUT_FLOORPLAN_INPUTS = flow/config.mk flow/layout.mk flow/floorplan.tcl flow/pins.tcl \
  flow/pdn.tcl flow/scan_swap.tcl $(REVB_FILES)
override LAYOUT_PLACE_INPUTS = flow/config.mk flow/post_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl \
  $(REVB_FILES)
OUTLINE_SETTINGS := $(REVB_FILES) flow/revb/power.tcl

override ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/revb/config.mk) \
  WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC))

# The floorplan check's pending rows are b_floorplan_*.
override FLOORPLAN_KEY_PREFIX = b_

# Hand-off views in a folder named for the revision; the cell keeps the
# RTL's top name, as release 1.4's
HANDOFF_DIR := $(BUILD)/$(TOP)_rev_b

# Power recovery after the clock tree, in a session of its own
CTS_AFTER = $(ORFS) RUN_SCRIPT=$(abspath flow/revb/power.tcl) RUN_LOG_NAME_STEM=4_2_power run > /dev/null

