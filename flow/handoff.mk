# Hand-off views for the chip's top, from the final database

# Revision B's views sit in a folder named for the revision (flow/revb/revb.mk).
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work

# Cell name of the views and their files. A derivative outline carries a
# name of its own, so that a chip library can hold it beside the 2:1 block,
# while its RTL top and database keep the name $(TOP).
HANDOFF_CELL ?= $(TOP)

# The views come from the main flow's database, from the ECO's with
# make handoff HANDOFF_FROM=eco, or from the patch's with HANDOFF_FROM=patch.
# A layout with no step (the square, revision B) has no patch, and its final
# views are the ECO's, which it takes by default (also in make pin_table).
HANDOFF_FROM ?= $(if $(filter none,$(STEP)),eco,gds)
HANDOFF_RESULTS = $(if $(filter eco,$(HANDOFF_FROM)),$(ECO_RESULTS),$(if $(filter patch,$(HANDOFF_FROM)),$(PATCH_RESULTS),$(LAYOUT_RESULTS)))
HANDOFF_DATABASE = $(HANDOFF_RESULTS)/6_final.odb

HANDOFF_MODELS = $(foreach mode,func shift,$(foreach corner,SS FF TT,$(call handoff_model,$(corner),$(mode))))
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_CELL),.gds .lef .v _SS.spef _FF.spef) \
  $(addprefix $(HANDOFF_DIR)/,$(addsuffix .lib,$(HANDOFF_MODELS)) func.sdc shift.sdc)

# The check and the GDS renaming need a Python with the klayout module.
PYTHON_EXE ?= python3
HANDOFF_CHECK = $(PYTHON_EXE) scripts/check_handoff.py --rtl rtl/$(TOP).sv --top $(TOP) --cell $(HANDOFF_CELL) \
  --def $(HANDOFF_RESULTS)/$(TOP).def --views $(HANDOFF_DIR)

# Pin table regenerated from a LEF and the hand-off constraints, then
# compared row by row with the committed one of the grade or outline. The
# grades' tables differ only in the budgets that follow the core period.
# The square's table names its own make command in its header.
# Arguments: LEF, regenerated table.
PIN_TABLE = doc/pin_table$(if $(filter fast,$(GRADE)),_fast)$(if $(filter square,$(OUTLINE)),_square)$(if \
  $(filter 512,$(DELAY)),_d512).rst
PIN_TABLE_COMMAND = $(if $(filter square,$(OUTLINE)),make OUTLINE=square pin_table)$(if \
  $(filter 512,$(DELAY)),make DELAY=512 pin_table)
pin_table_compare = rm -f $(2) && tclsh scripts/pin_table.tcl $(1) $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc $(2) \
  $(if $(PIN_TABLE_COMMAND),'$(PIN_TABLE_COMMAND)') \
  && python3 scripts/compare_pin_table.py $(PIN_TABLE) $(2) $(if $(PIN_TABLE_COMMAND),'$(PIN_TABLE_COMMAND)')

# The fast grade's and revision B's abstracts must equal release 1.4's
# 1.0 GHz abstract in size and in every pin's layer and shapes, so each
# drops into the same place in the chip. That hand-off is built first
# (make handoff).
REFERENCE_LEF = build/handoff/$(TOP).lef
LEF_REFERENCE_COMPARE = $(filter fast,$(GRADE))$(filter b,$(REVISION))
lef_pins_compare = $(if $(LEF_REFERENCE_COMPARE),python3 scripts/compare_lef_pins.py $(REFERENCE_LEF) $(1))

# The views are made in a make of their own, so that their content stamps
# are taken on the final database as the layout left it.
.PHONY: handoff handoff_check_fault
handoff: $(HANDOFF_FROM)
	$(BACKEND_STAGE) $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_WORK)
	$(call pin_table_compare,$(HANDOFF_DIR)/$(HANDOFF_CELL).lef,$(HANDOFF_WORK)/pin_table.rst)
	$(call lef_pins_compare,$(HANDOFF_DIR)/$(HANDOFF_CELL).lef)

# The check must fail on a LEF that lacks one pin, and on a shift model whose
# scan input has lost its checks. The pin table comparison must fail on a LEF
# with one pin moved to the opposite edge. A derivative's check must also
# fail on a LEF and a netlist that carry the RTL's top name.
handoff_check_fault: handoff
	python3 scripts/drop_lef_pin.py $(HANDOFF_DIR)/$(HANDOFF_CELL).lef $(HANDOFF_WORK)/missing_pin.lef 'fir_rx_sample[17]'
	$(HANDOFF_CHECK) --lef $(HANDOFF_WORK)/missing_pin.lef > $(HANDOFF_WORK)/missing_pin.log; \
	  status=$$?; cat $(HANDOFF_WORK)/missing_pin.log; \
	  [ $$status -eq 1 ] && grep -q 'FAIL lef: .*missing.*fir_rx_sample\[17\]' $(HANDOFF_WORK)/missing_pin.log
	mkdir -p $(HANDOFF_WORK)/missing_arcs
	python3 scripts/drop_lib_arcs.py $(HANDOFF_DIR)/$(HANDOFF_CELL)_shift_SS.lib \
	  $(HANDOFF_WORK)/missing_arcs/$(HANDOFF_CELL)_shift_SS.lib 'scan_in[3]'
	$(HANDOFF_CHECK) --replace $(HANDOFF_WORK)/missing_arcs/$(HANDOFF_CELL)_shift_SS.lib > $(HANDOFF_WORK)/missing_arcs.log; \
	  status=$$?; cat $(HANDOFF_WORK)/missing_arcs.log; \
	  [ $$status -eq 1 ] && grep -q 'FAIL lib shift SS: .*scan_in\[3\] lacks hold_rising, setup_rising' \
	    $(HANDOFF_WORK)/missing_arcs.log
	python3 scripts/move_lef_pin.py $(HANDOFF_DIR)/$(HANDOFF_CELL).lef $(HANDOFF_WORK)/moved_pin.lef 'ffe_res[5]'
	{ $(call pin_table_compare,$(HANDOFF_WORK)/moved_pin.lef,$(HANDOFF_WORK)/moved_pin.rst); } \
	  > $(HANDOFF_WORK)/moved_pin.log; \
	  status=$$?; cat $(HANDOFF_WORK)/moved_pin.log; \
	  [ $$status -eq 1 ] && grep -q 'FAIL pin table: .*disagrees with the hand-off at .*ffe_res\[5\]' \
	    $(HANDOFF_WORK)/moved_pin.log
	$(if $(LEF_REFERENCE_COMPARE),{ $(call lef_pins_compare,$(HANDOFF_WORK)/moved_pin.lef); } \
	  > $(HANDOFF_WORK)/moved_pin_lef.log; \
	  status=$$?; cat $(HANDOFF_WORK)/moved_pin_lef.log; \
	  [ $$status -eq 1 ] && grep -q 'FAIL pin ffe_res\[5\]' $(HANDOFF_WORK)/moved_pin_lef.log)
	$(if $(filter-out $(TOP),$(HANDOFF_CELL)),$(handoff_name_fault))

# Views of a derivative renamed back to the RTL's top, in a folder of their
# own so that the check reads them under the derivative's file names
define handoff_name_fault
mkdir -p $(HANDOFF_WORK)/top_name
sed 's/\b$(HANDOFF_CELL)\b/$(TOP)/g' $(HANDOFF_DIR)/$(HANDOFF_CELL).lef > $(HANDOFF_WORK)/top_name/$(HANDOFF_CELL).lef
sed 's/\b$(HANDOFF_CELL)\b/$(TOP)/g' $(HANDOFF_DIR)/$(HANDOFF_CELL).v > $(HANDOFF_WORK)/top_name/$(HANDOFF_CELL).v
! cmp -s $(HANDOFF_DIR)/$(HANDOFF_CELL).lef $(HANDOFF_WORK)/top_name/$(HANDOFF_CELL).lef
! cmp -s $(HANDOFF_DIR)/$(HANDOFF_CELL).v $(HANDOFF_WORK)/top_name/$(HANDOFF_CELL).v
$(HANDOFF_CHECK) --replace $(HANDOFF_WORK)/top_name/$(HANDOFF_CELL).lef \
  --replace $(HANDOFF_WORK)/top_name/$(HANDOFF_CELL).v > $(HANDOFF_WORK)/top_name.log; \
  status=$$?; cat $(HANDOFF_WORK)/top_name.log; \
  [ $$status -eq 1 ] && grep -q 'FAIL lef: .*no MACRO $(HANDOFF_CELL)' $(HANDOFF_WORK)/top_name.log \
  && grep -q 'FAIL verilog: .*no module $(HANDOFF_CELL)' $(HANDOFF_WORK)/top_name.log
endef

$(HANDOFF_DIR) $(HANDOFF_WORK):
	mkdir -p $@

# Every view of the layout is redone when the final database, its GDS or
# the script changes content, and a mode's timing models also when its
# constraints do.
HANDOFF_INPUTS := $(call content_stamp,handoff,$(HANDOFF_DATABASE) $(HANDOFF_RESULTS)/$(TOP).gds flow/handoff.tcl)

# Name of the timing model of a corner and mode. The functional models keep
# the plain names.
handoff_model = $(HANDOFF_CELL)_$(if $(filter shift,$(2)),shift_)$(1)

# One session of the place-and-route tool with the platform's settings.
# Arguments: corner and mode (none for the abstract and netlist), SPEF, outputs.
# A session that fails removes its outputs, so that the next make does not
# take a partial view as up to date.
handoff_session = $(ORFS) LOG_DIR=$(abspath $(HANDOFF_WORK)) \
  RUN_LOG_NAME_STEM=handoff_$(if $(1),$(call handoff_model,$(1),$(2)),layout) \
  HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_CORNER=$(1) HANDOFF_LIBRARY=$(if $(1),$(call handoff_model,$(1),$(2))) \
  HANDOFF_SDC=$(if $(2),$(abspath $(HANDOFF_WORK)/model_$(2).sdc)) HANDOFF_SPEF=$(abspath $(3)) \
  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
  HANDOFF_DATABASE=$(abspath $(HANDOFF_DATABASE)) RUN_SCRIPT=$(abspath flow/handoff.tcl) run \
  || { rm -f $(4); exit 1; }

# GDS, with the top cell renamed where the cell name is not the RTL's top
ifeq ($(HANDOFF_CELL),$(TOP))
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_INPUTS) | $(HANDOFF_DIR)
	cp $(HANDOFF_RESULTS)/$(TOP).gds $@
else
$(HANDOFF_DIR)/$(HANDOFF_CELL).gds: $(HANDOFF_INPUTS) $(call content_stamp,handoff_gds,scripts/rename_gds_top.py) \
    | $(HANDOFF_DIR)
	$(PYTHON_EXE) scripts/rename_gds_top.py $(HANDOFF_RESULTS)/$(TOP).gds $@.new $(TOP) $(HANDOFF_CELL)
	mv $@.new $@
endif

# Abstract and netlist
$(HANDOFF_DIR)/$(HANDOFF_CELL).lef $(HANDOFF_DIR)/$(HANDOFF_CELL).v &: $(HANDOFF_INPUTS) | $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call handoff_session,,,,$(HANDOFF_DIR)/$(HANDOFF_CELL).lef $(HANDOFF_DIR)/$(HANDOFF_CELL).v)

# Timing models, one session a corner and mode
# Each reads its mode's constraints as handed off, without their driving
# cells. The final database's own SDC is not used, because the layout flow
# times the port budgets there against a reference register. Only the
# functional parasitics are handed off, since every corner and mode has the
# same extraction.
$(HANDOFF_WORK)/model_%.sdc: $(HANDOFF_DIR)/%.sdc | $(HANDOFF_WORK)
	grep -v '^\s*set_driving_cell' $< > $@.new
	! grep -n set_driving_cell $@.new
	mv $@.new $@

$(HANDOFF_DIR)/$(HANDOFF_CELL)_SS.lib $(HANDOFF_DIR)/$(HANDOFF_CELL)_SS.spef &: $(HANDOFF_INPUTS) $(HANDOFF_WORK)/model_func.sdc \
    | $(HANDOFF_DIR)
	$(call handoff_session,SS,func,$(HANDOFF_DIR)/$(HANDOFF_CELL)_SS.spef,$(HANDOFF_DIR)/$(HANDOFF_CELL)_SS.*)

$(HANDOFF_DIR)/$(HANDOFF_CELL)_FF.lib $(HANDOFF_DIR)/$(HANDOFF_CELL)_FF.spef &: $(HANDOFF_INPUTS) $(HANDOFF_WORK)/model_func.sdc \
    | $(HANDOFF_DIR)
	$(call handoff_session,FF,func,$(HANDOFF_DIR)/$(HANDOFF_CELL)_FF.spef,$(HANDOFF_DIR)/$(HANDOFF_CELL)_FF.*)

$(HANDOFF_DIR)/$(HANDOFF_CELL)_TT.lib: $(HANDOFF_INPUTS) $(HANDOFF_WORK)/model_func.sdc | $(HANDOFF_DIR)
	$(call handoff_session,TT,func,$(HANDOFF_WORK)/$(HANDOFF_CELL)_TT.spef,$@)

$(HANDOFF_DIR)/$(HANDOFF_CELL)_shift_%.lib: $(HANDOFF_INPUTS) $(HANDOFF_WORK)/model_shift.sdc | $(HANDOFF_DIR)
	$(call handoff_session,$*,shift,$(HANDOFF_WORK)/$(HANDOFF_CELL)_shift_$*.spef,$@)

# Constraints by mode, with their pieces written in
# Each mode's file is redone when it, a piece or the sign-off's arrival
# procedures, which it sources, change content.
HANDOFF_PIECES = $(filter-out constraints/func.sdc constraints/shift.sdc,$(wildcard constraints/*.sdc))
SDC_ARRIVAL_PROCS = /opt/signoff/sdc.tcl

$(HANDOFF_DIR)/func.sdc: $(call content_stamp,handoff_func,constraints/func.sdc $(HANDOFF_PIECES) $(SDC_ARRIVAL_PROCS)) \
    | $(HANDOFF_DIR)
	$(call flatten_sdc,constraints/func.sdc,$@)

$(HANDOFF_DIR)/shift.sdc: $(call content_stamp,handoff_shift,constraints/shift.sdc $(HANDOFF_PIECES) $(SDC_ARRIVAL_PROCS)) \
    | $(HANDOFF_DIR)
	$(call flatten_sdc,constraints/shift.sdc,$@)

# Pin table of the integration notes, from the hand-off abstract and the
# constraints of both modes
.PHONY: pin_table
pin_table: $(HANDOFF_DIR)/$(HANDOFF_CELL).lef $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc
	tclsh scripts/pin_table.tcl $^ $(PIN_TABLE) $(if $(PIN_TABLE_COMMAND),'$(PIN_TABLE_COMMAND)')
