# Kintampo-MEE final database, GDS, views and sign-off

VIEWS_BUILD := build/views
VIEW_CORNERS := SS TT FF
CLOCK_REPORT_JOBS := 3
SIGNOFF_OUT := build/signoff/full
SIGNOFF_ONLY :=
KLAYOUT := klayout -zz
ODB_PYTHON := openroad -python -exit
HANDOFF_PROGRESS := { grep --line-buffered -E '^(final|views|gds|check_gds):|ERROR|Error' || true; }
LEF_LIST := printf 'source flow/libraries.tcl\nputs [lef_files]\n' | tclsh
CELL_GDS = $(foreach tag,$(sort $(VT_TAGS) R),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

export VIEWS_BUILD

final_SETTINGS := DESIGN VT_TAGS
gds_SETTINGS := DESIGN VT_TAGS
views_SETTINGS := DESIGN VT_TAGS

.PHONY: final gds views clock-report clock-report-cts port-slack setup-causes power-sources ir-offsets signoff

# Final database, DEF and netlist
# This file is included after flow/flow.mk, whose stamps, settings and tool commands it uses.
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: \
		$(call hashes,$(FLOW_BUILD)/eco_swap.odb flow/final.tcl flow/setup.tcl flow/libraries.tcl) $(call settings,final)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	set -o pipefail; $(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_BUILD)/logs/final.log | $(HANDOFF_PROGRESS)

# GDS from the final DEF, then its check
$(FLOW_BUILD)/final.gds: $(call hashes,$(FLOW_BUILD)/final.def flow/gds.py scripts/check_gds.py flow/libraries.tcl) \
		$(call settings,gds)
	set -o pipefail; $(KLAYOUT) -r flow/gds.py -rd def_file=$(FLOW_BUILD)/final.def -rd out_file=$@ -rd top=$(DESIGN) \
		-rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$$($(LEF_LIST))" -rd gds_files="$(CELL_GDS)" \
		2>&1 | tee $(FLOW_BUILD)/logs/gds.log | $(HANDOFF_PROGRESS)
	set -o pipefail; $(KLAYOUT) -r scripts/check_gds.py -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ -rd top=$(DESIGN) \
		2>&1 | tee $(FLOW_BUILD)/logs/check_gds.log

# Parasitics and timing model of one corner
VIEW_INPUTS = $(call hashes,$(FLOW_BUILD)/final.odb $(FUNC_SDC) flow/views.tcl flow/libraries.tcl) $(call settings,views)
view_session = @mkdir -p $(VIEWS_BUILD) $(FLOW_BUILD)/logs; \
	set -o pipefail; VIEW_CORNER=$(1) $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_BUILD)/logs/views_$(1).log | $(HANDOFF_PROGRESS)

$(VIEWS_BUILD)/$(DESIGN)_%.lib $(VIEWS_BUILD)/$(DESIGN)_%.spef: $(VIEW_INPUTS)
	$(call view_session,$*)

# Abstract and netlists, with and without physical-only cells
$(VIEWS_BUILD)/$(DESIGN).lef $(VIEWS_BUILD)/$(DESIGN).v $(VIEWS_BUILD)/$(DESIGN)_physical.v &: \
		$(call hashes,$(FLOW_BUILD)/final.odb flow/abstract.tcl flow/libraries.tcl) $(call settings,views)
	@mkdir -p $(VIEWS_BUILD) $(FLOW_BUILD)/logs
	set -o pipefail; $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/abstract.log | $(HANDOFF_PROGRESS)

# Copies for the hand-off
$(VIEWS_BUILD)/$(DESIGN).gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BUILD)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

VIEW_FILES := $(VIEWS_BUILD)/$(DESIGN).lef $(VIEWS_BUILD)/$(DESIGN).v $(VIEWS_BUILD)/$(DESIGN)_physical.v $(VIEWS_BUILD)/$(DESIGN).gds \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(DESIGN)_$(corner).lib $(VIEWS_BUILD)/$(DESIGN)_$(corner).spef) \
	$(VIEWS_BUILD)/func.sdc $(VIEWS_BUILD)/shift.sdc

final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
views: $(VIEW_FILES)

# Clock insertion, skew and slew at every corner and mode
CLOCK_LIMITS := --max-insertion 'SS=480 TT=370 FF=300' --max-skew 'SS=$(CLOCK_SKEW_SS) TT=$(CLOCK_SKEW_TT) FF=$(CLOCK_SKEW_FF)' --max-slew 60 --max-port-skew 50
clock-report: $(FLOW_BUILD)/final.odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(DESIGN)_$(corner).spef)
	python3 scripts/clock_report.py --database $(FLOW_BUILD)/final.odb --spef '$(VIEWS_BUILD)/$(DESIGN)_{corner}.spef' \
		--out $(FLOW_BUILD)/reports --corners $(VIEW_CORNERS) --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) \
		--jobs $(CLOCK_REPORT_JOBS) $(CLOCK_LIMITS)

# Clock figures on the clock-tree database
clock-report-cts: $(FLOW_BUILD)/cts.odb
	python3 scripts/clock_report.py --database $(FLOW_BUILD)/cts.odb --spef '' --out $(FLOW_BUILD)/reports/cts \
		--corners $(VIEW_CORNERS) --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) --jobs $(CLOCK_REPORT_JOBS) $(CLOCK_LIMITS)

# Worst port paths of each interface
port-slack: $(FLOW_BUILD)/final.odb $(VIEWS_BUILD)/$(DESIGN)_SS.spef $(VIEWS_BUILD)/$(DESIGN)_FF.spef
	@set -o pipefail; for corner in SS FF; do \
		PORT_CORNER=$$corner PORT_DATABASE=$(FLOW_BUILD)/final.odb PORT_SPEF=$(VIEWS_BUILD)/$(DESIGN)_$$corner.spef \
			$(OPENROAD) scripts/port_slack.tcl 2>&1 | tee $(FLOW_BUILD)/logs/port_slack_$$corner.log | grep -E '^port_slack:|ERROR|Error' || exit 1; \
	done

# Failing setup endpoints grouped by cause, by default on the final database at SS
CAUSE_DATABASE ?= $(FLOW_BUILD)/final.odb
CAUSE_SPEF ?= $(VIEWS_BUILD)/$(DESIGN)_SS.spef
setup-causes: $(CAUSE_DATABASE) $(CAUSE_SPEF)
	@set -o pipefail; CAUSE_DATABASE=$(CAUSE_DATABASE) CAUSE_SPEF=$(CAUSE_SPEF) $(OPENROAD) scripts/setup_causes.tcl 2>&1 | \
		tee $(FLOW_BUILD)/logs/setup_causes.log | grep -E '^causes:|worst slack|ERROR|Error'

# IR feed points, checked against the committed copy
# signoff reads signoff/power_sources.toml, so a copy that no longer matches the outline fails here.
$(FLOW_BUILD)/power_sources.toml: $(call hashes,$(FLOW_BUILD)/final.odb scripts/power_sources.py)
	$(ODB_PYTHON) scripts/power_sources.py $(FLOW_BUILD)/final.odb $@

power-sources: $(FLOW_BUILD)/power_sources.toml
	@diff -u signoff/power_sources.toml $< || \
		{ echo "power_sources: FAIL: signoff/power_sources.toml differs from the final database's; copy $< over it"; exit 1; }

# IR drop at the other alignments to the chip grid
# A copy of the block can sit at any 5 um step of the 20 um M8 pitch, so the drop is judged again with the feed
# points of each offset. A run with --only ends PARTIAL whatever it finds, so the verdict is read from its ir line.
IR_OFFSETS := 5 10 15
IR_OUT := build/signoff/ir

$(FLOW_BUILD)/power_sources_%.toml: $(call hashes,$(FLOW_BUILD)/final.odb scripts/power_sources.py)
	$(ODB_PYTHON) scripts/power_sources.py $(FLOW_BUILD)/final.odb $@ $*

ir-offsets: $(foreach offset,$(IR_OFFSETS),$(FLOW_BUILD)/power_sources_$(offset).toml)
	@for offset in $(IR_OFFSETS); do \
		echo "ir_offsets: offset $$offset um"; \
		signoff run $(CONFIG) --only ir -D flow=$(FLOW_BUILD) -D sources=$(FLOW_BUILD)/power_sources_$$offset.toml \
			-v -j $(IR_THREADS) --out $(IR_OUT)-$$offset 2>&1 | tee $(FLOW_BUILD)/logs/ir_$$offset.log | grep -E '^ +(fail|pass) drop/|^[A-Z]+ +ir '; \
		grep -Eq '^PASS +ir ' $(FLOW_BUILD)/logs/ir_$$offset.log || failed="$$failed $$offset"; \
	done; \
	if [ -n "$$failed" ]; then echo "ir_offsets: FAIL: offsets$$failed um"; exit 1; fi; \
	echo "ir_offsets: both rails pass at offsets $(IR_OFFSETS) um"

# Sign-off and the project's own checks
# Each check runs even when an earlier one fails, and the target fails at the end if any did.
SIGNOFF_LOG := $(FLOW_BUILD)/logs/signoff_run.log
FAILURES := $(FLOW_BUILD)/logs/signoff_failures.txt

# Keep the checks' own makes off the final files
# The checks run side by side, and each would otherwise walk the stage stamps on its own and could start the same
# stage more than once.
FINAL_MAKE = --no-print-directory $(foreach file,final.odb final.def final.v final.gds,-o $(FLOW_BUILD)/$(file))
SIGNOFF_THREADS := 6
IR_THREADS := 2

# Accept SIGNOFF OPEN
# The command gives it when every failure is listed in signoff/pending.
SIGNOFF_VERDICTS := PASS|OPEN$(if $(SIGNOFF_ONLY),|PARTIAL)

check_signoff = set -o pipefail; signoff run $(CONFIG) -D flow=$(FLOW_BUILD) -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) \
	2>&1 | tee $(SIGNOFF_LOG) && tail -n 1 $(SIGNOFF_LOG) | grep -Eq '^SIGNOFF ($(SIGNOFF_VERDICTS)) '
check_scan_shift = $(MAKE) $(FINAL_MAKE) scan-shift SCAN_NETLIST=$(FLOW_BUILD)/final.v SCAN_DATABASE=$(FLOW_BUILD)/final.odb
check_reset_x = $(MAKE) $(FINAL_MAKE) reset-x RESET_NETLIST=$(FLOW_BUILD)/final.v
check_scan_capture = $(MAKE) $(FINAL_MAKE) scan-capture CAPTURE_NETLIST=$(FLOW_BUILD)/final.v
check_views = $(MAKE) $(FINAL_MAKE) views && python3 scripts/check_views.py --views $(VIEWS_BUILD) --flow $(FLOW_BUILD)
check_clock_report = $(MAKE) $(FINAL_MAKE) clock-report
check_floorplan = $(ODB_PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/final.odb
check_size = $(ODB_PYTHON) scripts/check_floorplan.py --size $(FLOW_BUILD)/final.odb
check_congestion = $(ODB_PYTHON) scripts/congestion.py $(FLOW_BUILD)/grt.odb
check_power_sources = $(MAKE) $(FINAL_MAKE) power-sources
check_line_rate = $(MAKE) --no-print-directory line-rate
check_ir_offsets = $(MAKE) $(FINAL_MAKE) ir-offsets

run_check = ($(check_$(1))) && echo "signoff: $(1) passed" || { echo "signoff: $(1) FAILED"; echo $(1) >> $(FAILURES); }

# Run the checks side by side
# The netlist simulations take about 20 minutes each and the command runs for hours, so a serial run of the list would
# add their times up.
SIGNOFF_CHECKS := signoff power_sources ir_offsets scan_shift reset_x scan_capture views clock_report floorplan size congestion line_rate
SIGNOFF_JOBS := 4

.PHONY: $(addprefix check-,$(SIGNOFF_CHECKS))

$(addprefix check-,$(SIGNOFF_CHECKS)): check-%:
	@echo "signoff: $* started"
	@$(call run_check,$*)

# Write the views before the clock report
check-clock_report: check-views

signoff: $(FLOW_BUILD)/final.gds
	@rm -f $(FAILURES)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) $(addprefix check-,$(SIGNOFF_CHECKS))
	@if [ -s $(FAILURES) ]; then echo "signoff: FAIL: $$(tr '\n' ' ' < $(FAILURES))"; exit 1; fi
	@echo "signoff: every check passed, or is open in signoff/pending"
