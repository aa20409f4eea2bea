# Wagga-SB build and checks

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD ?= build
PYTHON ?= python3

.PHONY: all ci test flow-ci bench model model-faults refmodel trace-build trace-check trace-check-faults early pictures clean signoff own-checks

all: ci

# checks that run on every landing
ci: test flow-ci

# the five groups: bench (with lock, design, coverage and mutants), refmodel, trace-check, slice-check, early

test: bench refmodel trace-check

# slice through placement with its floorplan check, and the early constraint checks of both levels
flow-ci: slice-check early

# bench, design, coverage and mutants through the sign-off command
bench:
	signoff run signoff/wagga_sb.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/wsb_slice.toml --only lock,design,coverage

# reference model self-test
refmodel:
	$(PYTHON) model/test_wsb_ref.py

# bench traces replayed through the reference model
TRACE_DIR := $(BUILD)/trace
TRACE_RUNS := test=workload,seed=1 test=reorder,seed=3 test=full,seed=5 test=reset,seed=9 test=window,seed=11
TRACE_JOBS ?= 8
TRACE_BENCH := $(TRACE_DIR)/obj/Vwagga_sb_tb

trace-build:
	@mkdir -p $(TRACE_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TRACE_JOBS) --Mdir $(TRACE_DIR)/obj --top-module wagga_sb_tb \
	  $$($(PYTHON) -c 'import json; d=json.load(open("designs/wagga_sb.json")); print(" ".join(d["files"]+d["bench"]["files"]))') \
	  > $(TRACE_DIR)/build.log 2>&1 || { tail -20 $(TRACE_DIR)/build.log; exit 1; }

trace-check: trace-build trace-check-faults
	@failed=0; \
	for run in $(TRACE_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  echo "trace-check: $$run"; \
	  model/trace_check.sh $$run $(TRACE_DIR)/$$run.log $(TRACE_BENCH) $$args +trace +period_ns=1.111 || failed=$$((failed + 1)); \
	done; \
	echo "trace-check: $$(( $(words $(TRACE_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each of these runs must fail the check: a non-zero exit after a good trace, a bench failure that the
# reference model cannot see, a passing run without +trace, and an empty log.
define trace_fault
	@if model/trace_check.sh $(1) $(TRACE_DIR)/faults/$(1).log $(2); then \
	  echo "trace-check-faults: $(1) passed the check, expected a failure"; exit 1; \
	else \
	  echo "trace-check-faults: $(1) failed as expected"; \
	fi
endef

trace-check-faults: trace-build
	$(call trace_fault,exit-status,sh -c 'cat tests/cases/model_good_reorder.txt; echo BENCH PASS; exit 3')
	$(call trace_fault,bench-fail,$(TRACE_BENCH) +test=workload +slices=unknown +cycles=1500 +trace +period_ns=1.111)
	$(call trace_fault,no-trace,$(TRACE_BENCH) +test=latency +period_ns=1.111)
	$(call trace_fault,empty-log,true)

# protocol models, outside CI
model:
	$(MAKE) -C model all

model-faults:
	$(MAKE) -C model faults

# constraints and taps of each level before routing, with the top synthesized against the placed slice's views
early: slice-place
	$(MAKE) top-synth SLICE_VIEW_STAGE=place
	signoff run signoff/wsb_slice.toml --early $(BUILD)/flow/wsb_slice/place.odb --out $(BUILD)/signoff/early_wsb_slice
	signoff run signoff/wagga_sb.toml --early $(BUILD)/flow/wagga_sb/synth.v --out $(BUILD)/signoff/early_wagga_sb

# layout pictures of the final databases for the runs folder, written by scripts/layout_picture.py
# (the database files are not prerequisites, so that a picture never starts the flow)
pictures:
	openroad -python -exit scripts/layout_picture.py $(BUILD)/flow/wsb_slice/final.odb runs/slice_final.png 6
	openroad -python -exit scripts/layout_picture.py $(BUILD)/flow/wagga_sb/final.odb runs/top_final.png 3

# every level to GDS (the slice routed beside the top), the sign-off command at each level, the project's own checks and the hand-off views (outside CI)
OWN_CHECKS := check-scan-slice check-scan-top check-four-state check-four-state-netlist check-flat-timing check-clock-tree \
  check-cell-shares check-outline top-check

signoff:
	@start=$$(date +%s); \
	$(MAKE) -j2 slice-final top-final || exit 1; \
	status=0; \
	signoff run signoff/wsb_slice.toml || status=1; \
	signoff run signoff/wagga_sb.toml || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	echo "signoff: wall time $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status

own-checks: $(OWN_CHECKS)

clean:
	rm -rf $(BUILD)/signoff

include flow/flow.mk
-include checks/sim.mk
-include checks/measure.mk
-include checks/handoff.mk
