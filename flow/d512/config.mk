# Lesath-NLEC derivative with a 512-symbol delay buffer (lesath_nlec_d512):
# revision B's settings, with the derivative's outline, floorplan, pins and
# power grid from this folder. The released files are read, never edited.

D512_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(D512_DIR)/../revb/config.mk

# Floorplan
export D512_ROWS = 276
export FOOTPRINT_TCL = $(D512_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(D512_DIR)/pins.tcl

# Clock tree: each macro's clock gates tap the tree three levels above the
# nearest leaf buffer, one more than revision B. Two levels up, revision B's
# lane 3 table gates tapped a net 20 um west of the table, shared with the
# delay line's gates and 9 ps later than the other tables' taps, and its pins
# saw the clock 0.6 ps after its registers' mean (run r24).
export MACRO_GATE_FEED_LEVELS = 3

# Power recovery down to 10 ps of setup margin on placement parasitics: the
# ECO's own 10 ps plus the most by which the placement estimate of revision
# B's tree database read one of its 50 worst functional ends above the
# sign-off's parasitics of its finished layout, which is none (every end
# read 1.74 ps or more worse on the estimate; make REVISION=b
# estimate_delta). The derivation is in the specification.
export POWER_RECOVERY_MARGIN = 10
