# Make settings of the derivative lesath_nlec_d512 (DELAY=512), read ahead
# of the layout's make files. The flow reads flow/d512/config.mk, which
# includes revision B's; the stages' content stamps take in the derivative's
# files. The overrides leave the released make files and their stamps as
# they are.

D512_FILES := flow/d512/config.mk flow/revb/config.mk
override LAYOUT_FLOORPLAN_INPUTS = flow/config.mk flow/layout.mk flow/d512/floorplan.tcl flow/d512/pins.tcl \
  flow/pdn.tcl flow/scan_swap.tcl $(D512_FILES)
override LAYOUT_PLACE_INPUTS = flow/config.mk flow/post_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl \
  $(D512_FILES)
OUTLINE_SETTINGS := $(D512_FILES) flow/revb/power.tcl
HANDOFF_CELL := $(TOP)_d512

override ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/d512/config.mk) \
  WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC))

# The floorplan check's pending rows are d512_floorplan_*, and the
# derivative's targets are in flow/d512/targets.mk.
override FLOORPLAN_KEY_PREFIX = d512_
LAYOUT_CHECK := d512_layout_check

# Power recovery after the clock tree, revision B's, in a session of its own
CTS_AFTER = $(ORFS) RUN_SCRIPT=$(abspath flow/revb/power.tcl) RUN_LOG_NAME_STEM=4_2_power run > /dev/null
