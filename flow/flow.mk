# Kintampo-MEE physical flow
include flow/config.mk

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_splash -exit
PROGRESS := { grep --line-buffered -E '^(synth|scan|floorplan|pdn|place|cts|grt|route|eco|eco_swap|paths|check|congestion):|ERROR|Error|Warning: There|worst slack|tns' || true; }

export DESIGN PLATFORM_DIR FLOW_DIR FLOW_BUILD THREADS FUNC_SDC SHIFT_SDC RTL_FILES
export VT_TAGS CLOCK_PERIOD_PS KEEP_MIN_COST DONT_USE
export DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO_X MACRO_HALO_Y STACK_GAP MIN_CHANNEL_WIDTH PIN_CORNER_SPACE DATA_PIN_PITCH CONTROL_PIN_PITCH PINCH_LIMIT FACE_WIDTH FACE_DENSITY FENCE_DENSITY
export M7_STRAP_PITCH PLACE_DENSITY PLACE_SLEW_MARGIN PLACE_CAP_MARGIN SETUP_MARGIN HOLD_MARGIN GRT_ITERATIONS GRT_REPAIR ROUTE_THREADS ROUTE_END_ITERATION ECO_PASSES PORT_HOLD_MARGIN ECO_SETUP_ROUNDS HOLD_SETUP_GUARD ECO_SETUP_SEQUENCE ECO_SWAP_ROUNDS
export CLOCK_SLEW_LIMIT
export CLOCK_LEAF_BUFFER CLOCK_LEAF_GATE CLOCK_DRIVER_SLEW CLOCK_LEAF_FANOUT CLOCK_LEAF_SPAN CLOCK_TAP_FANOUT CLOCK_MACRO_LEVEL CLOCK_LATE_MACROS CLOCK_PORT_LEVEL
export CLOCK_TRIM_STEP CLOCK_TRIM_SIZES CLOCK_TRUNK_SPAN CLOCK_SKEW_SS CLOCK_SKEW_FF
export SCAN_ENABLE_SIZES SCAN_ENABLE_LEAF_FANOUT SCAN_ENABLE_LEAF_SPAN SCAN_ENABLE_BRANCH_FANOUT SCAN_ENABLE_SLEW
export RESET_SIZES RESET_LEAF_FANOUT RESET_LEAF_SPAN RESET_BRANCH_FANOUT RESET_SLEW

# Settings each stage reads
synth_SETTINGS := DESIGN VT_TAGS CLOCK_PERIOD_PS KEEP_MIN_COST DONT_USE
floorplan_SETTINGS := DESIGN VT_TAGS DONT_USE DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO_X MACRO_HALO_Y STACK_GAP MIN_CHANNEL_WIDTH PIN_CORNER_SPACE DATA_PIN_PITCH CONTROL_PIN_PITCH PINCH_LIMIT FACE_WIDTH FACE_DENSITY FENCE_DENSITY
pdn_SETTINGS := M7_STRAP_PITCH MACRO_HALO_X MACRO_HALO_Y
place_SETTINGS := PLACE_DENSITY SETUP_MARGIN PLACE_SLEW_MARGIN PLACE_CAP_MARGIN
cts_SETTINGS := SETUP_MARGIN HOLD_MARGIN CLOCK_LEAF_BUFFER CLOCK_LEAF_GATE CLOCK_DRIVER_SLEW CLOCK_LEAF_FANOUT CLOCK_LEAF_SPAN CLOCK_TAP_FANOUT \
	CLOCK_MACRO_LEVEL CLOCK_LATE_MACROS CLOCK_PORT_LEVEL CLOCK_TRIM_STEP CLOCK_TRIM_SIZES CLOCK_TRUNK_SPAN CLOCK_SKEW_SS CLOCK_SKEW_FF MACRO_HALO_X \
	SCAN_ENABLE_SIZES SCAN_ENABLE_LEAF_FANOUT SCAN_ENABLE_LEAF_SPAN SCAN_ENABLE_BRANCH_FANOUT SCAN_ENABLE_SLEW \
	RESET_SIZES RESET_LEAF_FANOUT RESET_LEAF_SPAN RESET_BRANCH_FANOUT RESET_SLEW
grt_SETTINGS := SETUP_MARGIN HOLD_MARGIN GRT_ITERATIONS GRT_REPAIR CLOCK_TRIM_STEP
route_SETTINGS := ROUTE_END_ITERATION
eco_clock_SETTINGS := CLOCK_SLEW_LIMIT
eco_SETTINGS := SETUP_MARGIN HOLD_MARGIN PORT_HOLD_MARGIN HOLD_SETUP_GUARD ROUTE_THREADS ECO_PASSES ECO_SETUP_ROUNDS ECO_SETUP_SEQUENCE
eco_swap_SETTINGS := SETUP_MARGIN HOLD_MARGIN ECO_PASSES ECO_SWAP_ROUNDS

# Stamp files by content
# A stage reruns when the content of an input changes, not its date. Each input has a hash stamp that is rewritten
# only when the hash differs, and the stages depend on the stamps.
STAMPS := $(FLOW_BUILD)/stamps
hashes = $(patsubst %,$(STAMPS)/%.md5,$(1))
settings = $(STAMPS)/$(1).settings

.PHONY: synth floorplan pdn place cts grt route eco ci-flow early congestion scan-enable-report flow-clean FORCE
.DELETE_ON_ERROR:

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

$(STAMPS)/%.settings: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$($*_SETTINGS),'$(name)=$($(name))') | cmp -s - $@ || \
		printf '%s\n' $(foreach name,$($*_SETTINGS),'$(name)=$($(name))') > $@

# Synthesis
$(FLOW_BUILD)/synth.v: $(call hashes,$(RTL_FILES) flow/synth.tcl flow/libraries.tcl) $(call settings,synth)
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	set -o pipefail; TMPDIR=/tmp yosys -c flow/synth.tcl 2>&1 | tee $(FLOW_BUILD)/logs/synth.log | $(PROGRESS)
	python3 scripts/synth_report.py $(FLOW_BUILD)/reports/synth_stat.json | tee $(FLOW_BUILD)/reports/synth_cells.txt

# Floorplan, macros, pins and taps
$(FLOW_BUILD)/floorplan.odb: $(call hashes,$(FLOW_BUILD)/synth.v $(FUNC_SDC) flow/floorplan.tcl flow/scan.tcl flow/setup.tcl flow/libraries.tcl) $(call settings,floorplan)
	set -o pipefail; $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/floorplan.log | $(PROGRESS)

# Power grid
$(FLOW_BUILD)/pdn.odb: $(call hashes,$(FLOW_BUILD)/floorplan.odb $(FUNC_SDC) flow/pdn.tcl flow/setup.tcl) $(call settings,pdn)
	set -o pipefail; $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/logs/pdn.log | $(PROGRESS)

# Placement, scan stitch and timing repair
$(FLOW_BUILD)/place.odb: $(call hashes,$(FLOW_BUILD)/pdn.odb $(FUNC_SDC) flow/place.tcl flow/scan.tcl flow/paths.tcl flow/setup.tcl) $(call settings,place)
	set -o pipefail; $(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/place.log | $(PROGRESS)

# Clock tree, with setup and hold repair
$(FLOW_BUILD)/cts.odb: $(call hashes,$(FLOW_BUILD)/place.odb $(FUNC_SDC) flow/cts.tcl flow/clock_tree.tcl flow/buffer_tree.tcl flow/scan_enable.tcl flow/reset_tree.tcl flow/paths.tcl flow/setup.tcl) $(call settings,cts)
	set -o pipefail; $(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/cts.log | $(PROGRESS)

# Global route and repair rounds
$(FLOW_BUILD)/grt.odb: $(call hashes,$(FLOW_BUILD)/cts.odb $(FUNC_SDC) flow/grt.tcl flow/paths.tcl flow/setup.tcl) $(call settings,grt)
	set -o pipefail; $(OPENROAD) flow/grt.tcl 2>&1 | tee $(FLOW_BUILD)/logs/grt.log | $(PROGRESS)

# Detailed route and fill
$(FLOW_BUILD)/route.odb: $(call hashes,$(FLOW_BUILD)/grt.odb flow/route.tcl flow/setup.tcl) $(call settings,route)
	set -o pipefail; $(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route.log | $(PROGRESS)

# Routed parasitics and the timing ECO
$(FLOW_BUILD)/eco.spef: $(call hashes,$(FLOW_BUILD)/route.odb flow/eco_extract.tcl flow/setup.tcl)
	set -o pipefail; $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_extract.log | $(PROGRESS)

$(FLOW_BUILD)/eco_clock.txt: $(call hashes,$(FLOW_BUILD)/route.odb $(FLOW_BUILD)/eco.spef $(FUNC_SDC) flow/eco_clock.tcl flow/clock_tree.tcl flow/libraries.tcl) $(call settings,eco_clock)
	set -o pipefail; $(OPENROAD) flow/eco_clock.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_clock.log | $(PROGRESS)

$(FLOW_BUILD)/eco_repair.odb: $(call hashes,$(FLOW_BUILD)/route.odb $(FLOW_BUILD)/eco.spef $(FLOW_BUILD)/eco_clock.txt $(FUNC_SDC) $(SHIFT_SDC) flow/eco.tcl flow/paths.tcl flow/setup.tcl) $(call settings,eco)
	@md5sum < $(FLOW_BUILD)/route.odb | cmp -s - $(FLOW_BUILD)/eco_access.route || \
		{ rm -f $(FLOW_BUILD)/eco_access.txt; md5sum < $(FLOW_BUILD)/route.odb > $(FLOW_BUILD)/eco_access.route; }
	set -o pipefail; $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco.log | $(PROGRESS)

# Detailed route of the ECO, again after each pin-access stop
# A DRT-1231 stop names one or more pins of unchanged cells. Every such cell is listed, and the next attempt routes
# all its nets again. The list is kept for a repair on the same routed database, since the twelfth pass's database
# stopped on the same two cells in the same order under two different repairs. It is started afresh when the routed
# database changes, from the cells in flow/eco_access.txt. Those are the cells on which the nineteenth pass's ECO route
# stopped, one attempt of 14 to 37 minutes each, before its fifth attempt routed clean (runs/nineteenth-pass.rst);
# a cell that no longer needs it only has its few nets routed again.
$(FLOW_BUILD)/eco.odb: $(call hashes,$(FLOW_BUILD)/eco_repair.odb flow/eco_route.tcl flow/eco_access.txt flow/setup.tcl) $(call settings,eco)
	@test -f $(FLOW_BUILD)/eco_access.txt || cp flow/eco_access.txt $(FLOW_BUILD)/eco_access.txt
	@for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
		log=$(FLOW_BUILD)/logs/eco_route_$$attempt.log; \
		echo "eco: detailed route, attempt $$attempt"; \
		$(OPENROAD) flow/eco_route.tcl > $$log 2>&1 && { $(PROGRESS) < $$log; exit 0; }; \
		pins=$$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' $$log | cut -d ' ' -f 3 | sort -u); \
		if [ -z "$$pins" ]; then $(PROGRESS) < $$log; echo "eco: detailed route failed (see $$log)"; exit 1; fi; \
		for pin in $$pins; do \
			echo "eco: $$pin has no access point; its cell is routed again"; \
			echo "$${pin%/*}" >> $(FLOW_BUILD)/eco_access.txt; \
		done; \
	done; \
	echo "eco: detailed route still stopped after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1

# Threshold-voltage swaps on the extraction of the routed ECO
$(FLOW_BUILD)/eco_routed.spef: $(call hashes,$(FLOW_BUILD)/eco.odb flow/eco_swap_extract.tcl flow/setup.tcl)
	set -o pipefail; $(OPENROAD) flow/eco_swap_extract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_swap_extract.log | $(PROGRESS)

$(FLOW_BUILD)/eco_swap.odb: $(call hashes,$(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco_routed.spef $(FUNC_SDC) $(SHIFT_SDC) flow/eco_swap.tcl flow/paths.tcl flow/setup.tcl) $(call settings,eco_swap)
	set -o pipefail; $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_swap.log | $(PROGRESS)

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco_swap.odb

# Check the placed design against the floorplan and scan targets
ci-flow: $(FLOW_BUILD)/place.odb
	openroad -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/place.odb

# Check the constraints and taps under sign-off
early: $(FLOW_BUILD)/place.odb
	signoff run signoff/kintampo_mee.toml --early $(FLOW_BUILD)/place.odb --out build/signoff-early

# Measure congestion in the ring and multiplier region
congestion: $(FLOW_BUILD)/grt.odb
	openroad -python -exit scripts/congestion.py $(FLOW_BUILD)/grt.odb

# Report the scan_en tree, by default on the global routes
SCAN_ENABLE_DATABASE ?= $(FLOW_BUILD)/grt.odb
SCAN_ENABLE_PARASITICS ?= global_routing
scan-enable-report: $(SCAN_ENABLE_DATABASE)
	SCAN_ENABLE_DATABASE=$(SCAN_ENABLE_DATABASE) SCAN_ENABLE_PARASITICS=$(SCAN_ENABLE_PARASITICS) \
		$(OPENROAD) scripts/scan_enable_report.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)
