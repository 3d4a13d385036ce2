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
