# Project measures of the layout

MEASURE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MEASURE_BUILD ?= $(MEASURE_ROOT)/build/measure
MEASURE_VARS ?= $(MEASURE_ROOT)/build/flow/wagga_sb/vars.sh

# Sign-off outputs of each level
SIGNOFF_SLICE_OUT ?= $(MEASURE_ROOT)/build/signoff/wsb_slice
SIGNOFF_TOP_OUT ?= $(MEASURE_ROOT)/build/signoff/wagga_sb
FLAT_SLICE_NETLIST ?= $(SIGNOFF_SLICE_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP_OUT)/layout/final.v
FLAT_SLICE_SPEF_SS ?= $(SIGNOFF_SLICE_OUT)/parasitics/SS.spef
FLAT_SLICE_SPEF_FF ?= $(SIGNOFF_SLICE_OUT)/parasitics/FF.spef
FLAT_TOP_SPEF_SS ?= $(SIGNOFF_TOP_OUT)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(SIGNOFF_TOP_OUT)/parasitics/FF.spef

# Final databases
MEASURE_SLICE_DB ?= $(MEASURE_ROOT)/build/flow/wsb_slice/final.odb
MEASURE_TOP_DB ?= $(MEASURE_ROOT)/build/flow/wagga_sb/final.odb

FLAT_SESSIONS := slow-func slow-shift fast-func fast-shift
CLOCK_SESSIONS := slow fast

.PHONY: check-measures check-flat-timing check-clock-tree check-cell-shares check-outline check-slice-budgets
.PHONY: $(addprefix flat-timing-,$(FLAT_SESSIONS)) $(addprefix clock-tree-,$(CLOCK_SESSIONS))

check-measures: check-flat-timing check-clock-tree check-cell-shares check-outline

# Join the top and slice parasitics into one flat file for each corner
$(MEASURE_BUILD)/flat/SS.spef: $(FLAT_TOP_SPEF_SS) $(FLAT_SLICE_SPEF_SS) $(MEASURE_ROOT)/checks/stitch_spef.py
	@mkdir -p $(dir $@)
	python3 $(MEASURE_ROOT)/checks/stitch_spef.py $@.part $< $(foreach n,0 1 2 3,u_slice$(n) $(word 2,$^))
	mv $@.part $@

$(MEASURE_BUILD)/flat/FF.spef: $(FLAT_TOP_SPEF_FF) $(FLAT_SLICE_SPEF_FF) $(MEASURE_ROOT)/checks/stitch_spef.py
	@mkdir -p $(dir $@)
	python3 $(MEASURE_ROOT)/checks/stitch_spef.py $@.part $< $(foreach n,0 1 2 3,u_slice$(n) $(word 2,$^))
	mv $@.part $@

# Run one sta session of both levels: script, corner, mode, corner's SPEF, session folder
define flat_session
	@rm -rf $(MEASURE_BUILD)/$(1)/$(5) && mkdir -p $(MEASURE_BUILD)/$(1)/$(5)
	@echo "$(1): $(5) started"
	@. $(MEASURE_VARS) && env WSB_ROOT=$(MEASURE_ROOT) WSB_CORNER=$(2) WSB_MODE=$(3) WSB_OUT=$(MEASURE_BUILD)/$(1)/$(5) \
	  WSB_TOP_NETLIST=$(FLAT_TOP_NETLIST) WSB_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) WSB_FLAT_SPEF=$(4) \
	  timeout 3h sta -no_init -no_splash -exit $(MEASURE_ROOT)/checks/$(1).tcl > $(MEASURE_BUILD)/$(1)/$(5)/session.log 2>&1; \
	  status=$$?; grep -E '^(flat|clock|FAIL)' $(MEASURE_BUILD)/$(1)/$(5)/session.log; \
	  [ $$status -eq 0 ] || echo "$(1): $(5) failed with status $$status, see $(MEASURE_BUILD)/$(1)/$(5)/session.log"; \
	  exit $$status
endef

# Flat timing, four sessions two at a time
check-flat-timing:
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j2 --no-print-directory $(addprefix flat-timing-,$(FLAT_SESSIONS)) || status=1; \
	for session in $(FLAT_SESSIONS); do \
	  cat $(MEASURE_BUILD)/flat_timing/$$session/summary.txt 2>/dev/null || echo "flat $$session: no result"; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-flat-timing: FAIL"; exit 1; fi; echo "check-flat-timing: PASS"

flat-timing-slow-func flat-timing-slow-shift: flat-timing-slow-%: $(MEASURE_BUILD)/flat/SS.spef
	$(call flat_session,flat_timing,slow,$*,$<,slow-$*)

flat-timing-fast-func flat-timing-fast-shift: flat-timing-fast-%: $(MEASURE_BUILD)/flat/FF.spef
	$(call flat_session,flat_timing,fast,$*,$<,fast-$*)

# Clock tree of the functional mode at both corners
check-clock-tree:
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j2 --no-print-directory $(addprefix clock-tree-,$(CLOCK_SESSIONS)) || status=1; \
	for session in $(CLOCK_SESSIONS); do \
	  cat $(MEASURE_BUILD)/clock_tree/$$session/summary.txt 2>/dev/null || echo "clock $$session: no result"; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-clock-tree: FAIL"; exit 1; fi; echo "check-clock-tree: PASS"

clock-tree-slow: $(MEASURE_BUILD)/flat/SS.spef
	$(call flat_session,clock_tree,slow,func,$<,slow)

clock-tree-fast: $(MEASURE_BUILD)/flat/FF.spef
	$(call flat_session,clock_tree,fast,func,$<,fast)

# Cell shares and outline from the final databases
# The databases are not prerequisites, so that a measure never starts the flow. The scripts fail
# when one is missing.
check-cell-shares:
	@mkdir -p $(MEASURE_BUILD)/cell_shares
	. $(MEASURE_VARS) && env WSB_SLICE_DB=$(MEASURE_SLICE_DB) WSB_TOP_DB=$(MEASURE_TOP_DB) \
	  WSB_OUT=$(MEASURE_BUILD)/cell_shares timeout 1h openroad -exit -no_init -threads 2 \
	  -log $(MEASURE_BUILD)/cell_shares/session.log $(MEASURE_ROOT)/checks/cell_shares.tcl

check-outline:
	@mkdir -p $(MEASURE_BUILD)/outline
	. $(MEASURE_VARS) && env WSB_ROOT=$(MEASURE_ROOT) WSB_SLICE_DB=$(MEASURE_SLICE_DB) WSB_TOP_DB=$(MEASURE_TOP_DB) \
	  WSB_OUT=$(MEASURE_BUILD)/outline timeout 1h openroad -exit -no_init -threads 2 \
	  -log $(MEASURE_BUILD)/outline/session.log $(MEASURE_ROOT)/checks/outline.tcl

# Worst flat slack at each slice pin group, from the flat timing sessions' slice pin tables
check-slice-budgets:
	python3 $(MEASURE_ROOT)/checks/slice_budgets.py $(MEASURE_BUILD)/flat_timing $(MEASURE_BUILD)/slice_budgets.txt
