# Move the new cells beside the violations that a second route left
# Round 1 of run release_1_3_i kept 14 shorts and spacings on Metal2 between two start
# nets at one spot after both the detailed route's iterations and a second route of the
# nets within 3 um: the pins there, new cells among them, left no legal access. Each
# cell within $window um of a violation that is not locked (the ECO's own cells; the
# start cells stay locked) gets $sites sites of padding on both sides and is legalized
# again, and the nets on it and on its neighbours are taken up. Returns the number of
# cells moved. Call it inside an incremental global route.
proc spread_violation_cells {drc_report window sites} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set boxes {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline -line {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {round(($x0 - $window) * $units)}] [expr {round(($y0 - $window) * $units)}] \
      [expr {round(($x1 + $window) * $units)}] [expr {round(($y1 + $window) * $units)}]]
  }
  set cells {}
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    foreach corners $boxes {
      lassign $corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend cells $inst
        dict set places [$inst getName] [$inst getLocation]
        break
      }
    }
  }
  if {![llength $cells]} {
    puts "flow: no cell of the ECO within $window um of the route violations to move"
    return 0
  }
  # The padding is set on the database objects: names with escaped brackets, passed to
  # set_placement_padding -instances as a Tcl list, reached its lookup with their escapes
  # doubled and stopped the third try of run release_1_3_l (STA-0127)
  foreach inst $cells {
    dpl::set_padding_inst $inst $sites $sites
  }
  detailed_placement
  foreach inst $cells {
    dpl::set_padding_inst $inst 0 0
  }
  set moved 0
  set nets [dict create]
  foreach inst $cells {
    if {[$inst getLocation] eq [dict get $places [$inst getName]]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "flow: [llength $cells] new cells within $window um of the route violations padded by $sites sites, $moved moved, [dict size $nets] nets taken up"
  return $moved
}
