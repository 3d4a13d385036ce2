# The testbench's runs in the simulator, from the list in the grade's design.json

SIM_DIR = $(BUILD)/sim
BENCH_RUNS := $(shell python3 -c 'import json; print("\n".join(r.replace(" ", ",") for r in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
# The grade's core period; the fast grade's runs also name it themselves
SIM_PERIOD_NS := $(shell python3 -c 'print($(CORE_PERIOD_PS) / 1000)')
BENCH_MODELS = $(sort $(wildcard model/cells/*.v)) $(sort $(wildcard model/macros/*.v))
BENCH_SOURCES = $(BENCH_MODELS) $(RTL_FILES) model/nlec_model.sv tb/lesath_nlec_tb.sv $(BENCH_CHECKS)

# One run: the sources and the run's plusargs follow
BENCH_SIMULATION = $(SIMULATOR) sim --top lesath_nlec_tb --timescale 1ns/1ps --seed 1 $(addprefix -D ,$(RTL_DEFINES))

.PHONY: sim
sim:
	mkdir -p $(SIM_DIR)
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs=$$(echo $$run | tr ',' ' '); \
	  log=$(SIM_DIR)/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	  $(BENCH_SIMULATION) $(BENCH_SOURCES) \
	    $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass  $$plusargs"; \
	  else echo "FAIL  $$plusargs (see $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "sim: $$failed runs failed"; exit 1; }
