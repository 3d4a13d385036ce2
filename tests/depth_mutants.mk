# Hand-made mutants of the delay buffer's depth, caught at both depths
#
# Each patch tests/cases/NAME.patch goes into its own copy of rtl/, and the
# bench run named below must stop on the check aimed at it, with and without
# NLEC_DELAY_512. The same runs on an unpatched copy must pass. The depth
# comes from each run's own RTL_DEFINES, so the target checks both depths
# from any level.

DEPTH_MUTANT_DIR = $(BUILD)/depth_mutants
DEPTH_MUTANTS = depth_write_position_msb depth_info_flag
DEPTH_MUTANT_DEPTHS = 256 512

# run of each mutant, and the line that its log must hold
depth_write_position_msb_RUN = +test=burst
depth_write_position_msb_CAUGHT = ^BENCH FAIL cycle [0-9]+: residual
depth_info_flag_RUN = +test=repeat
depth_info_flag_CAUGHT = ^BENCH FAIL INFO\[8\] reads

depth_mutant_targets = $(foreach name,$(DEPTH_MUTANTS),$(foreach depth,$(DEPTH_MUTANT_DEPTHS),$(1)_$(name)_$(depth)))

.PHONY: depth_mutants depth_mutant_copies
depth_mutants: $(call depth_mutant_targets,depth_control) $(call depth_mutant_targets,depth_mutant)
	@echo "depth mutants: all $(words $(DEPTH_MUTANTS)) caught at both depths, and their runs pass unpatched"

depth_mutant_copies:
	rm -rf $(DEPTH_MUTANT_DIR) && mkdir -p $(DEPTH_MUTANT_DIR)/control
	cp -r rtl $(DEPTH_MUTANT_DIR)/control
	for name in $(DEPTH_MUTANTS); do \
	  mkdir -p $(DEPTH_MUTANT_DIR)/$$name && cp -r rtl $(DEPTH_MUTANT_DIR)/$$name && \
	  patch -s -p1 -d $(DEPTH_MUTANT_DIR)/$$name < tests/cases/$$name.patch || exit 1; \
	done

# One mutant at one depth: name, depth. The run must fail, and on its own check.
define depth_mutant_rules
.PHONY: depth_control_$(1)_$(2) depth_mutant_$(1)_$(2)
depth_control_$(1)_$(2) depth_mutant_$(1)_$(2): RTL_DEFINES = $(if $(filter 512,$(2)),NLEC_DELAY_512)

depth_control_$(1)_$(2): depth_mutant_copies
	$$(BENCH_SIMULATION) $$(BENCH_MODELS) $$(addprefix $(DEPTH_MUTANT_DIR)/control/,$$(NEW_RTL_FILES)) \
	  model/nlec_model.sv tb/lesath_nlec_tb.sv $$($(1)_RUN) +period_ns=$$(SIM_PERIOD_NS) \
	  > $(DEPTH_MUTANT_DIR)/control/$(1)_$(2).log 2>&1
	[ "$$$$(tail -n 1 $(DEPTH_MUTANT_DIR)/control/$(1)_$(2).log)" = "BENCH PASS" ]
	@echo "pass  unpatched, $$($(1)_RUN) at $(2) symbol times"

depth_mutant_$(1)_$(2): depth_mutant_copies
	! $$(BENCH_SIMULATION) $$(BENCH_MODELS) $$(addprefix $(DEPTH_MUTANT_DIR)/$(1)/,$$(NEW_RTL_FILES)) \
	  model/nlec_model.sv tb/lesath_nlec_tb.sv $$($(1)_RUN) +period_ns=$$(SIM_PERIOD_NS) \
	  > $(DEPTH_MUTANT_DIR)/$(1)/$(2).log 2>&1
	grep -E -m 1 '$$($(1)_CAUGHT)' $(DEPTH_MUTANT_DIR)/$(1)/$(2).log
	@echo "caught  $(1), $$($(1)_RUN) at $(2) symbol times"
endef
$(foreach name,$(DEPTH_MUTANTS),$(foreach depth,$(DEPTH_MUTANT_DEPTHS),\
  $(eval $(call depth_mutant_rules,$(name),$(depth)))))
