# Kintampo-MEE build
SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/kintampo_mee.toml
VENV := build/venv
PYTHON := $(VENV)/bin/python

.PHONY: test model-test unit bench line-rate active-entries review-probes exit-lookahead reset-block3 model model-bugs early

# Run what CI runs
test: model-test unit bench ci-flow early

# Set up the Python tools
$(VENV)/ready:
	/usr/bin/python3 -m venv $(VENV)
	$(VENV)/bin/pip install -q pytest cryptography
	touch $@

# Check the reference model
model-test: $(VENV)/ready
	$(PYTHON) -m pytest -q tests

# Run the unit tests of the datapath
unit:
	$(MAKE) -C tests/unit unit

# Run the testbench, its coverage and its mutants under sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Count the ring's empty slots in the workload run
line-rate:
	$(MAKE) -C tests/line_rate line-rate

# Run the workload with 8, 9 and 10 general active-line entries
active-entries:
	$(MAKE) -C tests/active_entries active-entries

# Count the tweak exits and parked tweaks of two bench cases
review-probes:
	$(MAKE) -C tests/probes review-probes

# Compare the exit's early look-up with the active-line table
exit-lookahead:
	$(MAKE) -C tests/probes exit-lookahead

# Reset in the cycle that predicts a block 3 and in its exit cycle
reset-block3:
	$(MAKE) -C tests/probes reset-block3

# Check the ordering and pipeline models
model:
	$(MAKE) -C model/murphi

# Show that the models catch their seeded faults
model-bugs:
	$(MAKE) -C model/murphi bugs

-include flow/flow.mk
-include flow/handoff.mk
-include scripts/netsim.mk
