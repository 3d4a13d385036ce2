# Simulator runs of the own checks: the reset X-check, and the command line of
# the scan flush in scripts/checks.mk

MACRO_MODELS = $(sort $(wildcard model/macros/*.v))

# Gate netlists run in four states from X, with the kit's cell models and no
# timing. The flush script adds the netlist and the folder of its constants.
SCAN_FLUSH_SIMULATION = $(SIMULATOR) sim -nospecify --top scan_flush_tb \
  -f $(OWN_CELLS)/cells.f $(MACRO_MODELS) tests/scan/scan_flush_tb.sv

# Reset X-check
# Each case starts from X. The RTL has no timescale of its own.
XCHECK_DIR = $(BUILD)/own/xcheck
XCHECK_CASES = core ring both
XCHECK_RTL = $(SIMULATOR) sim --timescale 1ns/1ps --top reset_xcheck_tb $(addprefix -D ,$(RTL_DEFINES)) \
  $(sort $(wildcard model/cells/TIE*.v)) \
  model/cells/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) tests/xcheck/reset_xcheck_tb.sv
XCHECK_NETLIST = $(SIMULATOR) sim -nospecify --top reset_xcheck_tb \
  -f $(OWN_CELLS)/cells.f $(MACRO_MODELS) $(OWN_NETLIST) tests/xcheck/reset_xcheck_tb.sv

.PHONY: xcheck xcheck_fault
xcheck: $(OWN_NETLIST) $(OWN_CELLS)/cells.f
	mkdir -p $(XCHECK_DIR)
	failed=0; \
	for case in $(XCHECK_CASES); do \
	  $(XCHECK_RTL) $(RTL_FILES) +resets=$$case > $(XCHECK_DIR)/rtl_$$case.log 2>&1; \
	  status=$$?; grep -E '^ERROR|^samples|XCHECK' $(XCHECK_DIR)/rtl_$$case.log | sed 's/^/rtl: /'; \
	  [ $$status -eq 0 ] && grep -q 'XCHECK PASS' $(XCHECK_DIR)/rtl_$$case.log || failed=$$((failed + 1)); \
	  $(XCHECK_NETLIST) +resets=$$case > $(XCHECK_DIR)/netlist_$$case.log 2>&1; \
	  status=$$?; grep -E '^ERROR|^samples|XCHECK' $(XCHECK_DIR)/netlist_$$case.log | sed 's/^/netlist: /'; \
	  [ $$status -eq 0 ] && grep -q 'XCHECK PASS' $(XCHECK_DIR)/netlist_$$case.log || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "XCHECK PASS: RTL and final netlist, resets $(XCHECK_CASES)"; \
	else echo "XCHECK FAIL: $$failed runs"; exit 1; fi

# Bad input: the RTL with the pin reset of ffe_res_valid removed must fail
xcheck_fault:
	tclsh scripts/reset_fault.tcl rtl $(XCHECK_DIR)/fault/rtl
	! $(XCHECK_RTL) $(XCHECK_DIR)/fault/rtl/*.sv +resets=core \
	  > $(XCHECK_DIR)/fault/core.log 2>&1
	grep -E '^ERROR.*ffe_res_valid|XCHECK FAIL' $(XCHECK_DIR)/fault/core.log

# Equivalence on a bad input: the released 2:1 base's placed netlist, which
# holds release 1.3's function, against rtl/, as the square derivative's
# proof runs. eqcheck finds no relation between the registers and ends
# without a proof; with its full budget of 1800 s that took 18 minutes on 8
# threads, so this run has 120 s, and any verdict but EQUIVALENT is the
# failure it must show.
BASE_PLACED_DB = build/layout/3_place.odb
EQCHECK_FAULT_DIR = $(BUILD)/eqcheck_fault

# What the checker says on the 2:1 base's netlist: points that differ, or at
# the 512-symbol derivative the delay line's macro of another master
EQCHECK_FAULT_SAYS = $(if $(filter 512,$(DELAY)),box u_delay\.u_ram\.u_macro of type cell:fakeregfile_128x64 has no partner,diagnosis: points that differ)

.PHONY: equivalence_base_fault
equivalence_base_fault: $(BASE_SYNTH_DIR)/$(TOP).v
	test -f $(BASE_PLACED_DB) || { echo "equivalence_base_fault: no placed database $(BASE_PLACED_DB)"; exit 1; }
	rm -rf $(EQCHECK_FAULT_DIR) && mkdir -p $(EQCHECK_FAULT_DIR)/in/lib
	PLACED_DB=$(BASE_PLACED_DB) NETLIST=$(EQCHECK_FAULT_DIR)/placed.v $(LAYOUT) -no_init -exit tools/eqcheck/placed_netlist.tcl
	tclsh tools/eqcheck/remove_port.tcl $(EQCHECK_FAULT_DIR)/placed.v $(EQCHECK_FAULT_DIR)/in/net.v scan_out
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIBS)) --remove-port scan_out \
	  $(addprefix -D ,$(RTL_DEFINES)) --findings $(EQCHECK_FAULT_DIR)/in/ref.found -o $(EQCHECK_FAULT_DIR)/in/ref.v \
	  $(BASE_RTL_FILES)
	for lib in $(SS_LIBS) $(SRAM_LIBS); do \
	  zcat -f $$lib > $(EQCHECK_FAULT_DIR)/in/lib/$$(basename $$lib .gz); done
	cp -r $(BASE_SYNTH_DIR)/stages $(EQCHECK_FAULT_DIR)/in/stages
	sed 's/^budget_wall_s: .*/budget_wall_s: 120/' tools/eqcheck/$(TOP).yaml > $(EQCHECK_FAULT_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_FAULT_DIR)) && ! $(EQUIV) --config job.yaml > eqcheck.log 2>&1
	! grep 'Verdict: EQUIVALENT' $(EQCHECK_FAULT_DIR)/eqcheck.log
	grep -m 1 '$(EQCHECK_FAULT_SAYS)' $(EQCHECK_FAULT_DIR)/eqcheck.log
	grep 'Verdict: ' $(EQCHECK_FAULT_DIR)/eqcheck.log
	@echo "Equivalence with rtl/ on the 1.3 base's placed netlist: failed as it must"
