# Adwa-ACQ constraints common to both modes

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name compute_clk -period $compute_period [get_ports compute_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 0.25 [get_clocks compute_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {compute_clk fabric_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The hand-off timing views leave the driver out, because a timing model would count it into every arc.
if {![info exists ::env(ADWA_VIEW_SDC)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Test controls
if {$test_controls ne "free"} {
  # Hold scan_enable and test_mode at the mode's value: 0 in functional mode, 1 in scan shift
  set_case_analysis $test_controls [get_ports {scan_enable test_mode}]
}

# Compute clock interfaces
set compute_outside [at_mean_arrival compute_clk]
if {$test_controls == 1} {
  set replay_budget [expr {$compute_period * $scan_budget_pct / 100.0}]
  set result_budget $replay_budget
} else {
  set replay_budget 3.3
  set result_budget 4.1
}
set north_inputs [get_ports {replay_request_ready replay_valid replay_data[*] \
  replica_request_ready replica_valid replica_data[*]}]
set north_outputs [get_ports {replay_request_valid replay_request_channel[*] replay_request_epoch[*] \
  replay_ready replica_request_valid replica_request_satellite[*] replica_ready}]
set_input_delay {*}$compute_outside -max $replay_budget $north_inputs
set_input_delay {*}$compute_outside -min 0.0 $north_inputs
set_output_delay {*}$compute_outside -max $replay_budget $north_outputs
set_output_delay {*}$compute_outside -min 0.0 $north_outputs
set_input_delay {*}$compute_outside -max $result_budget [get_ports result_ready]
set_input_delay {*}$compute_outside -min 0.0 [get_ports result_ready]
set_output_delay {*}$compute_outside -max $result_budget [get_ports {result_valid result_data[*]}]
set_output_delay {*}$compute_outside -min 0.0 [get_ports {result_valid result_data[*]}]

# Fabric clock interfaces
set fabric_outside [at_mean_arrival fabric_clk]
if {$test_controls == 1} {
  set register_budget [expr {$fabric_period * $scan_budget_pct / 100.0}]
  set capture_budget $register_budget
} else {
  set register_budget 4.5
  set capture_budget 5.0
}
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] irq}]
set_input_delay {*}$fabric_outside -max $register_budget $register_inputs
set_input_delay {*}$fabric_outside -min 0.0 $register_inputs
set_output_delay {*}$fabric_outside -max $register_budget $register_outputs
set_output_delay {*}$fabric_outside -min 0.0 $register_outputs
set capture_inputs [get_ports capture_in_*]
set capture_outputs [get_ports capture_out_*]
set_input_delay {*}$fabric_outside -max $capture_budget $capture_inputs
set_input_delay {*}$fabric_outside -min 0.0 $capture_inputs
set_output_delay {*}$fabric_outside -max $capture_budget $capture_outputs
set_output_delay {*}$fabric_outside -min 0.0 $capture_outputs

# Scan chains: seven on the compute clock, the last on the fabric clock
set compute_scan_budget [expr {$compute_period * $scan_budget_pct / 100.0}]
set fabric_scan_budget [expr {$fabric_period * $scan_budget_pct / 100.0}]
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$compute_outside -max $compute_scan_budget $compute_scan_in
set_input_delay {*}$compute_outside -min 0.0 $compute_scan_in
set_output_delay {*}$compute_outside -max $compute_scan_budget $compute_scan_out
set_output_delay {*}$compute_outside -min 0.0 $compute_scan_out
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
# Bound the reset ports to one compute period and drop their removal checks, because both resets are asserted asynchronously and released through a synchronizer in their own domain.
set reset_ports [get_ports {compute_rst_n fabric_rst_n}]
set_max_delay -ignore_clock_latency $compute_period -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock crossings
# Bound every path between the two clocks to one compute period and drop its hold check, because each one ends on a synchronizer's first stage or on a register that a synchronized handshake qualifies.
set_max_delay -ignore_clock_latency $compute_period -from [get_clocks compute_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks compute_clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency $compute_period -from [get_clocks fabric_clk] -to [get_clocks compute_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks compute_clk]
