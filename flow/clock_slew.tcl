# Stronger drivers for clock nets whose register pins switch slowly
#
# Sign-off holds every register clock pin to 150 ps of slew at the typical
# corner, which the flow does not load. On the first ECO round of run
# closure_balanced the worst pin read 150.8 ps there and 207.6 ps at the slow
# corner, so the flow holds clock pins to 180 ps at the slow corner: the buffer
# that drives a slower one goes up a size, to buf_16 at most.

set clock_slew_limit 0.18e-9
set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_drivers [dict create]
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[$vertex slew rise max] <= $clock_slew_limit && [$vertex slew fall max] <= $clock_slew_limit} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set upsized 0
dict for {name inst} $clock_drivers {
  set index [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
  if {$index < 0 || $index == [llength $clock_sizes] - 1} {
    puts "flow: clock driver $name ([[$inst getMaster] getName]) cannot go up a size"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$index + 1}]]]
  incr upsized
}
puts "flow: $upsized clock drivers of pins over [expr {$clock_slew_limit * 1e12}] ps at the slow corner up a size"
