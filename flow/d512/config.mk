# Lesath-NLEC derivative with a 512-symbol delay buffer (lesath_nlec_d512):
# revision B's settings, with the derivative's outline, floorplan, pins and
# power grid from this folder. The released files are read, never edited.

D512_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(D512_DIR)/../revb/config.mk

# Floorplan
export D512_ROWS = 276
# The east tables stand 5.4 um, one strap pitch, east of revision B's places
# in the larger core. In revision B's places lane 2's products straddled its
# table and their nets overflowed M6 over it at global route; shifted, the
# products sit west of the table and the trial route's M6 demand at placement
# fell from 76,975 to 68,110 (revision B 64,106).
export D512_EAST_SHIFT = 5.4
export FOOTPRINT_TCL = $(D512_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(D512_DIR)/pins.tcl

# Clock tree: each macro's clock gates tap, of the tree's nets that see the
# clock no later than the net two levels above the nearest leaf buffer, the
# one whose driver lies nearest them. Two levels above the nearest leaf,
# revision B's lane 3 table gates tapped a net 20 um west of the table,
# shared with the delay line's gates and 9 ps later than the other tables'
# taps, and its pins saw the clock 0.6 ps after its registers' mean (run
# r24). The nearest of all taps, whatever their arrival, clocked three
# macros after their registers here.
export MACRO_GATE_TAP = nearest

# Power recovery down to 10 ps of setup margin on placement parasitics: the
# ECO's own 10 ps plus the most by which the placement estimate of revision
# B's tree database read one of its 50 worst functional ends above the
# sign-off's parasitics of its finished layout, which is none (every end
# read 1.74 ps or more worse on the estimate; make REVISION=b
# estimate_delta). The derivation is in the specification.
export POWER_RECOVERY_MARGIN = 10
