# Hand-off views

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_ROOT)/build/handoff_work
HANDOFF_COMMIT ?= HEAD
HANDOFF_FLOW ?= $(HANDOFF_ROOT)/build/flow
HANDOFF_MEASURE ?= $(HANDOFF_ROOT)/build/measure
HANDOFF_TOP_OUT ?= $(HANDOFF_ROOT)/build/signoff/wagga_sb
HANDOFF_SLICE_OUT ?= $(HANDOFF_ROOT)/build/signoff/wsb_slice
PYTHON_EXE ?= python3

# The views read only what the flow and the sign-off runs left, so that they never start the flow
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SIGNOFF_FILES = report.json layout/final.v $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing/$(mode)/$(corner)/effective.sdc))
HANDOFF_INPUTS = $(HANDOFF_FLOW)/wagga_sb/final.odb $(HANDOFF_FLOW)/wagga_sb/final.gds $(HANDOFF_FLOW)/wagga_sb/final.def \
  $(HANDOFF_FLOW)/wagga_sb/vars.sh $(HANDOFF_FLOW)/wsb_slice/final.gds $(HANDOFF_FLOW)/wsb_slice/routed/views/wsb_slice.lef \
  $(foreach corner,slow typical fast,$(HANDOFF_FLOW)/wsb_slice/routed/views/wsb_slice_$(corner).lib) \
  $(addprefix $(HANDOFF_TOP_OUT)/,$(HANDOFF_SIGNOFF_FILES)) $(addprefix $(HANDOFF_SLICE_OUT)/,$(HANDOFF_SIGNOFF_FILES)) \
  $(HANDOFF_MEASURE)/flat/SS.spef $(HANDOFF_MEASURE)/flat/FF.spef

.PHONY: handoff

handoff:
	@echo "handoff: checking $(words $(HANDOFF_INPUTS)) inputs"
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then \
	  echo "handoff: FAIL, build both levels and run their sign-off and check-flat-timing first (make signoff)"; exit 1; \
	fi
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF_WORK)

	@echo "handoff: GDS"
	cp $(HANDOFF_FLOW)/wagga_sb/final.gds $(HANDOFF)/gds/wagga_sb.gds
	cp $(HANDOFF_FLOW)/wsb_slice/final.gds $(HANDOFF)/gds/wsb_slice.gds
	$(PYTHON_EXE) $(HANDOFF_ROOT)/checks/handoff_gds.py $(HANDOFF)/gds/wagga_sb.gds $(HANDOFF)/gds/wsb_slice.gds

	@echo "handoff: netlists"
	cp $(HANDOFF_TOP_OUT)/layout/final.v $(HANDOFF)/netlist/wagga_sb.v
	cp $(HANDOFF_SLICE_OUT)/layout/final.v $(HANDOFF)/netlist/wsb_slice.v
	cat $(HANDOFF)/netlist/wsb_slice.v $(HANDOFF)/netlist/wagga_sb.v > $(HANDOFF)/netlist/wagga_sb_all_levels.v
	@modules=$$(grep -o '^module [A-Za-z_0-9]*' $(HANDOFF)/netlist/wagga_sb_all_levels.v | cut -d' ' -f2 | sort | tr '\n' ' '); \
	slices=$$(grep -c '^ *wsb_slice [A-Za-z_0-9]* (' $(HANDOFF)/netlist/wagga_sb.v); \
	if [ "$$modules" != "wagga_sb wsb_slice " ] || [ "$$slices" != 4 ]; then \
	  echo "handoff: FAIL, the netlist of all levels defines $$modules and places wsb_slice $$slices times"; exit 1; \
	fi; echo "handoff: wagga_sb_all_levels.v defines wsb_slice and wagga_sb, which places the slice 4 times"

	@echo "handoff: parasitics and constraints"
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TOP_OUT)/parasitics/$$corner.spef $(HANDOFF)/spef/wagga_sb_$$corner.spef && \
	  cp $(HANDOFF_SLICE_OUT)/parasitics/$$corner.spef $(HANDOFF)/spef/wsb_slice_$$corner.spef || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    cp $(HANDOFF_TOP_OUT)/timing/$$mode/$$corner/effective.sdc $(HANDOFF)/sdc/wagga_sb_$${mode}_$$corner.sdc && \
	    cp $(HANDOFF_SLICE_OUT)/timing/$$mode/$$corner/effective.sdc $(HANDOFF)/sdc/wsb_slice_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done
	cp $(HANDOFF_MEASURE)/flat/SS.spef $(HANDOFF)/spef/wagga_sb_all_levels_SS.spef
	cp $(HANDOFF_MEASURE)/flat/FF.spef $(HANDOFF)/spef/wagga_sb_all_levels_FF.spef

	@echo "handoff: abstracts"
	cp $(HANDOFF_FLOW)/wsb_slice/routed/views/wsb_slice.lef $(HANDOFF)/lef/wsb_slice.lef
	for corner in slow typical fast; do cp $(HANDOFF_FLOW)/wsb_slice/routed/views/wsb_slice_$$corner.lib $(HANDOFF)/lib/ || exit 1; done
	. $(HANDOFF_FLOW)/wagga_sb/vars.sh && env WSB_TOP_DB=$(HANDOFF_FLOW)/wagga_sb/final.odb WSB_LEF=$(HANDOFF_WORK)/wagga_sb_box.lef \
	  timeout 1h openroad -exit -no_init -no_splash -threads 1 -log $(HANDOFF_WORK)/lef.log $(HANDOFF_ROOT)/checks/handoff_lef.tcl
	python3 $(HANDOFF_ROOT)/checks/handoff_lef.py $(HANDOFF_WORK)/wagga_sb_box.lef $(HANDOFF_FLOW)/wagga_sb/final.def \
	  $(HANDOFF)/lef/wagga_sb.lef

	@echo "handoff: Liberty of wagga_sb, one session for each corner"
	@status=0; pids=""; \
	for corner in slow typical fast; do \
	  spef=$$(echo $$corner | sed 's/slow/SS/; s/typical/TT/; s/fast/FF/'); \
	  mkdir -p $(HANDOFF_WORK)/liberty_$$corner; \
	  ( . $(HANDOFF_FLOW)/wagga_sb/vars.sh && env WSB_ROOT=$(HANDOFF_ROOT) WSB_CORNER=$$corner \
	    WSB_OUT=$(HANDOFF_WORK)/liberty_$$corner WSB_LIB=$(HANDOFF)/lib/wagga_sb_$$corner.lib \
	    WSB_SLICE_LIB=$(HANDOFF_FLOW)/wsb_slice/routed/views/wsb_slice_$$corner.lib WSB_TOP_DB=$(HANDOFF_FLOW)/wagga_sb/final.odb \
	    WSB_SPEF=$(HANDOFF_TOP_OUT)/parasitics/$$spef.spef \
	    timeout 2h openroad -exit -no_init -no_splash -threads 1 $(HANDOFF_ROOT)/checks/handoff_liberty.tcl \
	    > $(HANDOFF_WORK)/liberty_$$corner/session.log 2>&1 ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow typical fast; do grep -E '^(handoff|FAIL)' $(HANDOFF_WORK)/liberty_$$corner/session.log; done; \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL, a Liberty session failed, see $(HANDOFF_WORK)"; exit 1; fi

	@echo "handoff: manifest"
	python3 $(HANDOFF_ROOT)/checks/handoff_manifest.py $(HANDOFF_ROOT) $(HANDOFF) $(HANDOFF_COMMIT) \
	  $(HANDOFF_TOP_OUT)/report.json $(HANDOFF_SLICE_OUT)/report.json
	@echo "handoff: PASS, views in $(HANDOFF)"
