# Line-rate slot count
SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/line_rate
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SOURCES := $(shell cd $(ROOT) && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-ZERODLY

# Seeds of the workload run, where default is the bench's own seed
SEEDS ?= default

.PHONY: line-rate build

# Run the workload once for each seed and count the results
line-rate: build
	@passed=0; failed=0; \
	for seed in $(SEEDS); do \
	  args="+test=workload +period_ns=1"; \
	  [ "$$seed" = default ] || args="$$args +seed=$$seed"; \
	  echo "line_rate: workload, seed $$seed"; \
	  $(BUILD)/obj/Vline_rate_tb $$args $(PLUSARGS) > $(BUILD)/workload.$$seed.log 2>&1; \
	  grep "line rate\|FIGURE\|ERROR" $(BUILD)/workload.$$seed.log; \
	  if grep -qx "BENCH PASS" $(BUILD)/workload.$$seed.log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "line_rate: seed $$seed FAILED ($(BUILD)/workload.$$seed.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Stop at once when the kit's cell model is missing
$(CELLS):
	@echo "line_rate: ICG cell model $(CELLS) not found (is FLOW_HOME set?)"; exit 1

build: $(CELLS)
	@mkdir -p $(BUILD)
	@echo "line_rate: building the bench with the ring slot monitor"
	@cd $(ROOT) && $(VERILATOR) --top-module line_rate_tb --Mdir $(BUILD)/obj -Itb -Irtl tests/unit/cells.vlt $(CELLS) tb/macros/*.v $(SOURCES) \
	  tests/line_rate/line_rate_tb.sv > $(BUILD)/build.log 2>&1 || { tail -n 40 $(BUILD)/build.log; exit 1; }
