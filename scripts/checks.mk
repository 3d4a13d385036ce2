# Own checks of the sign-off layout: scan flush through every chain, and its
# runs on bad inputs. The simulator's command lines are in tools/checks.mk.

OWN_DIR = $(BUILD)/own
OWN_DEF ?= $(SIGNOFF_VIEWS)/$(TOP).def
OWN_NETLIST = $(OWN_DIR)/final/$(TOP).v
OWN_CELLS = $(OWN_DIR)/cells
ASAP7_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_FLUSH_DIR = $(OWN_DIR)/scan_flush

# Netlist of the sign-off DEF
$(OWN_NETLIST): $(OWN_DEF) scripts/final_views.tcl scripts/asap7_views.tcl
	mkdir -p $(@D)
	DEF=$< NETLIST=$@ $(LAYOUT) -no_init -exit scripts/final_views.tcl > $(@D)/netlist.log

# Cell models
# The kit models only the RVT cells. The LVT and SLVT cells behave alike, so
# each gets a renamed copy at run time.
$(OWN_CELLS)/cells.f:
	mkdir -p $(@D)
	ls $(ASAP7_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v > $@.new
	for model in $(ASAP7_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	  for vt in L SL; do \
	    copy=$(@D)/$$(basename $$model .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy && echo $$copy >> $@.new; \
	  done; \
	done
	mv $@.new $@

# Scan flush through every chain of the final netlist
.PHONY: scan_flush own_check_faults_scripts
scan_flush: $(OWN_NETLIST) $(OWN_CELLS)/cells.f
	SIMULATION="$(SCAN_FLUSH_SIMULATION)" USED_SPARES=$(USED_SPARES) tclsh scripts/scan_flush.tcl $(OWN_NETLIST) $(SCAN_FLUSH_DIR)

# Bad inputs: each check must fail, and for the expected reason
# A swapped pair of scan connections breaks the traced chains, and a clock
# gate cut from scan_en leaves its flops unclocked in the shift. A spare
# flop with an open input, and a chain flop under a spare's name, are not
# tied off. Each faulty netlist is flushed with the patch's used spares
# named, as the patched netlist is, so that only the fault fails it.
own_check_faults_scripts: $(OWN_NETLIST) $(OWN_CELLS)/cells.f xcheck_fault area_report_fault
	@echo "Own checks of the layout on bad inputs: each must fail"
	mkdir -p $(OWN_DIR)/faults
	for fault in swap gate spare_open spare_named; do \
	  tclsh scripts/scan_fault.tcl $$fault $(OWN_NETLIST) $(OWN_DIR)/faults/scan_$$fault.v || exit 1; \
	done
	! SIMULATION="$(SCAN_FLUSH_SIMULATION)" USED_SPARES=$(USED_SPARES) tclsh scripts/scan_flush.tcl $(OWN_DIR)/faults/scan_swap.v \
	  $(OWN_DIR)/faults/scan_swap > $(OWN_DIR)/faults/scan_swap.log
	grep -A3 'SCAN FLUSH FAIL: chains broken' $(OWN_DIR)/faults/scan_swap.log
	! SIMULATION="$(SCAN_FLUSH_SIMULATION)" USED_SPARES=$(USED_SPARES) tclsh scripts/scan_flush.tcl $(OWN_DIR)/faults/scan_gate.v \
	  $(OWN_DIR)/faults/scan_gate > $(OWN_DIR)/faults/scan_gate.log
	grep -E '^ERROR|SCAN FLUSH FAIL: simulation' $(OWN_DIR)/faults/scan_gate.log
	for fault in spare_open spare_named; do \
	  ! SIMULATION="$(SCAN_FLUSH_SIMULATION)" USED_SPARES=$(USED_SPARES) tclsh scripts/scan_flush.tcl $(OWN_DIR)/faults/scan_$$fault.v \
	    $(OWN_DIR)/faults/scan_$$fault > $(OWN_DIR)/faults/scan_$$fault.log || exit 1; \
	done
	grep 'SCAN FLUSH FAIL: spare flops not tied off at spare_g00_flop_1/D$$' $(OWN_DIR)/faults/scan_spare_open.log
	grep -E 'SCAN FLUSH FAIL: spare flops not tied off at \\?spare_[^ ]*/CLK, ' $(OWN_DIR)/faults/scan_spare_named.log
	@echo "Own checks of the layout on bad inputs: all failed as they must"

# The ECO base's sources against release 1.3's commit, and the same check
# on a copy with one byte changed, which must fail
.PHONY: base_origin base_origin_fault
base_origin:
	python3 scripts/base_origin.py
base_origin_fault:
	rm -rf $(BUILD)/base_origin_fault && mkdir -p $(BUILD)/base_origin_fault
	cp -r base/. $(BUILD)/base_origin_fault/
	sed -i '0,/module/s/module/module /' $(BUILD)/base_origin_fault/rtl/nlec_mailbox.sv
	! python3 scripts/base_origin.py --base $(BUILD)/base_origin_fault > $(BUILD)/base_origin_fault/check.log
	grep -x 'differs from f224554: rtl/nlec_mailbox.sv' $(BUILD)/base_origin_fault/check.log
	grep '^BASE ORIGIN FAIL: 1 of 6 files' $(BUILD)/base_origin_fault/check.log
