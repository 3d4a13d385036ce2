# Lesath-NLEC layout settings for OpenROAD-flow-scripts on asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = lesath_nlec
export DESIGN_NICKNAME = lesath_nlec
export PLATFORM = asap7

# Repeatable runs: pinned threads and seed
export NUM_CORES = 8
export OR_SEED = 1

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth_base/lesath_nlec.v
export SDC_FILE ?= $(PROJECT_DIR)/build/synth_base/lesath_nlec.sdc

# The flow unsets SDC_FILE after synthesis, so the hooks read it under this name.
export LESATH_SDC = $(SDC_FILE)

# Libraries: flops and clock buffers from LVT, the rest as synthesis chose
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACRO_MASTERS = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform sets DONT_USE_CELLS outright after this file, hence the
# override. Repair may size scan flops of every drive, but adds no flop or
# clock gate.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL*

# Floorplan
# A first outline from the netlist alone; floorplan.tcl redraws it with the
# scan flops counted.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.5
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# floorplan.tcl places the taps right after cutting the rows, so the tap
# stage has nothing left to do
export TAPCELL_TCL = $(SCRIPTS_DIR)/noop.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY_LB_ADDON = 0.05
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SCAN_CHAINS_CORE = 8
include $(FLOW_DIR)/backend.mk
