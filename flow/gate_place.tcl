# Clock gates beside the registers they clock

# Move each clock gate to the centre of the pins on its gated clock
# Placement puts a gate beside its enable logic, up to 1.2 mm from its registers,
# and the gate comes in one weak size. Three passes let a unit's gate follow the
# register-group gates it feeds once they have moved.
proc gated_clock_net {gate} {
  foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getName] eq "GCLK"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}

for {set pass 1} {$pass <= 3} {incr pass} {
  set moved 0.0
  foreach gate $gates {
    set net [gated_clock_net $gate]
    if {$net eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
    if {$sinks == 0} continue
    lassign [$gate getLocation] old_x old_y
    set new_x [expr {round($sum_x / $sinks - [[$gate getMaster] getWidth] / 2)}]
    set new_y [expr {round($sum_y / $sinks - [[$gate getMaster] getHeight] / 2)}]
    $gate setLocation $new_x $new_y
    $gate setPlacementStatus PLACED
    set moved [expr {$moved + abs($new_x - $old_x) + abs($new_y - $old_y)}]
  }
  puts [format "flow: clock gates pass %d, %d gates moved %.0f um in all" $pass [llength $gates] \
    [expr {$moved / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
