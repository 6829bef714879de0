# Netlist simulations of scan and reset
FLOW_BUILD ?= build/flow
NETSIM_BUILD := build/netsim
SCAN_DATABASE ?= $(FLOW_BUILD)/place.odb
RESET_NETLIST ?= $(FLOW_BUILD)/synth.v
CAPTURE_DATABASE ?= $(FLOW_BUILD)/place.odb

# A Verilog netlist with chains (the final netlist, say) replaces the placed database
SCAN_NETLIST ?=
CAPTURE_NETLIST ?=
SCAN_SOURCE = $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--database $(SCAN_DATABASE))
CAPTURE_SOURCE = $(if $(CAPTURE_NETLIST),--netlist $(CAPTURE_NETLIST),--database $(CAPTURE_DATABASE))

# Limits on each whole run, in seconds
SCAN_SHIFT_TIMEOUT ?= 3600
RESET_X_TIMEOUT ?= 1800
SCAN_CAPTURE_TIMEOUT ?= 3600

# Fail a run that passes its limit
# timeout stops the whole process group, simulators included, and exits with 124.
limited = timeout $(1) $(2) || { status=$$?; [ $$status -ne 124 ] || echo "$(3): FAIL: ran past $(1) s"; exit $$status; }

.PHONY: scan-shift reset-x scan-capture

# Shift every chain, then read the key and data registers after a reset
scan-shift: $(or $(SCAN_NETLIST),$(SCAN_DATABASE))
	$(call limited,$(SCAN_SHIFT_TIMEOUT),scripts/scan_shift $(SCAN_SOURCE) --out $(NETSIM_BUILD)/scan_shift,scan_shift)

# Look for unknown control outputs after reset in four-state simulation
reset-x: $(RESET_NETLIST)
	$(call limited,$(RESET_X_TIMEOUT),scripts/reset_x --netlist $(RESET_NETLIST) --out $(NETSIM_BUILD)/reset_x,reset_x)

# Capture once in scan mode and look for unknown bits in the chains
scan-capture: $(or $(CAPTURE_NETLIST),$(CAPTURE_DATABASE))
	$(call limited,$(SCAN_CAPTURE_TIMEOUT),scripts/scan_capture $(CAPTURE_SOURCE) --out $(NETSIM_BUILD)/scan_capture,scan_capture)
