# Adwa-ACQ global route

source flow/load.tcl
load_stage 8_clock_tree.odb
set ::clock_tree_built 1
read_sdc constraints/adwa_acq_func.sdc

# Route the clock nets first, then the signals
set_route_adjustments

# Reserve more of Metal2 and Metal3 over the middle of the scheduler
# Its slot table is the densest logic in the block, and the first detailed route
# left nearly all of its shorts there on Metal2 and Metal3, while Metal4 stayed
# under a fifth used. The box holds the middle half of the scheduler's cells in
# each direction.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match "u_scheduler/*" [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $xs]
set region {}
foreach values [list $xs $ys] fraction {0.25 0.25} {
  lappend region [expr {[lindex $values [expr {int($count * $fraction)}]] / double($dbu)}]
}
foreach values [list $xs $ys] fraction {0.75 0.75} {
  lappend region [expr {[lindex $values [expr {int($count * $fraction)}]] / double($dbu)}]
}
puts [format "flow: scheduler region %.1f %.1f %.1f %.1f um, %d cells" {*}$region $count]
set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.6
set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.45
global_route -congestion_iterations 100 -critical_nets_percentage 10 \
  -congestion_report_file $build/reports/9_congestion.rpt -guide_file $build/9_global_route.guide
estimate_parasitics -global_routing

# Repair what the routed wires changed
# Setup repair can merge loads past the fanout limit (a spectral-unit select drove
# 33 loads here), and the ECO's repair then split it into a chain of six buf_2
# that cost 2 ns on the worst path of run closure_merged_rtl. Design repair runs
# again after setup repair, and setup repair once more on what it built.
repair_design -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100 -max_passes 100
repair_design -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100 -max_passes 50
if {[remove_buffer_chains]} {
  repair_timing -setup -repair_tns 100 -max_passes 50 -skip_buffering
}
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/9_congestion_after_repair.rpt

# Protect long wires into gates with diodes
check_antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $build/reports/9_antennas.txt

estimate_parasitics -global_routing
foreach clock {compute_clk fabric_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    puts [format "flow: %s worst setup slack %.3f ns" $clock [get_property [lindex $paths 0] slack]]
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
set report $build/reports/9_global_route_timing.txt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report

save_stage 9_global_route.odb
