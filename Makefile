# Adwa-ACQ build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/adwa_acq.toml

.PHONY: all model cases bench mutants signoff-function ci clean

all: cases bench

# Reference model self-test
model:
	$(PYTHON) -m pytest -q model/test_model.py

# Regenerate the testbench vectors and compare them with the committed ones
cases:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases
	diff -r -q tests/cases build/cases

# Top-level testbench on the RTL, through the sign-off tool
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

-include flow/flow.mk

clean:
	rm -rf build/*
