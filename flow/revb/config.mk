# Lesath-NLEC revision B of the 1.0 GHz grade (lesath_nlec_b): the 1.0 GHz
# grade's settings and the 2:1 block's floorplan, pins, power grid and spare
# pool as they are, with a power recovery after the clock tree. The released
# files are read, never edited.

REVB_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(REVB_DIR)/../config.mk

# Clock tree: the 2:1 block's hooks, then power recovery (power.tcl) down to
# a setup margin in ps on placement parasitics, derived in the
# specification (Revision B, power recovery): the ECO's own setup margin of
# 10 ps plus the most by which the sign-off's parasitics read a worst end
# below the placement estimate after the recovery
export POWER_RECOVERY_MARGIN = 20

# Global route: no repair there. Its estimate reads the recovered paths
# worse than the sign-off does, and on revision B's second layout its setup
# repair, which sizes all cells together before detailed routing, met 71
# ends under the 10 ps margin by taking 3,400 cells back to LVT and SLVT
# (run r24). The margin above already keeps those ends at 10 ps or more on
# the sign-off's parasitics; the ECO after routing repairs setup and hold on
# the flow's extraction of the routed layout.
export SKIP_INCREMENTAL_REPAIR = 1
