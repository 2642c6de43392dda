# Adwa-ACQ views and project checks on an ECO's database

ECO_FLOW = $(ECO_BUILD)
ECO_VIEWS := $(ECO_ROOT)/views
ECO_CHECKS := $(ECO_ROOT)/checks
ECO_POWER := $(ECO_ROOT)/power
ECO_VIEWS_RUN ?= release_1_2
ECO_VIEWS_COMMIT := views/release_1_2
ECO_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/adwa_acq_$(corner).lib)
ECO_VIEW_MIN_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/adwa_acq_$(corner)_min.lib)
ECO_VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/adwa_acq_$(mode).sdc)
ECO_VIEW_READBACK = ADWA_VIEWS=$(ECO_VIEWS) ADWA_CORNER=$$corner $(OPENROAD_RUN) -log $(ECO_VIEWS)/readback/$$corner$$case.log flow/views_readback.tcl

# Bars on power against the release before: release 1.1's full load (run release_1_1) for
# release 1.2, and release 1.2's (run release_1_2_signoff) for release 1.3
ECO_FULL_LOAD_MW := 34.49
ECO_POWER_BARS = --idle-max 10 --partial-max 43 --full-load-mw $(ECO_FULL_LOAD_MW) --full-load-pct 2
ECO_POWER_MAKE = $(MAKE) --no-print-directory POWER_NETLIST=$(ECO_FLOW)/final/adwa_acq.v POWER_ODB=$(ECO_FLOW)/final.odb \
  POWER_SPEF=$(ECO_FLOW)/final/adwa_acq.spef POWER_BUILD=$(ECO_POWER) POWER_DESIGN=$(ECO_DESIGN)

ECO_SIGNOFF_CHECKS = eco-netlist-checks eco-power-ratio eco-power-breakdown eco-power-full-bad eco-ir-sources \
  eco-check-routed eco-check-routed-bad eco-views-readback eco-views-readback-bad

.PHONY: eco-views eco-views-readback eco-views-readback-bad eco-views-commit eco-image eco-changes $(ECO_SIGNOFF_CHECKS)

# The ECO's change list against its start: start cells removed or moved and the clock tree's
# changes, which the level's [frozen] except names (scripts/eco_changes.py)
eco-changes: $(ECO_FLOW)/final.odb
	mkdir -p $(ECO_FLOW)/reports
	openroad -exit -no_init -python scripts/eco_changes.py dump $(ECO_START) $(ECO_FLOW)/reports/changes_start.tsv
	openroad -exit -no_init -python scripts/eco_changes.py dump $< $(ECO_FLOW)/reports/changes_final.tsv
	$(PYTHON) scripts/eco_changes.py compare $(ECO_FLOW)/reports/changes_start.tsv $(ECO_FLOW)/reports/changes_final.tsv \
	  $(ECO_FLOW)/reports/changes.tsv

# Layout picture with the cells that the ECO added marked, fill and diodes left out as [frozen] counts them
ECO_START_DEF = $(patsubst %.odb,%/adwa_acq.def,$(ECO_START))
eco-image: $(ECO_FLOW)/final.odb
	mkdir -p $(ECO_ROOT)/images
	$(PYTHON) scripts/eco_added.py --start $(ECO_START_DEF) --final $(ECO_FLOW)/final/adwa_acq.def \
	  --out $(ECO_ROOT)/images/added.txt
	$(PYTHON_EXE) flow/image.py $(ECO_FLOW)/final/adwa_acq.def $(ECO_ROOT)/images/final.png $(ECO_ROOT)/images/added.txt

# Hand-off views, one session per corner as for release 1.1
eco-views: $(ECO_FLOW)/final.gds $(ECO_VIEW_LIBS) $(ECO_VIEW_MIN_LIBS) $(ECO_VIEW_SDCS)
	cp $(ECO_FLOW)/final.gds $(ECO_VIEWS)/adwa_acq.gds
	@ls -l $(ECO_VIEWS)

$(ECO_VIEWS)/adwa_acq_%.lib: $(ECO_FLOW)/final.odb flow/views.tcl $(FLOW_COMMON)
	mkdir -p $(ECO_VIEWS) $(ECO_FLOW)/logs
	ADWA_CORNER=$* ADWA_VIEWS=$(ECO_VIEWS) ADWA_BUILD=$(ECO_FLOW) ADWA_VIEWS_RUN=$(ECO_VIEWS_RUN) \
	  $(OPENROAD_RUN) -log $(ECO_FLOW)/logs/13_views_$*.log flow/views.tcl

$(ECO_VIEWS)/adwa_acq_%_min.lib: $(ECO_VIEWS)/adwa_acq_%.lib
	@test -f $@ || { echo "eco-views: $@ missing; remove $< and run make eco-views"; exit 1; }

$(ECO_VIEWS)/adwa_acq_%.sdc: constraints/adwa_acq_%.sdc constraints/adwa_acq_common.sdc flow/view_sdc.py $(ECO_VIEW_LIBS)
	$(PYTHON) flow/view_sdc.py --mode $* --run $(ECO_VIEWS_RUN) --out $@ \
	  --block $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/block/adwa_acq_$(corner).txt)

# Read the views back at each corner, and see the read-back fail on bad views
eco-views-readback: $(ECO_VIEW_LIBS) $(ECO_VIEW_MIN_LIBS) $(ECO_VIEW_SDCS)
	mkdir -p $(ECO_VIEWS)/readback
	@failed=""; for corner in $(VIEW_CORNERS); do $(ECO_VIEW_READBACK) || failed="$$failed $$corner"; done; \
	if [ -n "$$failed" ]; then echo "eco-views-readback: failed at$$failed"; exit 1; fi; \
	echo "eco-views-readback: every corner agrees"

eco-views-readback-bad: $(ECO_VIEW_LIBS) $(ECO_VIEW_MIN_LIBS) $(ECO_VIEW_SDCS)
	mkdir -p $(ECO_VIEWS)/bad $(ECO_VIEWS)/readback
	$(PYTHON) flow/drop_arc.py --case tests/cases/views/dropped_arc.txt $(ECO_VIEWS)/adwa_acq_slow.lib $(ECO_VIEWS)/bad/adwa_acq_slow.lib
	corner=slow; case=_dropped_arc; ! ADWA_READBACK_LIB=$(ECO_VIEWS)/bad/adwa_acq_slow.lib $(ECO_VIEW_READBACK)
	corner=typ; case=_late_for_hold; ! ADWA_READBACK_MIN_LIB=$(ECO_VIEWS)/adwa_acq_typ.lib $(ECO_VIEW_READBACK)
	grep -q "port replay_ready  *hold .*MISS" $(ECO_VIEWS)/readback/typ_late_for_hold.log
	@echo "eco-views-readback-bad: the read-back failed on a dropped arc and on the late model read for hold, as it must"

# Copy the abstract and timing models into the release's views folder, for its [[rebuilt]] comparison
eco-views-commit: eco-views-readback
	mkdir -p $(ECO_VIEWS_COMMIT)
	cp $(ECO_VIEWS)/adwa_acq.lef $(ECO_VIEW_LIBS) $(ECO_VIEW_MIN_LIBS) $(ECO_VIEWS_COMMIT)/
	@echo "eco-views-commit: $(ECO_VIEWS_COMMIT) now holds the views of $(ECO_VIEWS_RUN); commit them"

# Scan shift, clock-gate share and cell count on the patched netlists
eco-netlist-checks: $(ECO_FLOW)/reports/1_synth_stat.txt
	$(MAKE) --no-print-directory netlist-checks SYNTH_NETLIST=$(ECO_FLOW)/1_synth.v \
	  SYNTH_STAT=$(ECO_FLOW)/reports/1_synth_stat.txt FINAL_NETLIST=$(ECO_FLOW)/final/adwa_acq.v CHECKS_BUILD=$(ECO_CHECKS)

# Power shares and full load against the release before, and the full-load bar seen to miss on a low reference
eco-power-ratio:
	$(ECO_POWER_MAKE) POWER_RATIO_ARGS="$(ECO_POWER_BARS)" power-ratio

eco-power-breakdown:
	$(ECO_POWER_MAKE) power-breakdown

eco-power-full-bad: eco-power-ratio
	status=0; $(ECO_POWER_MAKE) POWER_RATIO_ARGS="--full-load-mw 30.0" power-ratio > $(ECO_POWER)/full_bad.log 2>&1 || status=$$?; \
	  test $$status -ne 0 || { echo "eco-power-full-bad: a 30.0 mW reference passed"; exit 1; }
	grep -q "^miss: full load: .* from 30.000 mW, limit 2.0%" $(ECO_POWER)/full_bad.log
	@echo "eco-power-full-bad: the full-load bar missed on a 30.0 mW reference, as it must"

eco-ir-sources:
	$(PYTHON) scripts/ir_sources.py --check --config $(ECO_CONFIG)

eco-check-routed: $(ECO_FLOW)/final.odb
	openroad -exit -no_init -python scripts/check_routed.py $<

eco-check-routed-bad: $(ECO_FLOW)/final.odb
	! openroad -exit -no_init -python scripts/check_routed.py $< --destroy-wire result_valid
