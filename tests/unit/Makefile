# Datapath unit tests
SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/datapath/unit
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR := verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-SPECIFYIGN

RTL_SBOX := rtl/mee_sbox.sv
RTL_RING := rtl/mee_pkg.sv rtl/mee_clock_gate.sv rtl/mee_sbox.sv rtl/mee_round_stage.sv rtl/mee_sram.sv rtl/mee_key_store.sv rtl/mee_ring.sv tb/macros/fakeram_model.v tb/macros/fakeram_256x128.v
RTL_HASH := rtl/mee_pkg.sv rtl/mee_clock_gate.sv rtl/mee_sram.sv rtl/mee_hash_feed.sv rtl/mee_hash.sv tb/macros/fakeram_model.v tb/macros/fakeram_256x64.v
RTL_PARTS := rtl/mee_tweak.sv rtl/mee_sram.sv tb/macros/fakeram_model.v tb/macros/fakeram7_64x256.v

TESTS := sbox ring hash parts

.PHONY: unit lint $(TESTS)

# Build and run every test, then count the results
unit:
	@passed=0; failed=0; \
	for test in $(TESTS); do \
	  echo "unit: $$test"; \
	  if $(MAKE) --no-print-directory $$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "unit: $$test FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Stop at once when the kit's cell model is missing
$(CELLS):
	@echo "unit: ICG cell model $(CELLS) not found (is FLOW_HOME set?)"; exit 1

sbox:
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(VERILATOR) --top-module sbox_tb --Mdir $(BUILD)/sbox $(RTL_SBOX) tb/mee_reference_pkg.sv tests/unit/sbox_tb.sv > $(BUILD)/sbox.build.log 2>&1 || (cat $(BUILD)/sbox.build.log; exit 1)
	$(BUILD)/sbox/Vsbox_tb

ring: $(CELLS)
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(VERILATOR) --top-module ring_tb --Mdir $(BUILD)/ring $(RTL_RING) $(CELLS) tb/mee_reference_pkg.sv tests/unit/ring_tb.sv > $(BUILD)/ring.build.log 2>&1 || (cat $(BUILD)/ring.build.log; exit 1)
	$(BUILD)/ring/Vring_tb

hash: $(CELLS)
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(VERILATOR) --top-module hash_tb --Mdir $(BUILD)/hash $(RTL_HASH) $(CELLS) tb/mee_reference_pkg.sv tests/unit/hash_tb.sv > $(BUILD)/hash.build.log 2>&1 || (cat $(BUILD)/hash.build.log; exit 1)
	$(BUILD)/hash/Vhash_tb

parts:
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(VERILATOR) --top-module parts_tb --Mdir $(BUILD)/parts $(RTL_PARTS) tests/unit/parts_tb.sv > $(BUILD)/parts.build.log 2>&1 || (cat $(BUILD)/parts.build.log; exit 1)
	$(BUILD)/parts/Vparts_tb

# Lint the datapath sources strictly
lint: $(CELLS)
	cd $(ROOT) && verilator --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ps/1ps -Wno-SPECIFYIGN tests/unit/cells.vlt --top-module mee_ring $(RTL_RING) $(CELLS)
	cd $(ROOT) && verilator --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ps/1ps -Wno-SPECIFYIGN tests/unit/cells.vlt --top-module mee_hash $(RTL_HASH) $(CELLS)
	cd $(ROOT) && verilator --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ps/1ps -Wno-SPECIFYIGN tests/unit/cells.vlt --top-module mee_hash_feed $(RTL_HASH) $(CELLS)
	cd $(ROOT) && verilator --lint-only -Wall tests/unit/cells.vlt --top-module mee_tweak rtl/mee_tweak.sv
