# Adwa-ACQ detailed placement

source flow/load.tcl
load_stage 6_global_place.odb

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Report placed timing at the slow corner
estimate_parasitics -placement
set report $build/reports/7_detail_place_timing.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -format end > $report
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report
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

save_stage 7_detail_place.odb
write_def $build/7_detail_place.def
