# Slot trace of the mixed workload
SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/slot_trace
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FILES := $(shell cd $(ROOT) && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
SEEDS := $(shell seq 11 40)

.PHONY: trace

# Build the bench with the trace beside it
$(BUILD)/obj/bench: $(addprefix $(ROOT)/,$(FILES)) slot_trace.sv
	@mkdir -p $(BUILD)
	@echo "slot trace: building the bench"
	cd $(ROOT) && verilator --binary --timing -j 2 -Wno-fatal -Wno-MULTITOP -Wno-SPECIFYIGN --Mdir $(BUILD)/obj -o bench \
	  $(FILES) tb/macros/*.v -v $(CELLS) tests/slot_trace/slot_trace.sv > $(BUILD)/build.log 2>&1 || (tail -20 $(BUILD)/build.log; exit 1)

# Run the default seed and seeds 11 to 40, then count their slots
trace: $(BUILD)/obj/bench
	@for seed in default $(SEEDS); do \
	  echo "slot trace: workload, seed $$seed"; \
	  plusargs=$$([ $$seed = default ] || echo +seed=$$seed); \
	  (cd $(ROOT) && $(BUILD)/obj/bench +test=workload +slot_trace $$plusargs +period_ns=1.0 > $(BUILD)/workload_$$seed.log 2>&1); \
	  grep -q "BENCH PASS" $(BUILD)/workload_$$seed.log || { echo "slot trace: seed $$seed failed"; exit 1; }; \
	done
	python3 slots.py $(BUILD)/workload_default.log | tail -3
	python3 slots.py $(foreach seed,$(SEEDS),$(BUILD)/workload_$(seed).log) | grep -v " empty: "
