# Route an ECO round's check database again in a session of its own, and save the round
#
# Round 1 of run release_1_3_n (try 4) ended with one Metal2 short between VSS and
# eco2_net_1028 through three routes and two antenna routes, at the same place each time
# and with no iteration spending time on it, while the saved check database held no shape
# of that net within 30 um of it: both its cells had been moved away and its wires taken
# up. A detailed route of that database in a new session read no violation from its first
# iteration on (run release_1_3_n_fresh). The router's own state in the round's session
# kept the net's old shapes, so the round has its database routed and judged here.
#
# Inputs: ADWA_BUILD, ADWA_ROUTE_FRESH_IN (the check database, without .odb) and
# ADWA_ROUTE_FRESH_OUT (the round's database, without .odb).
source flow/load.tcl
set fresh_in $::env(ADWA_ROUTE_FRESH_IN)
set fresh_out $::env(ADWA_ROUTE_FRESH_OUT)
read_db $build/$fresh_in.odb
set_layers
detailed_route -output_drc $build/reports/${fresh_out}_fresh_drc.rpt -droute_end_iter 12 -verbose 1
set drc_file [open $build/reports/${fresh_out}_fresh_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set antenna_nets [check_antennas -report_file $build/reports/${fresh_out}_fresh_antennas.txt]
write_db $build/${fresh_out}_fresh_check.odb
set opens [catch {exec openroad -exit -no_init -python scripts/check_routed.py $build/${fresh_out}_fresh_check.odb >@ stdout 2>@ stderr}]
puts "flow: a route in a session of its own leaves $violations route violations, $antenna_nets antenna nets, open pins [expr {$opens ? "found" : "none"}]"
if {$violations || $antenna_nets || $opens} {
  error "ECO left route violations, antennas or opens"
}
save_stage $fresh_out.odb
