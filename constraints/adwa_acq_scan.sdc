# Adwa-ACQ scan shift mode

set compute_period 40.0
set fabric_period 40.0
set test_controls 1

# Every port, budgeted at a fifth of its clock period in shift
set scan_budget_pct 20

source constraints/adwa_acq_common.sdc
