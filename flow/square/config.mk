# Lesath-NLEC square derivative (lesath_nlec_square): the 1.0 GHz grade's
# settings, with the square outline's floorplan, pins, power grid and spare
# grid from this folder. The released 2:1 files are read, never edited.

SQUARE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(SQUARE_DIR)/../config.mk

# Floorplan
# 388 rows give release 1.4's netlist 54.12% (389 give 53.84%).
export CORE_ASPECT_RATIO = 1
export SQUARE_ROWS = 388
export FOOTPRINT_TCL = $(SQUARE_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(SQUARE_DIR)/pins.tcl
export PDN_TCL = $(SQUARE_DIR)/pdn.tcl

# Table columns: centre (beside the vertical centre line, pins facing their
# lanes) was kept over quarter (on the quadrants' centre lines, pins east)
# by their placements
export SQUARE_TABLES ?= centre

# Placement
export POST_GLOBAL_PLACE_TCL = $(SQUARE_DIR)/post_global_place.tcl

# Clock tree: the 2:1 block's hooks, then power recovery (power.tcl) down
# to a setup margin in ps
export POWER_RECOVERY_MARGIN = 20
