# Wagga-SB build and checks

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD ?= build
PYTHON ?= python3

.PHONY: all ci test bench model model-faults refmodel early check-floorplan clean

all: ci

# checks that run on every landing
ci: test

test: bench refmodel

# bench, design and mutants through the sign-off command
bench:
	signoff run signoff/wagga_sb.toml --only lock,design,bench,mutants
	signoff run signoff/wsb_slice.toml --only lock,design

# reference model self-test
refmodel:
	$(PYTHON) model/test_wsb_ref.py

# protocol models, outside CI
model:
	$(MAKE) -C model all

model-faults:
	$(MAKE) -C model faults

clean:
	rm -rf $(BUILD)/signoff

-include flow/flow.mk
