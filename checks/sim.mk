# Own sign-off simulations

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks

SLICE_NETLIST ?= build/flow/wsb_slice/final.v
TOP_NETLIST ?= build/flow/wagga_sb/final.v

.PHONY: check-scan-slice check-scan-top check-four-state check-four-state-netlist

# Extra plusargs for the shift testbench, such as +seed=N
SCAN_PLUSARGS ?=

# Scan shift through the slice's four chains
check-scan-slice:
	cd $(CHECKS_ROOT) && SCAN_PLUSARGS='$(SCAN_PLUSARGS)' checks/scan_shift/run.sh slice wsb_slice 4 $(CHECKS_BUILD)/scan_slice $(SLICE_NETLIST)

# Scan shift through all twenty chains, flat, with the slice netlist under each slice instance
check-scan-top:
	cd $(CHECKS_ROOT) && SCAN_PLUSARGS='$(SCAN_PLUSARGS)' checks/scan_shift/run.sh top wagga_sb 20 $(CHECKS_BUILD)/scan_top $(TOP_NETLIST) $(SLICE_NETLIST)

# Four-state reset simulation of the RTL in Icarus
FOUR_STATE_RTL ?= $(shell cd $(CHECKS_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("designs/wagga_sb.json"))["files"]))')

check-four-state:
	cd $(CHECKS_ROOT) && checks/four_state/run.sh rtl $(CHECKS_BUILD)/four_state_rtl $(FOUR_STATE_RTL)

# The same on the synthesized top with a slice netlist, using the platform's cell models
TOP_SYNTH_NETLIST ?= build/flow/wagga_sb/synth.v
SLICE_SYNTH_NETLIST ?= build/flow/wsb_slice/synth.v

check-four-state-netlist:
	cd $(CHECKS_ROOT) && checks/four_state/run.sh netlist $(CHECKS_BUILD)/four_state_netlist $(TOP_SYNTH_NETLIST) $(SLICE_SYNTH_NETLIST)
