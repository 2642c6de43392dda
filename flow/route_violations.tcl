# Route again the nets around the violations that a detailed route leaves
# Round 1 of run release_1_3_g left six violations after the detailed route's 12
# iterations: two new nets shorted on Metal2 to the VSS via stack under a TopMetal1
# strap, beside a new cell, and two sequencer nets shorted and too close. The
# router's own iterations keep the wires of every net that they don't reroute; here
# each net named in a violation, and each signal net with a pin on a cell within
# $window um of one, loses its wires and is marked for the incremental global route,
# so that both routes start those nets afresh. Returns the number of nets taken up.
proc route_violation_nets {drc_report window} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set names [dict create]
  set boxes {}
  foreach {all srcs x0 y0 x1 y1} [regexp -all -inline -line \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    foreach {whole name} [regexp -all -inline {net:(\S+)} $srcs] {
      dict set names $name 1
    }
    lappend boxes [list [expr {round(($x0 - $window) * $units)}] [expr {round(($y0 - $window) * $units)}] \
      [expr {round(($x1 + $window) * $units)}] [expr {round(($y1 + $window) * $units)}]]
  }
  if {[regexp -all -line {^\s*violation type} $text] != [llength $boxes]} {
    error "the route violation report $drc_report has a violation without sources or a box"
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach corners $boxes {
      lassign $corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL"} {
            dict set names [$net getName] 1
          }
        }
        break
      }
    }
  }
  set count 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of a route violation is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  puts "flow: [llength $boxes] route violations, $count nets within $window um taken up and routed again"
  return $count
}
