# Wagga-SB physical flow

WSB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WSB_BUILD ?= $(WSB_ROOT)/build/flow
WSB_THREADS ?= 4

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan twin.
WSB_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SLICE := $(WSB_BUILD)/wsb_slice
TOP := $(WSB_BUILD)/wagga_sb
# The top is laid out up to its detailed route on views of the slice with its clock tree
# (SLICE_VIEW_STAGE=cts), so that it runs while the slice is routed; CI synthesizes it on views of the
# placed slice (SLICE_VIEW_STAGE=place). From its ECO stage on, the top is timed on the routed slice's
# views (ROUTED_VIEWS), as the sign-off and the hand-off are.
SLICE_VIEW_STAGE ?= cts
SLICE_TIMING := $(SLICE)/views/wsb_slice.lef $(SLICE)/views/wsb_slice_slow.lib $(SLICE)/views/wsb_slice_fast.lib
SLICE_VIEWS := $(SLICE_TIMING) $(SLICE)/views/wsb_slice_typical.lib
# The routed slice's views, which the top's stages on its routed database, the sign-off and the
# hand-off read
ROUTED_TIMING := $(SLICE)/routed/views/wsb_slice.lef $(SLICE)/routed/views/wsb_slice_slow.lib $(SLICE)/routed/views/wsb_slice_fast.lib
ROUTED_VIEWS := $(ROUTED_TIMING) $(SLICE)/routed/views/wsb_slice_typical.lib

WSB_RTL_FILES ?= $(sort $(wildcard $(WSB_ROOT)/rtl/*.sv))
# The slice reads only its own sources, so that a change in a top unit does not build the slice again
WSB_SLICE_RTL_FILES := $(strip $(foreach file,$(WSB_RTL_FILES),$(if $(filter wsb_pkg.sv wsb_clock_gate.sv wsb_ram_hold.sv wsb_ram_table.sv wsb_slice%,$(notdir $(file))),$(file))))
WSB_COMMON_TCL := $(WSB_ROOT)/flow/scripts/open.tcl $(WSB_ROOT)/flow/scripts/scan.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco slice-final slice-abstract slice-routed-abstract slice-check
.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-eco top-hold top-repair top-final top-check top-rails top-long-paths bumps flow-clean WSB_FORCE

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-place: $(SLICE)/place.odb
slice-cts: $(SLICE)/cts.odb
slice-route: $(SLICE)/route.odb
slice-eco: $(SLICE)/eco.odb
slice-final: $(SLICE)/final.gds $(SLICE)/final.v $(ROUTED_VIEWS)
slice-abstract: $(SLICE_VIEWS)
slice-routed-abstract: $(ROUTED_VIEWS)
slice-check: $(SLICE)/place.odb
	$(call openroad,$(SLICE),check,$(WSB_ROOT)/scripts/check_floorplan.tcl,WSB_LEVEL=wsb_slice WSB_DB=$<)

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-global-route: $(TOP)/global_route.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-hold: $(TOP)/hold.odb
top-repair: $(TOP)/repair.odb
top-final: $(TOP)/final.gds $(TOP)/final.v
top-check: $(TOP)/place.odb
	$(call openroad,$(TOP),check,$(WSB_ROOT)/scripts/check_floorplan.tcl,WSB_LEVEL=wagga_sb WSB_DB=$<)

# Both rails of every top row segment reach an M5 strap of their net (RAILS_DB picks another database)
RAILS_DB ?= $(TOP)/floorplan.odb
top-rails: $(RAILS_DB)
	$(call openroad,$(TOP),rails,$(WSB_ROOT)/scripts/check_rails.tcl,WSB_DB=$< WSB_REPORT=$(TOP)/reports/rails.rpt)

# Every top path with at least WIRE_LIMIT um of wire in one cycle, on the placed top (LONG_PATHS_DB picks another database)
WIRE_LIMIT ?= 250
LONG_PATHS_DB ?= $(TOP)/place.odb
top-long-paths: $(LONG_PATHS_DB)
	$(call openroad,$(TOP),long_paths,$(WSB_ROOT)/scripts/long_paths.tcl,WSB_DB=$< WSB_WIRE_LIMIT=$(WIRE_LIMIT) WSB_REPORT=$(TOP)/reports/long_paths.rpt)

flow-clean:
	rm -rf $(SLICE) $(TOP)

# Write a stamp whose date moves only when the content of its inputs changes
# The new stamp goes to a file named with the shell's process id, so that two makes in one build
# folder (the slice's routing and the top, started apart) do not remove each other's file: release
# build r9's first top make stopped on the slice's stamps that way.
define stamp
	@mkdir -p $(dir $@)
	@set -o pipefail; new=$@.new.$$$$; \
	{ sha256sum $(filter-out WSB_FORCE,$(1)) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run ORFS for one level
define orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(WSB_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(WSB_BUILD)/$(1)/orfs NUM_CORES=$(WSB_THREADS) DONT_USE_CELLS='$(WSB_DONT_USE)' \
	  WSB_RTL_FILES='$(if $(filter wsb_slice,$(1)),$(WSB_SLICE_RTL_FILES),$(WSB_RTL_FILES))' $(2)
endef

# Run one of our own stages in openroad with the level's ORFS settings
define openroad
	@mkdir -p $(1)/logs $(1)/reports
	. $(1)/vars.sh && env WSB_ROOT=$(WSB_ROOT) WSB_BUILD=$(1) $(4) \
	  openroad -exit -no_init -threads $(WSB_THREADS) -log $(1)/logs/$(2).log $(3)
endef

# Run one of the top's stages on its routed database, timed on the routed slice's views: the tree-stage
# views in the level's library lists are swapped for the routed ones, and the stage stops if any is left
define openroad_routed
	@mkdir -p $(1)/logs $(1)/reports
	. $(1)/vars.sh && export SLOW_LIB_FILES="$${SLOW_LIB_FILES//\/wsb_slice\/views\//\/wsb_slice\/routed\/views\/}" \
	  FAST_LIB_FILES="$${FAST_LIB_FILES//\/wsb_slice\/views\//\/wsb_slice\/routed\/views\/}" && \
	  case "$$SLOW_LIB_FILES $$FAST_LIB_FILES" in *wsb_slice/views/*) \
	    echo "$(2): tree-stage slice views left in the library lists"; exit 1;; esac && \
	  case "$$SLOW_LIB_FILES" in *wsb_slice/routed/views/wsb_slice_slow.lib*) ;; *) \
	    echo "$(2): no routed slice view in SLOW_LIB_FILES"; exit 1;; esac && \
	  case "$$FAST_LIB_FILES" in *wsb_slice/routed/views/wsb_slice_fast.lib*) ;; *) \
	    echo "$(2): no routed slice view in FAST_LIB_FILES"; exit 1;; esac && \
	  env WSB_ROOT=$(WSB_ROOT) WSB_BUILD=$(1) $(4) \
	  openroad -exit -no_init -threads $(WSB_THREADS) -log $(1)/logs/$(2).log $(3)
endef

# Synthesis
$(SLICE)/synth.hash: WSB_FORCE
	$(call stamp,$(WSB_SLICE_RTL_FILES) $(WSB_ROOT)/constraints/wsb_slice.sdc $(WSB_ROOT)/flow/wsb_slice/config.mk,$(WSB_DONT_USE))

$(SLICE)/synth.v: $(SLICE)/synth.hash
	rm -rf $(SLICE)/orfs
	$(call orfs,wsb_slice,$(SLICE)/orfs/results/asap7/wsb_slice/base/1_2_yosys.v vars)
	cp $(SLICE)/orfs/objects/asap7/wsb_slice/base/vars.sh $(SLICE)/vars.sh
	cp $(SLICE)/orfs/reports/asap7/wsb_slice/base/synth_stat.txt $(SLICE)/synth_stat.txt
	cp $(SLICE)/orfs/results/asap7/wsb_slice/base/1_2_yosys.v $@

# Synthesis reads the slice's views only for its pins, since the slice is a black box there, so the
# top is synthesized again when the RTL changes and placed again when the views change.
$(TOP)/synth.hash: $(SLICE_VIEWS) WSB_FORCE
	$(call stamp,$(WSB_RTL_FILES) $(WSB_ROOT)/constraints/wagga_sb.sdc $(WSB_ROOT)/flow/wagga_sb/config.mk,$(WSB_DONT_USE))

$(TOP)/synth.v: $(TOP)/synth.hash
	rm -rf $(TOP)/orfs
	$(call orfs,wagga_sb,$(TOP)/orfs/results/asap7/wagga_sb/base/1_2_yosys.v vars)
	cp $(TOP)/orfs/objects/asap7/wagga_sb/base/vars.sh $(TOP)/vars.sh
	cp $(TOP)/orfs/reports/asap7/wagga_sb/base/synth_stat.txt $(TOP)/synth_stat.txt
	cp $(TOP)/orfs/results/asap7/wagga_sb/base/1_2_yosys.v $@

# Floorplan, with scan flops swapped in
$(SLICE)/floorplan.hash: $(SLICE)/synth.v WSB_FORCE
	$(call stamp,$^ $(WSB_ROOT)/flow/wsb_slice/floorplan.tcl $(WSB_COMMON_TCL) $(WSB_ROOT)/constraints/wsb_slice.sdc)

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.hash
	$(call openroad,$(SLICE),floorplan,$(WSB_ROOT)/flow/wsb_slice/floorplan.tcl)

$(TOP)/floorplan.hash: $(TOP)/synth.v WSB_FORCE
	$(call stamp,$^ $(SLICE_TIMING) $(WSB_ROOT)/flow/wagga_sb/floorplan.tcl $(WSB_COMMON_TCL) $(WSB_ROOT)/constraints/wagga_sb.sdc)

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call openroad,$(TOP),floorplan,$(WSB_ROOT)/flow/wagga_sb/floorplan.tcl)

# Placement, with scan chains stitched
$(SLICE)/place.hash: $(SLICE)/floorplan.odb WSB_FORCE
	$(call stamp,$^ $(WSB_ROOT)/flow/scripts/place.tcl $(WSB_COMMON_TCL) $(WSB_ROOT)/constraints/wsb_slice.sdc)

$(SLICE)/place.odb: $(SLICE)/place.hash
	$(call openroad,$(SLICE),place,$(WSB_ROOT)/flow/scripts/place.tcl,WSB_LEVEL=wsb_slice)

$(TOP)/place.hash: $(TOP)/floorplan.odb WSB_FORCE
	$(call stamp,$^ $(WSB_ROOT)/flow/scripts/place.tcl $(WSB_COMMON_TCL) $(WSB_ROOT)/constraints/wagga_sb.sdc)

$(TOP)/place.odb: $(TOP)/place.hash
	$(call openroad,$(TOP),place,$(WSB_ROOT)/flow/scripts/place.tcl,WSB_LEVEL=wagga_sb)

# Slice abstract and timing views, one session for each corner (typical for power)
$(SLICE)/abstract.hash: $(SLICE)/$(SLICE_VIEW_STAGE).odb WSB_FORCE
	$(call stamp,$^ $(WSB_ROOT)/flow/wsb_slice/abstract.tcl $(WSB_ROOT)/flow/scripts/open.tcl $(WSB_ROOT)/constraints/wsb_slice.sdc,$(SLICE_VIEW_STAGE))

$(SLICE_VIEWS) &: $(SLICE)/abstract.hash
	@mkdir -p $(SLICE)/views
	$(call openroad,$(SLICE),abstract_slow,$(WSB_ROOT)/flow/wsb_slice/abstract.tcl,WSB_CORNER=slow WSB_VIEW_STAGE=$(SLICE_VIEW_STAGE))
	$(call openroad,$(SLICE),abstract_fast,$(WSB_ROOT)/flow/wsb_slice/abstract.tcl,WSB_CORNER=fast WSB_VIEW_STAGE=$(SLICE_VIEW_STAGE))
	$(call openroad,$(SLICE),abstract_typical,$(WSB_ROOT)/flow/wsb_slice/abstract.tcl,WSB_CORNER=typical WSB_VIEW_STAGE=$(SLICE_VIEW_STAGE) TYPICAL_LIB_FILES="$$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS")

# The routed slice's views, from its final database, in a folder of their own that links that database
$(SLICE)/routed_abstract.hash: $(SLICE)/final.odb WSB_FORCE
	$(call stamp,$^ $(WSB_ROOT)/flow/wsb_slice/abstract.tcl $(WSB_ROOT)/flow/scripts/open.tcl $(WSB_ROOT)/constraints/wsb_slice.sdc,final)

$(ROUTED_VIEWS) &: $(SLICE)/routed_abstract.hash
	@mkdir -p $(SLICE)/routed/views
	ln -sfn ../final.odb $(SLICE)/routed/final.odb
	ln -sfn ../vars.sh $(SLICE)/routed/vars.sh
	$(call openroad,$(SLICE)/routed,abstract_slow,$(WSB_ROOT)/flow/wsb_slice/abstract.tcl,WSB_CORNER=slow WSB_VIEW_STAGE=final)
	$(call openroad,$(SLICE)/routed,abstract_fast,$(WSB_ROOT)/flow/wsb_slice/abstract.tcl,WSB_CORNER=fast WSB_VIEW_STAGE=final)
	$(call openroad,$(SLICE)/routed,abstract_typical,$(WSB_ROOT)/flow/wsb_slice/abstract.tcl,WSB_CORNER=typical WSB_VIEW_STAGE=final TYPICAL_LIB_FILES="$$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS")

# Slice clock tree, with setup and hold repaired on the propagated clock
$(SLICE)/cts.hash: $(SLICE)/place.odb WSB_FORCE
	$(call stamp,$^ $(WSB_ROOT)/flow/wsb_slice/cts.tcl $(WSB_COMMON_TCL) $(WSB_ROOT)/constraints/wsb_slice.sdc)

$(SLICE)/cts.odb: $(SLICE)/cts.hash
	$(call openroad,$(SLICE),cts,$(WSB_ROOT)/flow/wsb_slice/cts.tcl)

# Slice routing and fill
$(SLICE)/route.hash: $(SLICE)/cts.odb WSB_FORCE
	$(call stamp,$^ $(WSB_ROOT)/flow/scripts/route.tcl $(WSB_ROOT)/flow/wsb_slice/route_setup.tcl $(WSB_ROOT)/flow/scripts/open.tcl $(WSB_ROOT)/constraints/wsb_slice.sdc)

$(SLICE)/route.odb: $(SLICE)/route.hash
	$(call openroad,$(SLICE),route,$(WSB_ROOT)/flow/scripts/route.tcl,WSB_LEVEL=wsb_slice)

# Slice ECO on the routed database: tie loads near the slew limit and SLVT swaps on setup paths
$(SLICE)/eco.hash: $(SLICE)/route.odb WSB_FORCE
	$(call stamp,$^ $(SLICE)/reports/route.spef $(WSB_ROOT)/flow/scripts/eco.tcl $(WSB_ROOT)/flow/wsb_slice/route_setup.tcl $(WSB_ROOT)/flow/scripts/open.tcl $(WSB_ROOT)/constraints/wsb_slice.sdc)

$(SLICE)/eco.odb: $(SLICE)/eco.hash
	$(call openroad,$(SLICE),eco,$(WSB_ROOT)/flow/scripts/eco.tcl,WSB_LEVEL=wsb_slice)

# Slice database, netlist and GDS
# The GDS is merged by the ORFS target, which wants the DEF in its own results folder because the
# layer file finds the LEFs relative to the DEF.
$(SLICE)/final.hash: $(SLICE)/eco.odb WSB_FORCE
	$(call stamp,$^ $(WSB_ROOT)/flow/scripts/final.tcl $(WSB_ROOT)/flow/scripts/open.tcl)

$(SLICE)/final.odb $(SLICE)/final.v $(SLICE)/final.def &: $(SLICE)/final.hash
	$(call openroad,$(SLICE),final,$(WSB_ROOT)/flow/scripts/final.tcl,WSB_FROM=eco)

$(SLICE)/final.gds: $(SLICE)/final.def
	cp $< $(SLICE)/orfs/results/asap7/wsb_slice/base/6_final.def
	$(call orfs,wsb_slice,do-gds)
	cp $(SLICE)/orfs/results/asap7/wsb_slice/base/6_final.gds $@

# Top clock H-tree and local trees
$(TOP)/cts.hash: $(TOP)/place.odb WSB_FORCE
	$(call stamp,$^ $(WSB_ROOT)/flow/wagga_sb/cts.tcl $(WSB_ROOT)/flow/wagga_sb/htree.tcl $(WSB_COMMON_TCL) $(WSB_ROOT)/constraints/wagga_sb.sdc)

$(TOP)/cts.odb: $(TOP)/cts.hash
	$(call openroad,$(TOP),cts,$(WSB_ROOT)/flow/wagga_sb/cts.tcl)

# Top global route with the repair at global route, a stage of its own, so that detailed routing
# can start again from its database
$(TOP)/global_route.hash: $(TOP)/cts.odb WSB_FORCE
	$(call stamp,$^ $(WSB_ROOT)/flow/scripts/route.tcl $(WSB_ROOT)/flow/wagga_sb/route_setup.tcl $(WSB_ROOT)/flow/scripts/open.tcl $(WSB_ROOT)/constraints/wagga_sb.sdc)

$(TOP)/global_route.odb: $(TOP)/global_route.hash
	$(call openroad,$(TOP),route,$(WSB_ROOT)/flow/scripts/route.tcl,WSB_LEVEL=wagga_sb WSB_GLOBAL_ONLY=1)

# Top detailed routing and fill
$(TOP)/route.hash: $(TOP)/global_route.odb WSB_FORCE
	$(call stamp,$^ $(WSB_ROOT)/flow/wagga_sb/detail_route.tcl $(WSB_ROOT)/flow/scripts/route.tcl $(WSB_ROOT)/flow/wagga_sb/route_setup.tcl $(WSB_ROOT)/flow/scripts/open.tcl $(WSB_ROOT)/constraints/wagga_sb.sdc)

$(TOP)/route.odb: $(TOP)/route.hash
	$(call openroad,$(TOP),detail_route,$(WSB_ROOT)/flow/wagga_sb/detail_route.tcl)

# Top ECO on the routed database, as at the slice
$(TOP)/eco.hash: $(TOP)/route.odb $(ROUTED_TIMING) WSB_FORCE
	$(call stamp,$^ $(TOP)/reports/route.spef $(WSB_ROOT)/flow/scripts/eco.tcl $(WSB_ROOT)/flow/wagga_sb/route_setup.tcl $(WSB_ROOT)/flow/scripts/open.tcl $(WSB_ROOT)/constraints/wagga_sb.sdc)

$(TOP)/eco.odb: $(TOP)/eco.hash
	$(call openroad_routed,$(TOP),eco,$(WSB_ROOT)/flow/scripts/eco.tcl,WSB_LEVEL=wagga_sb)

# Top repair on the routed database: slew, capacitance, hold and setup on extracted parasitics, then
# every signal net routed again from its guides. Not part of the chain to the final database: on the
# release build's top (run r1) the new route read setup -257.1 ps at SS against the ECO stage's -154.1 ps.
$(TOP)/repair.hash: $(TOP)/eco.odb $(ROUTED_TIMING) WSB_FORCE
	$(call stamp,$^ $(TOP)/reports/eco.spef $(WSB_ROOT)/flow/wagga_sb/repair.tcl $(WSB_ROOT)/flow/wagga_sb/route_setup.tcl $(WSB_ROOT)/flow/scripts/open.tcl $(WSB_ROOT)/constraints/wagga_sb.sdc)

$(TOP)/repair.odb: $(TOP)/repair.hash
	$(call openroad_routed,$(TOP),repair,$(WSB_ROOT)/flow/wagga_sb/repair.tcl,WSB_LEVEL=wagga_sb)

# Top hold ECO on the routed database: threshold swaps on paths short of hold at the fast corner
$(TOP)/hold.hash: $(TOP)/eco.odb $(ROUTED_TIMING) WSB_FORCE
	$(call stamp,$^ $(TOP)/reports/eco.spef $(WSB_ROOT)/flow/scripts/hold.tcl $(WSB_ROOT)/flow/scripts/open.tcl $(WSB_ROOT)/constraints/wagga_sb.sdc)

$(TOP)/hold.odb: $(TOP)/hold.hash
	$(call openroad_routed,$(TOP),hold,$(WSB_ROOT)/flow/scripts/hold.tcl,WSB_LEVEL=wagga_sb)

# Top database, netlist and GDS, with the slice's GDS merged in
$(TOP)/final.hash: $(TOP)/hold.odb $(ROUTED_TIMING) WSB_FORCE
	$(call stamp,$^ $(WSB_ROOT)/flow/scripts/final.tcl $(WSB_ROOT)/flow/scripts/open.tcl)

$(TOP)/final.odb $(TOP)/final.v $(TOP)/final.def &: $(TOP)/final.hash
	$(call openroad_routed,$(TOP),final,$(WSB_ROOT)/flow/scripts/final.tcl,WSB_FROM=hold)

$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds
	cp $< $(TOP)/orfs/results/asap7/wagga_sb/base/6_final.def
	$(call orfs,wagga_sb,do-gds)
	cp $(TOP)/orfs/results/asap7/wagga_sb/base/6_final.gds $@

# Bump sites for the sign-off's IR drop analysis, from the top's floorplan (committed)
bumps: $(TOP)/floorplan.odb
	env WSB_DB=$< WSB_OUT=$(WSB_ROOT)/signoff/wagga_sb.bumps.toml openroad -exit -no_init $(WSB_ROOT)/scripts/bump_sites.tcl
