# Review probes of the tweak exit and the parked tweaks
SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/probes
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SOURCES := $(shell cd $(ROOT) && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-ZERODLY

# Bench runs that hold the two cases
TESTS ?= read_latency read_burst

# Bench runs for the exit lookahead, every test of the sign-off bench
LOOKAHEAD_TESTS ?= known_answer workload read_latency poison ordering config_traffic read_burst backpressure write_starvation reset_traffic reset_stale random

# Cycles of a block 3 in which the reset starts, and resets in each run
RESET_TARGETS ?= prediction exit
RESETS ?= 32

.PHONY: review-probes build exit-lookahead lookahead-build reset-block3 reset-build

# Run each test with the monitor bound in and judge both verdicts
review-probes: build
	@passed=0; failed=0; \
	for test in $(TESTS); do \
	  echo "review_probes: test=$$test"; \
	  $(BUILD)/obj/Vreview_probes_tb +test=$$test +period_ns=1 $(PLUSARGS) > $(BUILD)/$$test.log 2>&1; \
	  grep "^probe:\|ERROR" $(BUILD)/$$test.log; \
	  if grep -qx "BENCH PASS" $(BUILD)/$$test.log && grep -qx "PROBE PASS" $(BUILD)/$$test.log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "review_probes: test=$$test FAILED ($(BUILD)/$$test.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Stop at once when the kit's cell model is missing
$(CELLS):
	@echo "review_probes: ICG cell model $(CELLS) not found (is FLOW_HOME set?)"; exit 1

build: $(CELLS)
	@mkdir -p $(BUILD)
	@echo "review_probes: building the bench with the probe monitor"
	@cd $(ROOT) && $(VERILATOR) --top-module review_probes_tb --Mdir $(BUILD)/obj -Itb -Irtl tests/unit/cells.vlt $(CELLS) tb/macros/*.v $(SOURCES) \
	  tests/probes/review_probes_tb.sv > $(BUILD)/build.log 2>&1 || { tail -n 40 $(BUILD)/build.log; exit 1; }

# Compare the exit's registered look-up with the table in every exit cycle
exit-lookahead: lookahead-build
	@passed=0; failed=0; \
	for test in $(LOOKAHEAD_TESTS); do \
	  args="+test=$$test +period_ns=1"; \
	  [ "$$test" = random ] && args="$$args +seed=1"; \
	  echo "exit_lookahead: test=$$test"; \
	  $(BUILD)/lookahead/Vexit_lookahead_tb $$args $(PLUSARGS) > $(BUILD)/lookahead-$$test.log 2>&1; \
	  grep "^probe:\|ERROR" $(BUILD)/lookahead-$$test.log | head -n 12; \
	  if grep -qx "BENCH PASS" $(BUILD)/lookahead-$$test.log && grep -qx "PROBE PASS" $(BUILD)/lookahead-$$test.log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "exit_lookahead: test=$$test FAILED ($(BUILD)/lookahead-$$test.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

lookahead-build: $(CELLS)
	@mkdir -p $(BUILD)
	@echo "exit_lookahead: building the bench with the lookahead monitor"
	@cd $(ROOT) && $(VERILATOR) --top-module exit_lookahead_tb --Mdir $(BUILD)/lookahead -Itb -Irtl tests/unit/cells.vlt $(CELLS) tb/macros/*.v $(SOURCES) \
	  tests/probes/exit_lookahead_tb.sv > $(BUILD)/lookahead-build.log 2>&1 || { tail -n 40 $(BUILD)/lookahead-build.log; exit 1; }

# Reset in the cycle that predicts a block 3 and in its exit cycle, then check traffic from the first edge
reset-block3: reset-build
	@passed=0; failed=0; \
	for target in $(RESET_TARGETS); do \
	  echo "reset_block3: target=$$target resets=$(RESETS)"; \
	  $(BUILD)/reset/Vreset_block3_tb +target=$$target +resets=$(RESETS) $(PLUSARGS) > $(BUILD)/reset-$$target.log 2>&1; \
	  grep "^probe:\|ERROR\|lands in" $(BUILD)/reset-$$target.log | head -n 40; \
	  if grep -qx "BENCH PASS" $(BUILD)/reset-$$target.log && grep -qx "PROBE PASS" $(BUILD)/reset-$$target.log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "reset_block3: target=$$target FAILED ($(BUILD)/reset-$$target.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

reset-build: $(CELLS)
	@mkdir -p $(BUILD)
	@echo "reset_block3: building the probe around the bench's models"
	@cd $(ROOT) && $(VERILATOR) --top-module reset_block3_tb --Mdir $(BUILD)/reset -Itb -Irtl tests/unit/cells.vlt $(CELLS) tb/macros/*.v $(SOURCES) \
	  tests/probes/reset_block3_tb.sv > $(BUILD)/reset-build.log 2>&1 || { tail -n 40 $(BUILD)/reset-build.log; exit 1; }
