# Adwa-ACQ build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/adwa_acq.toml

.PHONY: all model cases bench mutants ci ci-flow clean

all: cases bench

# Reference model self-test
model:
	$(PYTHON) -m pytest -q model/test_model.py

# Regenerate the testbench vectors and compare them with the committed ones
cases:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases
	diff -r -q -x flow tests/cases build/cases

# Top-level testbench on the RTL, through the sign-off tool
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

-include flow/flow.mk
include flow/checks.mk

# Continuous integration: function, then the flow through placement
ci: model cases mutants ci-flow
	@echo "ci: all steps passed"

ci-flow: detail_place flow-early check-floorplan check-floorplan-bad

clean:
	rm -rf build/*
