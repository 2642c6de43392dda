# Adwa-ACQ functional mode

set compute_period 8.138
set fabric_period 10.0
set test_controls 0

# Scan ports, budgeted at a fifth of their chain's clock period
set scan_budget_pct 20

# Leave scan_enable and test_mode free in the flow, so that shift paths get hold repair
if {[info exists ::env(ADWA_FLOW_SDC)]} {
  set test_controls free
}

source constraints/adwa_acq_common.sdc
