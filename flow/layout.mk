# Layout through placement with OpenROAD-flow-scripts
#
# Included by the top Makefile after the tool commands, which set
# OPENROAD_EXE for the place-and-route steps.

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_WORK ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth_base/$(TOP).v
LAYOUT_SDC ?= $(BUILD)/synth_base/$(TOP).sdc
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/$(TOP)/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/$(TOP)/base
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC))

# Stages before the one that runs are taken as they stand, whatever the dates
# of their inputs: the stamps below decide what is redone.
orfs_keep = $(foreach file,$(1),-o $(abspath $(LAYOUT_RESULTS))/$(file))
LAYOUT_SYNTH_KEEP = 1_2_yosys.v 1_2_yosys.sdc
LAYOUT_FLOORPLAN_KEEP = $(LAYOUT_SYNTH_KEEP) 1_synth.odb 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc

# The netlist and its SDC are built in the same make call, so a stamp taken
# when the Makefile is read would miss them. Synthesis writes both, the
# netlist last, and only when its own inputs change, so the netlist's date
# serves instead.
LAYOUT_FLOORPLAN_INPUTS = flow/config.mk flow/layout.mk flow/floorplan.tcl flow/pins.tcl \
  flow/pdn.tcl flow/scan_swap.tcl
LAYOUT_PLACE_INPUTS = flow/config.mk flow/post_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl

.PHONY: floorplan place layout_check layout_picture

floorplan: $(LAYOUT_WORK)/2_floorplan.odb $(LAYOUT_WORK)/2_floorplan.def

place: $(LAYOUT_WORK)/3_place.odb $(LAYOUT_WORK)/3_place.def

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_NETLIST) \
    $(call content_stamp,layout_floorplan,$(LAYOUT_FLOORPLAN_INPUTS))
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	rm -rf $(LAYOUT_WORK)/results $(LAYOUT_WORK)/logs $(LAYOUT_WORK)/reports $(LAYOUT_WORK)/objects
	rm -f $(LAYOUT_WORK)/[2-6]_*.odb $(LAYOUT_WORK)/[2-6]_*.def
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(ORFS) $(call orfs_keep,$(LAYOUT_SYNTH_KEEP)) floorplan

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb \
    $(call content_stamp,layout_place,$(LAYOUT_PLACE_INPUTS))
	rm -f $(LAYOUT_RESULTS)/3_* $(LAYOUT_LOGS)/3_*
	$(ORFS) $(call orfs_keep,$(LAYOUT_FLOORPLAN_KEEP)) place

# DEF views for the checks, the picture and the sign-off tool's early run
$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb
	$(ORFS) $(call orfs_keep,$(LAYOUT_FLOORPLAN_KEEP) 3_place.odb) $*.odb.def
	mv $(LAYOUT_RESULTS)/$*.odb.def $@

.SECONDARY: $(LAYOUT_RESULTS)/2_floorplan.def $(LAYOUT_RESULTS)/3_place.def

# Each stage's database and DEF, where the later steps look for them
$(LAYOUT_WORK)/2_floorplan.%: $(LAYOUT_RESULTS)/2_floorplan.%
	cp $< $@

$(LAYOUT_WORK)/3_place.%: $(LAYOUT_RESULTS)/3_place.%
	cp $< $@

CHECKED_PLACEMENT ?= $(LAYOUT_WORK)/3_place.def
FLOORPLAN_PENDING ?= signoff/pending
# The floorplan check's pending rows are floorplan_* for the 1.0 GHz grade
# and fast_floorplan_* for the fast grade.
FLOORPLAN_KEY_PREFIX = $(if $(filter fast,$(GRADE)),fast_)

# Cell and macro LEFs of the block's own checks and reports
BLOCK_LEFS = $(addprefix $(ASAP7_LEF)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

layout_check: $(LAYOUT_WORK)/2_floorplan.def $(CHECKED_PLACEMENT)
	python3 scripts/check_floorplan.py --config flow/config.mk --pending $(FLOORPLAN_PENDING) \
	  $(if $(FLOORPLAN_KEY_PREFIX),--key-prefix $(FLOORPLAN_KEY_PREFIX)) \
	  --floorplan $(LAYOUT_WORK)/2_floorplan.def --placed $(CHECKED_PLACEMENT) \
	  $(addprefix --lef ,$(BLOCK_LEFS))

# Picture of the placed block
# The place-and-route tool draws nothing, so OpenROAD itself reads the DEF.
layout_picture: $(LAYOUT_WORK)/$(TOP)_placed.png

$(LAYOUT_WORK)/$(TOP)_placed.png: $(LAYOUT_WORK)/3_place.def
	printf '%s\n' \
	  'foreach lef [concat $$::env(TECH_LEF) $$::env(SC_LEF) $$::env(ADDITIONAL_LEFS)] { read_lef $$lef }' \
	  'read_def $(abspath $<)' \
	  'save_image -width 1500 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Misc/Instances/Names false} $(abspath $@)' \
	  > $(LAYOUT_WORK)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(abspath $(LAYOUT_WORK))/picture.tcl run
