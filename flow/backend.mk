# Lesath-NLEC settings from the clock tree to the final report

BACKEND_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Clock tree
# Repair runs in the hook, after the SDC has been read against the tree.
export PRE_CTS_TCL = $(BACKEND_DIR)/cts.tcl
export POST_CTS_TCL = $(BACKEND_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = $(foreach size,4 8 12 16f,BUFx$(size)_ASAP7_75t_$(PRIMARY_VT_TAG))
export SCAN_ENABLE_BUFFER = BUFx4f_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_ENABLE_INVERTER = INVx4_ASAP7_75t_$(PRIMARY_VT_TAG)
export MACRO_CLOCK_GATE = ICGx8DC_ASAP7_75t_$(PRIMARY_VT_TAG)
export MACRO_GATE_BUFFER = BUFx8_ASAP7_75t_$(PRIMARY_VT_TAG)
export MACRO_GATE_TAP ?= leaf

# Repair margins, in ps
# Hold is repaired to zero on the estimates of the tree and the global
# route, and to a margin in the ECO on the flow's extraction, so that the
# hold buffers serve ends that miss. The ECO's margin is the 5 ps allowance
# for the chip's flat timing plus 2.1 ps, the most by which the flow's
# extraction read hold better than the sign-off's at the 50 worst ends of
# either grade (run r17). Setup read worse on the flow's extraction at every
# such end, so its margin stays as it was.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 0
export ECO_HOLD_SLACK_MARGIN = 8
export TNS_END_PERCENT = 100

# Global route
# Antennas are repaired in the hook, with a margin on the ratio.
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/route.tcl
export SKIP_ANTENNA_REPAIR = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(BACKEND_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(BACKEND_DIR)/final.tcl
export SIGNOFF_DEF = $(RESULTS_DIR)/$(DESIGN_NAME).def
