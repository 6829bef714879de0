# Workload runs with fewer general active-line entries
SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/active_entries
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
RTL := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MACROS := $(wildcard $(ROOT)/tb/macros/*.v)
VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-ZERODLY

# Entry counts to run, the one that must keep the write rate and the one that must miss it
ENTRIES ?= 8 9 10
KEEP ?= 10
MISS ?= 8

.PHONY: active-entries
.SECONDARY:

# Run the workload once for each count and judge the rates
active-entries: $(foreach n,$(ENTRIES),$(BUILD)/obj_$(n)/Vline_rate_tb)
	@for n in $(ENTRIES); do \
	  echo "active_entries: workload with $$n general entries"; \
	  $(BUILD)/obj_$$n/Vline_rate_tb +test=workload +period_ns=1 > $(BUILD)/workload_$$n.log 2>&1; \
	  grep "ring slots\|write line interval\|BENCH" $(BUILD)/workload_$$n.log; \
	done
	@python3 entries.py --keep $(KEEP) --miss $(MISS) $(foreach n,$(ENTRIES),$(n)=$(BUILD)/workload_$(n).log)

# Stop at once when the kit's cell models are missing
$(CELLS) $(LIBERTY):
	@echo "active_entries: kit cell model $@ not found (is FLOW_HOME set?)"; exit 1

# Elaborate the unchanged RTL with the count set by defparam
# Verilator takes no parameter below the top, so slang elaborates the design and Yosys writes it out with its
# hierarchy, which keeps the instance names that tests/line_rate/line_rate_tb.sv reads.
$(BUILD)/kintampo_mee_%.v: $(addprefix $(ROOT)/,$(RTL)) active_entries_override.sv $(LIBERTY)
	@mkdir -p $(BUILD)
	@echo "active_entries: elaborating the RTL with $* general entries"
	@cd $(ROOT) && yosys -q -l $(BUILD)/elaborate_$*.log -p "read_verilog -lib $(MACROS); read_liberty -lib $(LIBERTY); \
	  read_slang $(RTL) tests/active_entries/active_entries_override.sv --keep-hierarchy \
	    --top kintampo_mee --top active_entries_override -G GENERAL_ENTRIES=$*; \
	  hierarchy -top kintampo_mee; write_verilog -noattr $@" > /dev/null || { tail -n 20 $(BUILD)/elaborate_$*.log; exit 1; }

# Build the bench with the ring slot count around each elaborated design
$(BUILD)/obj_%/Vline_rate_tb: $(BUILD)/kintampo_mee_%.v $(addprefix $(ROOT)/,$(BENCH)) $(ROOT)/tests/line_rate/line_rate_tb.sv $(CELLS)
	@echo "active_entries: building the bench with $* general entries"
	@cd $(ROOT) && $(VERILATOR) --top-module line_rate_tb --Mdir $(BUILD)/obj_$* -Itb tests/unit/cells.vlt $(CELLS) tb/macros/*.v $< $(BENCH) \
	  tests/line_rate/line_rate_tb.sv > $(BUILD)/build_$*.log 2>&1 || { tail -n 40 $(BUILD)/build_$*.log; exit 1; }
