# Adwa-ACQ power ratios from the bench's own activity

# Final views of the flow, with power judged at the typical corner
# The kit's extraction rules hold one RC model, so the final SPEF serves every corner.
POWER_CORNER ?= typ
POWER_NETLIST ?= build/flow/final/adwa_acq.v
POWER_ODB ?= build/flow/final.odb
POWER_SPEF ?= build/flow/final/adwa_acq.spef
POWER_THREADS ?= 4
POWER_BUILD ?= build/power
POWER_DESIGN ?= design.json
# Release bars, tighter than the specification's
POWER_RATIO_ARGS ?=

# Set POWER_PARASITICS=placement for an estimate on an unrouted database
POWER_PARASITICS ?= spef
POWER_RATIO = $(PYTHON) scripts/power_ratio.py --netlist $(POWER_NETLIST) --odb $(POWER_ODB) \
  --spef $(POWER_SPEF) --parasitics $(POWER_PARASITICS) --corner $(POWER_CORNER) \
  --threads $(POWER_THREADS) --build $(POWER_BUILD) --design $(POWER_DESIGN) $(POWER_RATIO_ARGS)

.PHONY: power-ratio power-ratio-bad power-busy-bad power-breakdown

# Idle and partial-load standard-cell power against the workload
power-ratio:
	$(POWER_RATIO)

# Show the check failing on the idle ratio when the idle window is given the workload's activity
# It must end with a miss (exit 1), not an error, and the miss must be the idle run's at 100%.
power-ratio-bad:
	status=0; $(POWER_RATIO) --case tests/cases/power/idle_takes_workload.json || status=$$?; \
	  test $$status -eq 1 || { echo "power-ratio-bad: expected a miss (exit 1), got exit $$status"; exit 1; }
	grep -q "^miss: idle: 100.0% of full load" $(POWER_BUILD)/power_idle_takes_workload/report.txt

# Show the busy check failing when the partial load is given the workload's activity
# The transform is busy 97% of that window, far from the third that the partial load must keep.
power-busy-bad:
	status=0; $(POWER_RATIO) --case tests/cases/power/partial_takes_workload.json || status=$$?; \
	  test $$status -eq 1 || { echo "power-busy-bad: expected a miss (exit 1), got exit $$status"; exit 1; }
	grep -q "^miss: partial: transform busy 9[0-9].[0-9]% of its window, must be a third" \
	  $(POWER_BUILD)/power_partial_takes_workload/report.txt

# Each run's power by unit and by part, from the per-instance power of power-ratio
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --odb $(POWER_ODB) --power $(POWER_BUILD)/power --corner $(POWER_CORNER)
