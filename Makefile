# Adwa-ACQ build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/adwa_acq.toml

.PHONY: all model cases bench mutants coverage function xcheck xcheck-bad ci ci-flow signoff clean eco-sources eco-bench eco-function eco-early

all: cases bench

# Reference model self-test
model:
	$(PYTHON) -m pytest -q model/test_model.py

# Regenerate the testbench vectors and compare them with the committed ones
# The flow, four-state, power and views folders hold the project's own check inputs, which the model doesn't write.
cases:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases
	diff -r -q -x flow -x xcheck -x power -x views tests/cases build/cases

# Top-level testbench on the RTL, through the sign-off tool
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage

# Bench, mutants and coverage in one sign-off call
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Four-state simulation of the outputs after both resets
xcheck:
	$(PYTHON) scripts/xcheck.py --case tests/cases/xcheck/both_resets.txt --out build/xcheck/both_resets

# The same check must report unknown outputs when the fabric reset is never asserted
xcheck-bad:
	$(PYTHON) scripts/xcheck.py --case tests/cases/xcheck/fabric_reset_unasserted.txt --out build/xcheck/fabric_reset_unasserted --expect-unknown

# Release 1.2: the abort, as a patch on copies of rtl/ and tb/
# Every ECO target takes its release from these variables, which release 1.3's
# targets below set on a make of their own.
ECO_ROOT := build/eco
ECO_CONFIG := signoff/adwa_acq_eco.toml
ECO_SOURCES := $(ECO_ROOT)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  if [ -f $$patch ]; then echo "eco: applying $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	  else echo "eco: $$patch missing, its files stay as the release before"; fi; \
	done

eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench

eco-function: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage

eco-early: eco-synth
	signoff run $(ECO_CONFIG) --early $(ECO_BUILD)/1_synth.v

# Release 1.3: the waiting-bin pick, a second patch pair after release 1.2's, built by
# release 1.2's ECO stages on release 1.2's final database
ECO2_CONFIG := signoff/adwa_acq_eco2.toml
ECO2_VARS = ECO_ROOT=build/eco2 ECO_CONFIG=$(ECO2_CONFIG) ECO_DESIGN=eco/adwa_acq_eco2.json \
  ECO_PATCHES="eco/rtl.patch eco/tb.patch eco/rtl_1_3.patch eco/tb_1_3.patch" ECO_BASE_RTL=build/eco/src/rtl \
  ECO_START=build/eco/flow/final.odb ECO_START_SYNTH=build/eco/flow/1_synth.v ECO_PREFIX=eco2 ECO_DESIGN_FIRST=1 ECO_RELAX=30 ECO_PLACE=global ECO_SIZE_NEW=1 ECO_SIZE_UP=1 ECO_CAP_MARGIN=7 ECO_GRAFT_OUTPUTS=1 ECO_REPAIR_ROUNDS=3 \
  ECO_SUBSTITUTE="u_scheduler/pick_ready=u_scheduler/pick_eligible u_scheduler/take_slot_live=u_scheduler/take_slot_ready" \
  ECO_VIEWS_RUN=release_1_3 ECO_VIEWS_COMMIT=views/release_1_3 ECO_FULL_LOAD_MW=34.497
ECO2 = $(MAKE) --no-print-directory $(ECO2_VARS)
ECO2_TARGETS := sources bench function synth early gds views views-readback views-readback-bad views-commit image changes \
  netlist-checks power-ratio power-breakdown power-full-bad ir-sources check-routed check-routed-bad
.PHONY: $(addprefix eco2-,$(ECO2_TARGETS))

# The start netlist and database, and release 1.2's sources, come from release 1.2's own targets
eco2-sources eco2-bench eco2-function eco2-views-readback eco2-views-readback-bad eco2-views-commit eco2-ir-sources eco2-image eco2-changes:
	$(ECO2) $(patsubst eco2-%,eco-%,$@)

eco2-early eco2-synth: eco-synth
	$(ECO2) $(patsubst eco2-%,eco-%,$@)

eco2-gds eco2-views eco2-netlist-checks eco2-power-ratio eco2-power-breakdown eco2-power-full-bad eco2-check-routed eco2-check-routed-bad: eco-gds
	$(ECO2) $(patsubst eco2-%,eco-%,$@)

# Release 1.2.1: the request fields held while their valid is low, a patch pair after release 1.2's,
# built by release 1.2's ECO stages on release 1.2's final database
ECO3_CONFIG := signoff/adwa_acq_eco3.toml
ECO3_VARS = ECO_ROOT=build/eco3 ECO_CONFIG=$(ECO3_CONFIG) ECO_DESIGN=eco/adwa_acq_eco3.json \
  ECO_PATCHES="eco/rtl.patch eco/tb.patch eco/rtl_1_2_1.patch eco/tb_1_2_1.patch" ECO_BASE_RTL=build/eco/src/rtl \
  ECO_START=build/eco/flow/final.odb ECO_START_SYNTH=build/eco/flow/1_synth.v ECO_PREFIX=eco3 ECO_GRAFT_CHANGED=1 \
  ECO_VIEWS_RUN=release_1_2_1 ECO_VIEWS_COMMIT=views/release_1_2_1 ECO_FULL_LOAD_MW=34.497
ECO3 = $(MAKE) --no-print-directory $(ECO3_VARS)
.PHONY: $(addprefix eco3-,$(ECO2_TARGETS))

eco3-sources eco3-bench eco3-function eco3-views-readback eco3-views-readback-bad eco3-views-commit eco3-ir-sources eco3-image eco3-changes:
	$(ECO3) $(patsubst eco3-%,eco-%,$@)

eco3-early eco3-synth: eco-synth
	$(ECO3) $(patsubst eco3-%,eco-%,$@)

eco3-gds eco3-views eco3-netlist-checks eco3-power-ratio eco3-power-breakdown eco3-power-full-bad eco3-check-routed eco3-check-routed-bad: eco-gds
	$(ECO3) $(patsubst eco3-%,eco-%,$@)

-include flow/flow.mk
include flow/checks.mk
-include flow/power.mk
-include flow/eco.mk
include flow/eco_checks.mk

# Continuous integration: function of the three releases, then the flow through placement, and the
# ECOs' constraints on their synthesized netlists, since CI places only release 1.1
# The three benches run side by side, each in its own source copy and sign-off folder. The flow and
# release 1.2.1's early check share release 1.1's synthesis in one make, and release 1.2's early check
# follows, since it writes the sign-off folder of release 1.2's bench. Release 1.3's targets are left
# out: it is not a release.
ci:
	$(MAKE) --no-print-directory model cases xcheck xcheck-bad ir-sources ir-sources-bad eco-ir-sources eco3-ir-sources
	$(MAKE) --no-print-directory -j 3 function eco-function eco3-function
	$(MAKE) --no-print-directory -j 2 ci-flow eco3-early
	$(MAKE) --no-print-directory eco-early
	@echo "ci: all steps passed"

ci-flow: detail_place flow-early check-floorplan check-floorplan-bad

# Full build to GDS and hand-off views of release 1.1 and of the ECOs of releases 1.2 and 1.2.1, then
# sign-off of the three levels and the project's own checks. Every check runs even when an earlier one
# fails, and the target fails if any did. The project's checks run one after another beside the three
# sign-off runs, which run one after another.
SIGNOFF_CHECKS = check-floorplan check-floorplan-bad netlist-checks power-ratio power-breakdown power-ratio-bad power-busy-bad ir-sources ir-sources-bad check-routed check-routed-bad views-readback views-readback-bad
ECO3_SIGNOFF_CHECKS = $(patsubst eco-%,eco3-%,$(ECO_SIGNOFF_CHECKS))
SIGNOFF_ARGS ?=
signoff: gds views eco-gds eco-views eco3-views
	@failed=""; \
	( signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) > build/signoff.log 2>&1; echo $$? > build/signoff.status; \
	  signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) > build/signoff_eco.log 2>&1; echo $$? > build/signoff_eco.status; \
	  signoff run $(ECO3_CONFIG) $(SIGNOFF_ARGS) > build/signoff_eco3.log 2>&1; echo $$? > build/signoff_eco3.status ) & signoff_pid=$$!; \
	for check in $(SIGNOFF_CHECKS) $(ECO_SIGNOFF_CHECKS) $(ECO3_SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	wait $$signoff_pid; \
	cat build/signoff.log build/signoff_eco.log build/signoff_eco3.log; \
	test "$$(cat build/signoff.status)" = 0 || failed="$$failed signoff-adwa_acq"; \
	test "$$(cat build/signoff_eco.status)" = 0 || failed="$$failed signoff-adwa_acq_eco"; \
	test "$$(cat build/signoff_eco3.status)" = 0 || failed="$$failed signoff-adwa_acq_eco3"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: all checks passed"

clean:
	rm -rf build/*
