# Tools of the flow and the synthesis and equivalence steps

# Commands
SYNTH := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIV := eqcheck

# The stock flow runs on the router's own executable, and the layout hooks
# source its repair settings before each repair
export OPENROAD_EXE := $(shell command -v $(LAYOUT))
export LESATH_TOOL_TCL := $(abspath tools/repair.tcl)
TOOL_SETTINGS := tools/tools.mk tools/repair.tcl

export FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BASE_RTL_FILES ?= $(RTL_FILES)
NEW_RTL_FILES ?= $(RTL_FILES)

# Slow-corner views for the proof: standard cells of the three thresholds and
# the two SRAM macros
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
             $(firstword $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
           $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

# The flow reads one file: a mode's SDC with its pieces written in, after a
# first line that sets the core period in ps (the third argument, or the
# grade's own)
flatten_sdc = { printf 'set ::lesath_core_period %s\n' $(or $(3),$(CORE_PERIOD_PS)); \
  awk '/^source \[file join \$$sdc_dir [^]]+\]$$/ { \
    piece = "constraints/" $$5; sub(/\]$$/, "", piece); \
    while ((getline line < piece) > 0) print line; close(piece); next } \
  /^set sdc_dir / { next } { print }' $(1); } > $(2)

# Synthesis
# The layout is the base's, from release 1.3's RTL (build/synth_base), and
# the RTL in rtl/ gives the new netlist that the patch is derived from and
# that the equivalence check of the patched layout compares against.
SYNTH_DIR := $(BUILD)/synth
BASE_SYNTH_DIR := $(BUILD)/synth_base

.PHONY: synth synth_base
synth: $(SYNTH_DIR)/$(TOP).v
synth_base: $(BASE_SYNTH_DIR)/$(TOP).v

# Synthesis aims at SYNTH_CORE_PERIOD_PS, by default the grade's core
# period; the layout reads the grade's own constraints, $(TOP).sdc.
# Arguments: folder, stamp name, RTL files.
SYNTH_CORE_PERIOD_PS ?= $(CORE_PERIOD_PS)
# A level's RTL defines (RTL_DEFINES, set by the Makefile) go to synthesis,
# the reference of the equivalence proofs and the simulator.
define synth_rule
$(1)/$(TOP).v: $$(call content_stamp,$(2),$(3) tools/synth.tcl constraints/*.sdc \
    $$(call value_stamp,synth_periods,$(CORE_PERIOD_PS) $(SYNTH_CORE_PERIOD_PS)) \
    $$(if $(RTL_DEFINES),$$(call value_stamp,synth_defines,$(RTL_DEFINES))))
	rm -rf $(1) && mkdir -p $(1)
	$$(call flatten_sdc,constraints/func.sdc,$(1)/$(TOP).sdc)
	$$(call flatten_sdc,constraints/func.sdc,$(1)/target.sdc,$(SYNTH_CORE_PERIOD_PS))
	set -o pipefail; $(SYNTH) tools/synth.tcl $(1) $(1)/target.sdc "$(3)" "" "$(RTL_DEFINES)" 2>&1 | tee $(1)/synth.log
endef
$(eval $(call synth_rule,$(SYNTH_DIR),synth,$(NEW_RTL_FILES)))
$(eval $(call synth_rule,$(BASE_SYNTH_DIR),synth_base,$(BASE_RTL_FILES)))

# Trial sizes, such as make synth-products-10, beside the real netlist
synth-products-%:
	rm -rf $(BUILD)/synth_products_$* && mkdir -p $(BUILD)/synth_products_$*
	$(call flatten_sdc,constraints/func.sdc,$(BUILD)/synth_products_$*/$(TOP).sdc)
	set -o pipefail; $(SYNTH) tools/synth.tcl $(BUILD)/synth_products_$* $(BUILD)/synth_products_$*/$(TOP).sdc \
	  "$(RTL_FILES)" $* 2>&1 | tee $(BUILD)/synth_products_$*/synth.log

# Equivalence of the placed netlist with the RTL
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with everything one folder below. The proof
# runs whenever it is asked for, on the database that PLACED_DB names then,
# which is the base's, against release 1.3's RTL.
EQCHECK_DIR := $(BUILD)/eqcheck
PLACED_DB ?= $(BUILD)/layout/3_place.odb

.PHONY: equivalence
equivalence: $(BASE_SYNTH_DIR)/$(TOP).v
	test -f $(PLACED_DB) || { echo "equivalence: no placed database $(PLACED_DB)"; exit 1; }
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in/lib
	PLACED_DB=$(PLACED_DB) NETLIST=$(EQCHECK_DIR)/placed.v $(LAYOUT) -no_init -exit tools/eqcheck/placed_netlist.tcl
	tclsh tools/eqcheck/remove_port.tcl $(EQCHECK_DIR)/placed.v $(EQCHECK_DIR)/in/net.v scan_out
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIBS)) --remove-port scan_out \
	  $(addprefix -D ,$(RTL_DEFINES)) --findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v $(BASE_RTL_FILES)
	for lib in $(SS_LIBS) $(SRAM_LIBS); do \
	  zcat -f $$lib > $(EQCHECK_DIR)/in/lib/$$(basename $$lib .gz); done
	cp -r $(BASE_SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	cp tools/eqcheck/$(TOP).yaml $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQUIV) --config job.yaml 2>&1 | tee eqcheck.log; \
	  status=$${PIPESTATUS[0]}; [ $$status -eq 0 ] || { echo "equivalence: exit $$status"; exit 1; }
