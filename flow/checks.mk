# Adwa-ACQ checks on the netlists that sign-off does not make

FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
SYNTH_NETLIST ?= $(FLOW_BUILD)/1_synth.v
SYNTH_STAT ?= $(FLOW_BUILD)/reports/1_synth_stat.txt
FINAL_NETLIST ?= $(FLOW_BUILD)/final/adwa_acq.v
CHECK_CASES := tests/cases/flow

.PHONY: netlist-checks scan-shift scan-shift-bad clock-gate-share clock-gate-share-bad cell-count cell-count-bad

netlist-checks: scan-shift scan-shift-bad clock-gate-share clock-gate-share-bad cell-count cell-count-bad

# Shift a pattern through every chain of the routed netlist
scan-shift:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) \
	  --work $(CHECKS_BUILD)/scan_shift | tee $(CHECKS_BUILD)/scan_shift.log

# Show the shift failing on chain 3 once a flop in it loses its scan enable
scan-shift-bad:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; ! $(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) \
	  --edit $(CHECK_CASES)/scan_chain_broken.txt --work $(CHECKS_BUILD)/scan_shift_bad \
	  | tee $(CHECKS_BUILD)/scan_shift_bad.log
	grep -q "chain 3: FAIL" $(CHECKS_BUILD)/scan_shift_bad.log

# Flops behind clock gates, at synthesis and in the routed netlist
clock-gate-share: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(PYTHON) scripts/clock_gate_share.py $(SYNTH_NETLIST) $(FINAL_NETLIST) \
	  | tee $(CHECKS_BUILD)/clock_gate_share.log

# Show the share failing when a gate's enable is tied high
clock-gate-share-bad:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; ! $(PYTHON) scripts/clock_gate_share.py $(CHECK_CASES)/clock_gate_bypassed.v \
	  | tee $(CHECKS_BUILD)/clock_gate_share_bad.log
	grep -q "FAIL (target 90%): clock_gate_bypassed.v 70.0%" $(CHECKS_BUILD)/clock_gate_share_bad.log

# Synthesized cells against the planned size
cell-count: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(PYTHON) scripts/cell_count.py $(SYNTH_NETLIST) --stat $(SYNTH_STAT) \
	  | tee $(CHECKS_BUILD)/cell_count.log

# Show the count passing at the plan and failing one cell over it
cell-count-bad:
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/cell_count.py $(CHECK_CASES)/cell_count_at_plan.v
	set -o pipefail; ! $(PYTHON) scripts/cell_count.py $(CHECK_CASES)/cell_count_over_plan.v \
	  | tee $(CHECKS_BUILD)/cell_count_bad.log
	grep -q "FAIL 60,001 cells" $(CHECKS_BUILD)/cell_count_bad.log

# Supply feed points in the sign-off configuration, and a copy with one point moved
.PHONY: ir-sources ir-sources-bad
ir-sources:
	$(PYTHON) scripts/ir_sources.py --check

ir-sources-bad:
	mkdir -p $(CHECKS_BUILD)
	sed -e 's/\["TopMetal1", 57.96, 100.0\]/["TopMetal1", 57.96, 110.0]/' signoff/adwa_acq.toml > $(CHECKS_BUILD)/ir_sources_moved.toml
	! $(PYTHON) scripts/ir_sources.py --check --config $(CHECKS_BUILD)/ir_sources_moved.toml

# Every pin of the final database on its net's wires, and the check failing with one wire taken off
.PHONY: check-routed check-routed-bad
check-routed: $(FLOW_BUILD)/final.odb
	openroad -exit -no_init -python scripts/check_routed.py $<

check-routed-bad: $(FLOW_BUILD)/final.odb
	! openroad -exit -no_init -python scripts/check_routed.py $< --destroy-wire result_valid
