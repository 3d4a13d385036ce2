# Clock tree to GDS, continuing from the placement of layout.mk

# The base's views are in final/, the patched layout's in patched/. A layout
# with no patch (the square derivative, STEP none) signs off its ECO's views
# in final/.
BASE_VIEWS = $(LAYOUT_WORK)/final
PATCHED_VIEWS = $(LAYOUT_WORK)/patched
SIGNOFF_VIEWS = $(if $(filter patch,$(STEP)),$(PATCHED_VIEWS),$(BASE_VIEWS))
SIGNOFF_RUN ?= build/signoff/$(SIGNOFF_NAME)
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/$(TOP)

# The ECO is a flow variant of its own, with its own results, logs and
# reports, so the main flow's stay as they are.
ECO_RESULTS = $(LAYOUT_WORK)/results/asap7/$(TOP)/eco
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco

# Copy a variant's DEF, GDS and picture to where sign-off reads them,
# leaving files of equal content untouched.
publish = mkdir -p $(2); \
  for file in $(addprefix $(1)/$(TOP).,def gds png); do \
    cmp -s $$file $(2)/$$(basename $$file) || cp $$file $(2)/; \
  done

BACKEND_SETTINGS = flow/config.mk flow/backend.mk $(TOOL_SETTINGS) $(OUTLINE_SETTINGS)
BACKEND_STAGE = @$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Each stage runs in a make of its own, so that its content stamp is taken
# after the stage before it has finished. Sign-off reads the views of
# whichever of gds and eco ran last.
.PHONY: cts route final gds eco
cts: place
	$(BACKEND_STAGE) $(LAYOUT_WORK)/4_cts.odb

route: cts
	$(BACKEND_STAGE) $(LAYOUT_WORK)/5_route.odb

final: route
	$(BACKEND_STAGE) $(LAYOUT_WORK)/6_final.odb

gds: final
	$(BACKEND_STAGE) $(LAYOUT_RESULTS)/$(TOP).gds
	@$(call publish,$(LAYOUT_RESULTS),$(BASE_VIEWS))

eco: final
	$(BACKEND_STAGE) $(ECO_RESULTS)/$(TOP).gds
	@$(call publish,$(ECO_RESULTS),$(BASE_VIEWS))

# Clock tree and repair; an outline may add a step after them (CTS_AFTER)
CTS_AFTER ?= @:
$(LAYOUT_WORK)/4_cts.odb: $(call content_stamp,cts,$(addprefix $(LAYOUT_RESULTS)/,3_place.odb 3_place.sdc) \
    $(LAYOUT_SDC) flow/cts.tcl $(BACKEND_SETTINGS))
	$(ORFS) do-cts
	$(CTS_AFTER)
	cp $(LAYOUT_RESULTS)/4_cts.odb $@

# Global and detailed routing, filler cells
$(LAYOUT_WORK)/5_route.odb: $(call content_stamp,route,$(addprefix $(LAYOUT_RESULTS)/,4_cts.odb 4_cts.sdc) \
    flow/route.tcl $(BACKEND_SETTINGS))
	$(ORFS) do-route
	@if grep -q "violation type" $(LAYOUT_REPORTS)/base/5_route_drc.rpt; then \
	  echo "Detailed route left violations, see $(LAYOUT_REPORTS)/base/5_route_drc.rpt"; \
	  exit 1; \
	fi
	cp $(LAYOUT_RESULTS)/5_route.odb $@

# Final report, sign-off DEF and picture
$(LAYOUT_WORK)/6_final.odb: $(call content_stamp,final,$(addprefix $(LAYOUT_RESULTS)/,5_route.odb 5_route.sdc) \
    flow/final.tcl $(BACKEND_SETTINGS))
	$(ORFS) do-final
	cp $(LAYOUT_RESULTS)/6_final.odb $@

# The GDS is streamed from the flow's own DEF, since the layer table gives
# the LEF paths relative to the results folder, and that DEF must equal the
# sign-off DEF.
$(LAYOUT_RESULTS)/$(TOP).gds: $(call content_stamp,gds,$(LAYOUT_RESULTS)/6_final.def $(BACKEND_SETTINGS))
	$(ORFS) do-gds
	diff -q -I '^#' $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/$(TOP).def
	cp $(LAYOUT_RESULTS)/6_final.gds $@

# Timing ECO on the routed database, on the flow's own extraction. Its
# share of SLVT cells stays under the specification's cap of 25% by half a
# point, for the spares and repairs that come after it.
ECO_SLVT_SHARE = 24.5
# Timing ECO on the routed database, on the flow's own extraction
$(ECO_RESULTS)/$(TOP).gds: $(call content_stamp,eco,$(addprefix $(LAYOUT_RESULTS)/,6_final.odb 6_final.sdc) \
    flow/eco.tcl flow/final.tcl $(BACKEND_SETTINGS))
	$(ORFS_ECO) ECO_START=$(abspath $(LAYOUT_RESULTS)) ECO_SLVT_SHARE=$(ECO_SLVT_SHARE) \
	  RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	$(ORFS_ECO) do-6_report do-gds
	diff -q -I '^#' $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.gds $@

# Metal-only patch of the base towards the RTL in rtl/
# The derivation reads the base's routed netlist and the new RTL's netlist,
# and maps the patch onto the base's free spare cells; the stage then
# connects them on the base's routed database and routes the changed nets.
PATCH_RESULTS = $(LAYOUT_WORK)/results/asap7/$(TOP)/patch
PATCH_DIR = $(LAYOUT_WORK)/patch
ORFS_PATCH = $(ORFS) FLOW_VARIANT=patch
# Slack in ps that a base net must have on the flow's extraction before the
# patch may load it with a tap: a spare gate's pin and tens of um of wire
# cost a weak driver up to some 50 ps (run r18, the fast grade's attempt F1,
# whose taps slowed the base's path to the STEP registers). Registers'
# outputs, ports and macros' outputs may always be tapped; nets driven by a
# cell weaker than x1 never are. Of the nets that carry one function, the
# patch taps the one with the most slack.
PATCH_LOAD_SLACK = 60
PATCH_DERIVE = python3 scripts/eco/derive.py --flow-home $(FLOW_HOME) --free-tie u_mailbox.u_revision \
  --inserted-port scan_out --slack $(PATCH_SLACK) --load-slack $(PATCH_LOAD_SLACK)
# ABC's mapping of the patch onto the spare masters: area (fewest spares)
# or delay (fewest levels, then area)
PATCH_MAPPING ?= delay
# Setup margin in ps of the spare buffers' repair, on the global route's
# estimate ahead of the detailed route
PATCH_SETUP_MARGIN = 15
USED_SPARES = $(if $(filter patch,$(STEP)),$(PATCH_DIR)/used_spares.txt)
FINAL_RESULTS = $(if $(filter patch,$(STEP)),$(PATCH_RESULTS),$(ECO_RESULTS))

.PHONY: patch
patch: eco synth
	$(BACKEND_STAGE) $(PATCH_SLACK)
	$(BACKEND_STAGE) $(PATCH_DIR)/edits.tsv
	$(BACKEND_STAGE) $(PATCH_RESULTS)/$(TOP).gds
	@$(call publish,$(PATCH_RESULTS),$(PATCHED_VIEWS))

# Setup slack of each base net on the flow's extraction, by which the
# derivation picks where to cut into the base and which nets it may load
PATCH_SLACK = $(LAYOUT_WORK)/patch_slack.tsv
$(PATCH_SLACK): $(call content_stamp,patch_slack,$(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.sdc) \
    flow/patch_slack.tcl $(BACKEND_SETTINGS))
	$(ORFS_PATCH) PATCH_START=$(abspath $(ECO_RESULTS)) PATCH_SLACK=$(abspath $@) \
	  RUN_SCRIPT=$(abspath flow/patch_slack.tcl) RUN_LOG_NAME_STEM=6_0_slack run

$(PATCH_DIR)/edits.tsv: $(call content_stamp,patch_derive,$(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/$(TOP).def \
    $(SYNTH_DIR)/$(TOP).v $(PATCH_SLACK) scripts/eco/*.py $(call value_stamp,patch_load_slack,$(PATCH_LOAD_SLACK)) \
    $(call value_stamp,patch_mapping,$(PATCH_MAPPING)))
	rm -rf $(PATCH_DIR) && mkdir -p $(PATCH_DIR)
	set -o pipefail; $(PATCH_DERIVE) --base $(ECO_RESULTS)/6_final.v --new $(SYNTH_DIR)/$(TOP).v --out $(PATCH_DIR) \
	  | tee $(PATCH_DIR)/derive.log
	set -o pipefail; python3 scripts/eco/assign.py --flow-home $(FLOW_HOME) --patch $(PATCH_DIR) \
	  --base $(ECO_RESULTS)/6_final.v --def $(ECO_RESULTS)/$(TOP).def --mapping $(PATCH_MAPPING) --slack $(PATCH_SLACK) \
	  | tee $(PATCH_DIR)/assign.log

$(PATCH_RESULTS)/$(TOP).gds: $(call content_stamp,patch,$(PATCH_DIR)/edits.tsv \
    $(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.sdc) flow/patch.tcl flow/final.tcl $(BACKEND_SETTINGS))
	$(ORFS_PATCH) PATCH_START=$(abspath $(ECO_RESULTS)) PATCH_EDITS=$(abspath $(PATCH_DIR))/edits.tsv \
	  PATCH_SETUP_MARGIN=$(PATCH_SETUP_MARGIN) \
	  RUN_SCRIPT=$(abspath flow/patch.tcl) RUN_LOG_NAME_STEM=6_0_patch run
	$(ORFS_PATCH) do-6_report do-gds
	diff -q -I '^#' $(PATCH_RESULTS)/6_final.def $(PATCH_RESULTS)/$(TOP).def
	cp $(PATCH_RESULTS)/6_final.gds $@

# Hold buffers by stage and endpoint class
# Each stage's database is read in a session of its own, and the buffers
# that it adds are those whose names the stage before lacks.
HOLD_DIR = $(LAYOUT_WORK)/hold
HOLD_STAGES = cts:$(LAYOUT_RESULTS)/4_cts.odb grt:$(LAYOUT_RESULTS)/5_1_grt.odb \
  route:$(LAYOUT_RESULTS)/6_final.odb eco:$(ECO_RESULTS)/6_final.odb \
  $(if $(filter patch,$(STEP)),patch:$(PATCH_RESULTS)/6_final.odb)

.PHONY: hold_report hold_causes
hold_report:
	mkdir -p $(HOLD_DIR)
	rm -f $(HOLD_DIR)/hold_buffers.rpt $(HOLD_DIR)/*.names
	previous=""; \
	for stage in $(HOLD_STAGES); do \
	  label=$${stage%%:*}; \
	  HOLD_REPORT=$(HOLD_DIR)/hold_buffers.rpt HOLD_LABEL=$$label HOLD_DATABASE=$${stage#*:} \
	  HOLD_PREVIOUS=$$previous HOLD_NAMES_OUT=$(HOLD_DIR)/$$label.names \
	    $(LAYOUT) -no_init -exit scripts/hold_buffers.tcl > $(HOLD_DIR)/$$label.log 2>&1 \
	    || { tail -3 $(HOLD_DIR)/$$label.log; exit 1; }; \
	  previous=$(HOLD_DIR)/$$label.names; \
	done
	cat $(HOLD_DIR)/hold_buffers.rpt

# Hold misses of the tree's database without its hold buffers, at each
# corner alone and at both in one session, as the flow times them
hold_causes:
	mkdir -p $(HOLD_DIR)
	rm -f $(HOLD_DIR)/hold_causes.rpt
	for corners in slow fast "slow fast"; do \
	  $(ORFS) LOG_DIR=$(abspath $(HOLD_DIR)) RUN_LOG_NAME_STEM=hold_causes_$${corners// /_} \
	    HOLD_DATABASE=$(abspath $(LAYOUT_RESULTS)/4_cts.odb) HOLD_SDC=$(abspath $(LAYOUT_SDC)) \
	    HOLD_CORNERS="$$corners" HOLD_MARGIN_PS=0 HOLD_LABEL="$$corners" \
	    HOLD_REPORT=$(abspath $(HOLD_DIR))/hold_causes.rpt RUN_SCRIPT=$(abspath scripts/hold_causes.tcl) run \
	    > /dev/null || exit 1; \
	done
	cat $(HOLD_DIR)/hold_causes.rpt

# Hold slack at the ends of the hold buffers, at SS and FF on sign-off's
# parasitics of the same layout
HOLD_SPEF_DIR = $(SIGNOFF_RUN)/parasitics
ECO_HOLD_MARGIN = $(shell sed -n 's/^export ECO_HOLD_SLACK_MARGIN = //p' flow/backend.mk)

.PHONY: hold_account
hold_account:
	cmp -s $(FINAL_RESULTS)/$(TOP).def $(SIGNOFF_VIEWS)/$(TOP).def || \
	  { echo "hold_account: the sign-off views are not the final layout"; exit 1; }
	for file in $(HOLD_SPEF_DIR)/SS.spef $(HOLD_SPEF_DIR)/FF.spef; do \
	  [ $$file -nt $(SIGNOFF_VIEWS)/$(TOP).def ] || { echo "hold_account: $$file is older than the layout"; exit 1; }; \
	done
	mkdir -p $(HOLD_DIR)
	for corner in slow:SS fast:FF; do \
	  $(ORFS) LOG_DIR=$(abspath $(HOLD_DIR)) RUN_LOG_NAME_STEM=hold_account_$${corner%%:*} \
	    HOLD_DATABASE=$(abspath $(FINAL_RESULTS)/6_final.odb) HOLD_SDC=$(abspath $(LAYOUT_SDC)) \
	    HOLD_SPEF=$(abspath $(HOLD_SPEF_DIR))/$${corner#*:}.spef HOLD_CORNER=$${corner%%:*} \
	    HOLD_REPORT=$(abspath $(HOLD_DIR))/hold_ends_$${corner#*:}.tsv \
	    RUN_SCRIPT=$(abspath scripts/hold_account.tcl) run > /dev/null || exit 1; \
	done
	python3 scripts/hold_summary.py $(ECO_HOLD_MARGIN) $(HOLD_DIR)/hold_ends_SS.tsv $(HOLD_DIR)/hold_ends_FF.tsv

# Clock gates and gated macro clocks at SS and FF, on sign-off's parasitics
# of the same layout: each gate's enable slack and clock arrival, and each
# macro's clock arrival against its gate and its unit's registers
GATE_DIR = $(LAYOUT_WORK)/gates

.PHONY: gate_timing
gate_timing:
	cmp -s $(FINAL_RESULTS)/$(TOP).def $(SIGNOFF_VIEWS)/$(TOP).def || \
	  { echo "gate_timing: the sign-off views are not the final layout"; exit 1; }
	for file in $(HOLD_SPEF_DIR)/SS.spef $(HOLD_SPEF_DIR)/FF.spef; do \
	  [ $$file -nt $(SIGNOFF_VIEWS)/$(TOP).def ] || { echo "gate_timing: $$file is older than the layout"; exit 1; }; \
	done
	mkdir -p $(GATE_DIR)
	rm -f $(GATE_DIR)/gate_timing_*.tsv
	for corner in slow:SS fast:FF; do \
	  $(ORFS) LOG_DIR=$(abspath $(GATE_DIR)) RUN_LOG_NAME_STEM=gate_timing_$${corner%%:*} \
	    GATE_DATABASE=$(abspath $(FINAL_RESULTS)/6_final.odb) GATE_SDC=$(abspath $(LAYOUT_SDC)) \
	    GATE_SPEF=$(abspath $(HOLD_SPEF_DIR))/$${corner#*:}.spef GATE_CORNER=$${corner%%:*} \
	    GATE_REPORT=$(abspath $(GATE_DIR))/gate_timing_$${corner#*:}.tsv \
	    RUN_SCRIPT=$(abspath scripts/gate_timing.tcl) run > /dev/null || exit 1; \
	done
	python3 scripts/gate_summary.py $(GATE_DIR)/gate_timing_SS.tsv $(GATE_DIR)/gate_timing_FF.tsv

# Power of the sign-off's workload run by unit, from its instance table and
# the layout that it judged
.PHONY: power_report
power_report:
	python3 scripts/power_by_unit.py $(SIGNOFF_RUN)/power/instances.tsv $(SIGNOFF_VIEWS)/$(TOP).def

# Standard-cell area by class and unit, at the floorplan and after routing.
# The report never rebuilds its DEFs, which can be those of an older layout.
AREA_DIR = $(LAYOUT_WORK)/area
AREA_FLOORPLAN ?= $(LAYOUT_WORK)/2_floorplan.def
AREA_ROUTED ?= $(SIGNOFF_VIEWS)/$(TOP).def
AREA_TABLE ?= $(AREA_DIR)/area_by_unit.tsv
AREA = python3 scripts/area_by_unit.py $(addprefix --lef ,$(BLOCK_LEFS))

.PHONY: area_report database_def
area_report:
	mkdir -p $(dir $(AREA_TABLE))
	$(AREA) --floorplan $(AREA_FLOORPLAN) --routed $(AREA_ROUTED) --table $(AREA_TABLE)

# DEF of a layout database, such as an older release's floorplan that was
# kept only as a database: make database_def DATABASE=... DATABASE_DEF=...
database_def:
	test -f "$(DATABASE)" || { echo "database_def: no database '$(DATABASE)'"; exit 1; }
	test -n "$(DATABASE_DEF)" || { echo "database_def: DATABASE_DEF is not set"; exit 1; }
	mkdir -p $(dir $(DATABASE_DEF))
	DATABASE=$(abspath $(DATABASE)) DATABASE_DEF=$(abspath $(DATABASE_DEF)) \
	  $(LAYOUT) -no_init -exit scripts/database_def.tcl > $(DATABASE_DEF).log 2>&1 \
	  || { tail -3 $(DATABASE_DEF).log; exit 1; }

# The area report on bad inputs made from the floorplan DEF: a master that no
# LEF holds, a COMPONENTS line without its master, and no NETS section
AREA_FAULTS = $(AREA_DIR)/faults

.PHONY: area_report_fault
area_report_fault: $(AREA_FLOORPLAN)
	@echo "Area report on bad inputs: each must fail"
	mkdir -p $(AREA_FAULTS)
	awk '/^COMPONENTS/ {inside = 1} inside && / SDFH/ && !done {sub(/ SDFH[^ ]*/, " SDFHx9_ASAP7_75t_R"); done = 1} {print}' \
	  $< > $(AREA_FAULTS)/unknown_master.def
	awk '/^COMPONENTS/ {inside = 1} inside && /^ +- / && !done {$$0 = "    - broken_line ;"; done = 1} {print}' \
	  $< > $(AREA_FAULTS)/unread_line.def
	awk '/^NETS/ {skip = 1} !skip {print} /^END NETS/ {skip = 0}' $< > $(AREA_FAULTS)/no_nets.def
	for fault in unknown_master unread_line no_nets; do \
	  ! $(AREA) --floorplan $(AREA_FAULTS)/$$fault.def --routed $< --table $(AREA_FAULTS)/$$fault.tsv \
	    > $(AREA_FAULTS)/$$fault.log 2>&1 || exit 1; \
	done
	grep 'AREA REPORT FAIL: .*master SDFHx9_ASAP7_75t_R is in no LEF' $(AREA_FAULTS)/unknown_master.log
	grep "AREA REPORT FAIL: .*cannot read COMPONENTS line '- broken_line ;'" $(AREA_FAULTS)/unread_line.log
	grep 'AREA REPORT FAIL: .*lacks its COMPONENTS or NETS section' $(AREA_FAULTS)/no_nets.log
	@echo "Area report on bad inputs: all three failed as they must"

# Closure map: the worst setup and hold path to every endpoint near or under
# zero, at SS and FF in both modes on sign-off's parasitics, counted by unit
# and path class with the cell and net delay of each class's worst path.
# CLOSURE_DATABASE and CLOSURE_SPEF_DIR may name another layout and its
# parasitics, such as the 1.0 GHz grade's release timed with GRADE=fast.
CLOSURE_DIR ?= $(LAYOUT_WORK)/closure
CLOSURE_DATABASE ?= $(FINAL_RESULTS)/6_final.odb
CLOSURE_SPEF_DIR ?= $(HOLD_SPEF_DIR)
CLOSURE_SETUP_PS ?= 150
CLOSURE_HOLD_PS ?= 20

.PHONY: closure_map
closure_map:
	@if [ "$(CLOSURE_DATABASE)" = "$(FINAL_RESULTS)/6_final.odb" ]; then \
	  cmp -s $(FINAL_RESULTS)/$(TOP).def $(SIGNOFF_VIEWS)/$(TOP).def || \
	    { echo "closure_map: the sign-off views are not the final layout"; exit 1; }; \
	  for file in $(CLOSURE_SPEF_DIR)/SS.spef $(CLOSURE_SPEF_DIR)/FF.spef; do \
	    [ $$file -nt $(SIGNOFF_VIEWS)/$(TOP).def ] || { echo "closure_map: $$file is older than the layout"; exit 1; }; \
	  done; \
	fi
	test -f $(CLOSURE_DATABASE) || { echo "closure_map: no database $(CLOSURE_DATABASE)"; exit 1; }
	mkdir -p $(CLOSURE_DIR)
	rm -f $(CLOSURE_DIR)/*.setup $(CLOSURE_DIR)/*.hold
	$(call flatten_sdc,constraints/func.sdc,$(CLOSURE_DIR)/func.sdc)
	$(call flatten_sdc,constraints/shift.sdc,$(CLOSURE_DIR)/shift.sdc)
	pids=""; \
	for mode in func shift; do \
	  for corner in slow:SS fast:FF; do \
	    $(ORFS) LOG_DIR=$(abspath $(CLOSURE_DIR)) RUN_LOG_NAME_STEM=closure_$${mode}_$${corner#*:} \
	      CLOSURE_DATABASE=$(abspath $(CLOSURE_DATABASE)) CLOSURE_SDC=$(abspath $(CLOSURE_DIR))/$$mode.sdc \
	      CLOSURE_SPEF=$(abspath $(CLOSURE_SPEF_DIR))/$${corner#*:}.spef CLOSURE_CORNER=$${corner%%:*} \
	      CLOSURE_SETUP_PS=$(CLOSURE_SETUP_PS) CLOSURE_HOLD_PS=$(CLOSURE_HOLD_PS) \
	      CLOSURE_REPORT=$(abspath $(CLOSURE_DIR))/$${mode}_$${corner#*:} \
	      RUN_SCRIPT=$(abspath scripts/closure_map.tcl) run > /dev/null & pids="$$pids $$!"; \
	  done; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed -eq 0 ] || { echo "closure_map: a timing session failed, see $(CLOSURE_DIR)"; exit 1; }
	python3 scripts/closure_summary.py --period $(CORE_PERIOD_PS) $(CLOSURE_DIR)

# The closure map on bad inputs made from its own reports: one cut short
# before its endpoint count, and one with a path row that it cannot read
.PHONY: closure_map_fault
closure_map_fault:
	@echo "Closure map on bad inputs: each must fail"
	rm -rf $(CLOSURE_DIR)/faults
	for fault in cut row; do \
	  mkdir -p $(CLOSURE_DIR)/faults/$$fault && cp $(CLOSURE_DIR)/*.setup $(CLOSURE_DIR)/*.hold $(CLOSURE_DIR)/faults/$$fault/ \
	  || exit 1; \
	done
	sed -i '/^# endpoints under the limit/d' $(CLOSURE_DIR)/faults/cut/func_SS.setup
	awk '!done && /^ +-?[0-9.]+ +-?[0-9.]+ [v^] / {sub(/ [v^] /, " ? "); done = 1} {print}' \
	  $(CLOSURE_DIR)/func_SS.setup > $(CLOSURE_DIR)/faults/row/func_SS.setup
	for fault in cut row; do \
	  ! python3 scripts/closure_summary.py --period $(CORE_PERIOD_PS) $(CLOSURE_DIR)/faults/$$fault \
	    > $(CLOSURE_DIR)/faults/$$fault.log || exit 1; \
	done
	grep 'CLOSURE MAP FAIL: .*no endpoint count' $(CLOSURE_DIR)/faults/cut.log
	grep "CLOSURE MAP FAIL: .*cannot read '.* ? " $(CLOSURE_DIR)/faults/row.log
	@echo "Closure map on bad inputs: both failed as they must"

# Slack on the flow's own extraction, read as the ECO stage reads it, against
# sign-off's parasitics of the same layout, with setup at SS and hold at FF
# in both modes and one corner and mode a session. DELTA_DATABASE and
# DELTA_SIGNOFF_RUN may name another build's ECO database and its sign-off
# run, which must have judged the DEF beside that database.
DELTA_DIR ?= $(LAYOUT_WORK)/extraction
DELTA_DATABASE ?= $(FINAL_RESULTS)/6_final.odb
DELTA_SIGNOFF_RUN ?= $(SIGNOFF_RUN)
DELTA_DEF = $(dir $(DELTA_DATABASE))$(TOP).def
DELTA_SESSION = $(ORFS) DELTA_DATABASE=$(abspath $(DELTA_DATABASE)) RUN_SCRIPT=$(abspath scripts/extraction_delta.tcl)

.PHONY: extraction_delta
extraction_delta:
	test -f $(DELTA_DATABASE) || { echo "EXTRACTION DELTA FAIL: no database $(DELTA_DATABASE)"; exit 1; }
	test -f $(DELTA_SIGNOFF_RUN)/report.json || \
	  { echo "EXTRACTION DELTA FAIL: no sign-off report in $(DELTA_SIGNOFF_RUN)"; exit 1; }
	judged=$$(sed -n 's|^ *"[^"]*/final/$(TOP)\.def": "\([0-9a-f]*\)",*$$|\1|p' $(DELTA_SIGNOFF_RUN)/report.json); \
	built=$$(sha256sum < $(DELTA_DEF) | cut -d' ' -f1); \
	[ -n "$$judged" ] && [ "$$judged" = "$$built" ] || \
	  { echo "EXTRACTION DELTA FAIL: $(DELTA_SIGNOFF_RUN) did not judge $(DELTA_DEF)"; exit 1; }
	mkdir -p $(DELTA_DIR)
	rm -f $(DELTA_DIR)/*.tsv $(DELTA_DIR)/*.spef
	$(call flatten_sdc,constraints/func.sdc,$(DELTA_DIR)/func.sdc)
	$(call flatten_sdc,constraints/shift.sdc,$(DELTA_DIR)/shift.sdc)
	for mode in func shift; do \
	  for corner in slow:SS:setup fast:FF:hold; do \
	    IFS=: read -r name spef check <<< "$$corner"; \
	    for source in flow signoff; do \
	      parasitics=$$([ $$source = flow ] && echo flow || echo $(abspath $(DELTA_SIGNOFF_RUN))/parasitics/$$spef.spef); \
	      stem=$${mode}_$${check}_$$source; \
	      $(DELTA_SESSION) LOG_DIR=$(abspath $(DELTA_DIR)) RUN_LOG_NAME_STEM=$$stem DELTA_SDC=$(abspath $(DELTA_DIR))/$$mode.sdc \
	        DELTA_CORNER=$$name DELTA_PARASITICS=$$parasitics DELTA_REPORT=$(abspath $(DELTA_DIR))/$$stem.tsv \
	        run > /dev/null || { grep -h 'FAIL\|Error' $(DELTA_DIR)/$$stem.log; exit 1; }; \
	    done; \
	  done; \
	done
	python3 scripts/extraction_summary.py --hold-allowance $(ECO_HOLD_MARGIN) $(DELTA_DIR)

# The extraction delta on bad inputs: a session given no parasitics file,
# and the summary given one report cut short before its endpoint count and
# one with a row that it cannot read
.PHONY: extraction_delta_fault
extraction_delta_fault:
	@echo "Extraction delta on bad inputs: each must fail"
	rm -rf $(DELTA_DIR)/faults
	mkdir -p $(DELTA_DIR)/faults
	! $(DELTA_SESSION) LOG_DIR=$(abspath $(DELTA_DIR))/faults RUN_LOG_NAME_STEM=no_parasitics \
	  DELTA_SDC=$(abspath $(DELTA_DIR))/func.sdc DELTA_CORNER=slow \
	  DELTA_PARASITICS=$(abspath $(DELTA_DIR))/faults/missing.spef \
	  DELTA_REPORT=$(abspath $(DELTA_DIR))/faults/no_parasitics.tsv run > /dev/null
	for fault in cut row; do \
	  mkdir -p $(DELTA_DIR)/faults/$$fault && cp $(DELTA_DIR)/*.tsv $(DELTA_DIR)/faults/$$fault/ || exit 1; \
	done
	sed -i '/^# endpoints: /d' $(DELTA_DIR)/faults/cut/func_setup_signoff.tsv
	awk '!done && /\t-?[0-9.]+$$/ {sub(/\t-?[0-9.]+$$/, "\t?"); done = 1} {print}' \
	  $(DELTA_DIR)/func_hold_flow.tsv > $(DELTA_DIR)/faults/row/func_hold_flow.tsv
	for fault in cut row; do \
	  ! python3 scripts/extraction_summary.py --hold-allowance $(ECO_HOLD_MARGIN) $(DELTA_DIR)/faults/$$fault \
	    > $(DELTA_DIR)/faults/$$fault.log || exit 1; \
	done
	grep 'EXTRACTION DELTA FAIL: no parasitics .*/missing.spef' $(DELTA_DIR)/faults/no_parasitics.log
	grep 'EXTRACTION DELTA FAIL: .*no endpoint count' $(DELTA_DIR)/faults/cut.log
	grep "EXTRACTION DELTA FAIL: .*cannot read '.*?'" $(DELTA_DIR)/faults/row.log
	@echo "Extraction delta on bad inputs: all three failed as they must"

# Picture of the patched layout with its spares marked: those of the patch's
# list, any that the stage's timing repair took, and the free ones
SPARE_PICTURE = $(PATCHED_VIEWS)/$(TOP)_spares.png
SPARE_GRADE = $(if $(filter fast,$(GRADE)),Fast grade (0.9 ns),1.0 GHz grade)
SPARE_DRAW = QT_QPA_PLATFORM=offscreen $(ORFS) OPENROAD_EXE=$$(command -v openroad) \
  SPARE_DEF=$(abspath $(PATCHED_VIEWS)/$(TOP).def) SPARE_GRADE="$(SPARE_GRADE)" \
  RUN_SCRIPT=$(abspath scripts/spare_picture.tcl)

.PHONY: spare_picture spare_picture_fault
spare_picture:
	test -n "$(USED_SPARES)" && test -f "$(USED_SPARES)" || \
	  { echo "spare_picture: no list of used spares at '$(USED_SPARES)'"; exit 1; }
	test -f $(PATCHED_VIEWS)/$(TOP).def || { echo "spare_picture: no patched layout $(PATCHED_VIEWS)/$(TOP).def"; exit 1; }
	rm -f $(SPARE_PICTURE)
	$(SPARE_DRAW) LOG_DIR=$(abspath $(dir $(SPARE_PICTURE))) RUN_LOG_NAME_STEM=$(basename $(notdir $(SPARE_PICTURE))) \
	  USED_SPARES=$(abspath $(USED_SPARES)) SPARE_PICTURE=$(abspath $(SPARE_PICTURE)) run
	test -f $(SPARE_PICTURE) || { echo "spare_picture: no picture written, see $(basename $(SPARE_PICTURE)).log"; exit 1; }

# The picture on bad inputs: no list, a list that names a spare the layout
# lacks, and one that names a free spare
SPARE_FAULTS ?= $(CHECK_OUT)/spare_picture
SPARE_FAULT_RUN = ! $(MAKE) --no-print-directory spare_picture

spare_picture_fault: $(USED_SPARES)
	@echo "Spare picture on bad inputs: each must fail"
	rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS)
	$(SPARE_FAULT_RUN) USED_SPARES=$(SPARE_FAULTS)/missing.txt SPARE_PICTURE=$(SPARE_FAULTS)/missing.png \
	  > $(SPARE_FAULTS)/missing.log 2>&1
	{ cat $<; echo spare_g99_nand2_1; } > $(SPARE_FAULTS)/unknown.txt
	$(SPARE_FAULT_RUN) USED_SPARES=$(SPARE_FAULTS)/unknown.txt SPARE_PICTURE=$(SPARE_FAULTS)/unknown.png \
	  > $(SPARE_FAULTS)/unknown.log 2>&1
	free=$$(sed -n 's/^ *- \(spare_g[0-9]*_[a-z0-9]*_[0-9]*\) .*/\1/p' $(PATCHED_VIEWS)/$(TOP).def | grep -vxF -f $< | head -1); \
	  { cat $<; echo $$free; } > $(SPARE_FAULTS)/free.txt
	$(SPARE_FAULT_RUN) USED_SPARES=$(SPARE_FAULTS)/free.txt SPARE_PICTURE=$(SPARE_FAULTS)/free.png \
	  > $(SPARE_FAULTS)/free.log 2>&1
	grep "spare_picture: no list of used spares at '$(SPARE_FAULTS)/missing.txt'" $(SPARE_FAULTS)/missing.log
	grep 'FLW-0972\] Used spare spare_g99_nand2_1 is not in ' $(SPARE_FAULTS)/unknown.log
	grep 'FLW-0973\] Used spare spare_g[0-9]*_.* is connected only to its group' $(SPARE_FAULTS)/free.log
	@echo "Spare picture on bad inputs: all three failed as they must"

# Setup slack on placement estimates of the tree's database (after any power
# recovery), as the recovery times it, against sign-off's parasitics of the
# finished layout, in both modes at SS: the difference at the worst ends by
# the estimate sets the power recovery's margin (Revision B in the
# specification). ESTIMATE_DATABASE, DELTA_DATABASE and DELTA_SIGNOFF_RUN
# may name another build's databases and sign-off run, which must have
# judged the DEF beside DELTA_DATABASE.
ESTIMATE_DIR ?= $(LAYOUT_WORK)/estimate
ESTIMATE_DATABASE ?= $(LAYOUT_RESULTS)/4_cts.odb
ECO_SETUP_MARGIN = $(shell sed -n 's/^export SETUP_SLACK_MARGIN = //p' flow/backend.mk)

.PHONY: estimate_delta
estimate_delta:
	for database in $(ESTIMATE_DATABASE) $(DELTA_DATABASE); do \
	  test -f $$database || { echo "ESTIMATE DELTA FAIL: no database $$database"; exit 1; }; \
	done
	test -f $(DELTA_SIGNOFF_RUN)/report.json || \
	  { echo "ESTIMATE DELTA FAIL: no sign-off report in $(DELTA_SIGNOFF_RUN)"; exit 1; }
	built=$$(sha256sum < $(DELTA_DEF) | cut -d' ' -f1); \
	grep -q '/\(final\|patched\)/$(TOP)\.def": "'$$built'"' $(DELTA_SIGNOFF_RUN)/report.json || \
	  { echo "ESTIMATE DELTA FAIL: $(DELTA_SIGNOFF_RUN) did not judge $(DELTA_DEF)"; exit 1; }
	mkdir -p $(ESTIMATE_DIR)
	rm -f $(ESTIMATE_DIR)/*.tsv
	$(call flatten_sdc,constraints/func.sdc,$(ESTIMATE_DIR)/func.sdc)
	$(call flatten_sdc,constraints/shift.sdc,$(ESTIMATE_DIR)/shift.sdc)
	for mode in func shift; do \
	  for source in placement signoff; do \
	    database=$$([ $$source = placement ] && echo $(abspath $(ESTIMATE_DATABASE)) || echo $(abspath $(DELTA_DATABASE))); \
	    parasitics=$$([ $$source = placement ] && echo placement || echo $(abspath $(DELTA_SIGNOFF_RUN))/parasitics/SS.spef); \
	    stem=$${mode}_setup_$$source; \
	    $(ORFS) DELTA_DATABASE=$$database RUN_SCRIPT=$(abspath scripts/extraction_delta.tcl) \
	      LOG_DIR=$(abspath $(ESTIMATE_DIR)) RUN_LOG_NAME_STEM=$$stem DELTA_SDC=$(abspath $(ESTIMATE_DIR))/$$mode.sdc \
	      DELTA_CORNER=slow DELTA_PARASITICS=$$parasitics DELTA_REPORT=$(abspath $(ESTIMATE_DIR))/$$stem.tsv \
	      run > /dev/null || { grep -h 'FAIL\|Error' $(ESTIMATE_DIR)/$$stem.log; exit 1; }; \
	  done; \
	done
	python3 scripts/estimate_summary.py --eco-margin $(ECO_SETUP_MARGIN) $(ESTIMATE_DIR)

# The summary must fail on a report cut short and on one with an unread row
.PHONY: estimate_delta_fault
estimate_delta_fault:
	@echo "Estimate delta on bad inputs: each must fail"
	rm -rf $(ESTIMATE_DIR)/faults
	for fault in cut row; do \
	  mkdir -p $(ESTIMATE_DIR)/faults/$$fault && cp $(ESTIMATE_DIR)/*.tsv $(ESTIMATE_DIR)/faults/$$fault/ || exit 1; \
	done
	sed -i '/^# endpoints: /d' $(ESTIMATE_DIR)/faults/cut/func_setup_signoff.tsv
	awk '!done && /\t-?[0-9.]+$$/ {sub(/\t-?[0-9.]+$$/, "\t?"); done = 1} {print}' \
	  $(ESTIMATE_DIR)/func_setup_placement.tsv > $(ESTIMATE_DIR)/faults/row/func_setup_placement.tsv
	for fault in cut row; do \
	  ! python3 scripts/estimate_summary.py --eco-margin $(ECO_SETUP_MARGIN) $(ESTIMATE_DIR)/faults/$$fault \
	    > $(ESTIMATE_DIR)/faults/$$fault.log || exit 1; \
	done
	grep 'ESTIMATE DELTA FAIL: .*no endpoint count' $(ESTIMATE_DIR)/faults/cut.log
	grep "ESTIMATE DELTA FAIL: .*cannot read '.*?'" $(ESTIMATE_DIR)/faults/row.log
	@echo "Estimate delta on bad inputs: both failed as they must"
