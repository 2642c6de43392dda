# Move the new cells beside the violations that a route left
# Round 1 of run release_1_3_i kept 14 shorts and spacings on Metal2 between two start
# nets at one spot after both the detailed route's iterations and a second route of the
# nets within 3 um: the pins there, new cells among them, left no legal access. Each
# cell within $window um of a violation that is not locked (the ECO's own cells; the
# start cells stay locked) gets $sites sites of padding on both sides and is legalized
# again, and the nets on it and on its neighbours are taken up. Returns the number of
# cells moved. Call it inside an incremental global route.
#
# A violation against a supply net is met by moving the ECO's cells near it out from
# under the power stripes first, from the first route of violations left. Round 1 of
# runs release_1_3_m and _n kept a Metal2 short between VSS and a functional-stage net
# (eco2_net_1028) through all three routes: its driver, a new nor2b_2, lies under a VSS
# stripe of TopMetal1 (x 685.96 to 689.96 um), whose via stacks fill Metal2 to Metal5 at
# every rail, and padding it by 2 and 4 sites left it there. Such a cell goes to the
# nearest free place in its row clear of the stripes.
# The free place nearest to a cell, in its own row or within two rows of it, on the site
# grid, clear of every other cell and of the supply stripes, within 60 um: a list of x, y
# and the row's orientation, empty if there is none. Legalization put cells moved only to
# a stripe's edge back in the place that they had left.
proc free_site {block inst bands row_x site_width} {
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set reach [expr {60 * [$block getDbUnitsPerMicron]}]
  set start [expr {$row_x + int(round(double([$box xMin] - $row_x) / $site_width)) * $site_width}]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - [$box yMin]) > 2 * $height + 10 || [$row_box yMax] - [$row_box yMin] != $height} continue
    set y0 [$row_box yMin]
    set y1 [$row_box yMax]
    set taken $bands
    foreach other [$block getInsts] {
      if {$other eq $inst || [$other getPlacementStatus] eq "NONE" || [[$other getMaster] isFiller]} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] >= $y1 || [$other_box yMax] <= $y0} continue
      if {[$other_box xMax] < [$box xMin] - $reach - $width || [$other_box xMin] > [$box xMax] + $reach} continue
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
    set dy [expr {abs($y0 - [$box yMin])}]
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
      if {$best ne "" && $step * $site_width + $dy >= [lindex $best 0]} break
      set found ""
      foreach x [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
        set free 1
        foreach range $taken {
          lassign $range x0 x1
          if {$x < $x1 && $x + $width > $x0} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $x
          break
        }
      }
      if {$found ne ""} {
        set best [list [expr {$step * $site_width + $dy}] $found $y0 [$row getOrient]]
        break
      }
    }
  }
  return [lrange $best 1 end]
}

proc spread_violation_cells {drc_report window sites {power_only 0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set boxes {}
  set power_boxes {}
  set power_nets [dict create]
  foreach {all sources x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set corners [list [expr {round(($x0 - $window) * $units)}] [expr {round(($y0 - $window) * $units)}] \
      [expr {round(($x1 + $window) * $units)}] [expr {round(($y1 + $window) * $units)}]]
    lappend boxes $corners
    set signal_nets {}
    set power 0
    foreach {word name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      if {[$net getSigType] in {POWER GROUND}} {
        set power 1
      } else {
        lappend signal_nets $net
      }
    }
    if {$power} {
      lappend power_boxes $corners
      foreach net $signal_nets {
        dict set power_nets [$net getName] 1
      }
    }
  }
  if {$power_only} {
    set boxes $power_boxes
  }
  # The supply stripes on the top routing layer of the grid, as x ranges
  set bands {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
        if {[$shape getDY] > [$shape getDX]} {
          lappend bands [list [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
  # Sites of the rows, so that a moved cell lies wholly beside the stripe
  set row [lindex [$block getRows] 0]
  set row_x [lindex [$row getOrigin] 0]
  set site_width [[$row getSite] getWidth]
  set cells {}
  set places [dict create]
  set shifted 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    # A cell on the signal net of a violation against a supply net counts wherever it lies:
    # in the third try of release_1_3_n the short stayed after the net's driver had moved,
    # at its load, which lay under the same stripe 11 um away
    set on_power_net 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $power_nets [$net getName]]} {
        set on_power_net 1
        break
      }
    }
    set chosen $on_power_net
    foreach corners $boxes {
      lassign $corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set chosen 1
        break
      }
    }
    if {!$chosen} continue
    lappend cells $inst
    dict set places [$inst getName] [$inst getLocation]
    set near_power $on_power_net
    foreach corners $power_boxes {
      lassign $corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set near_power 1
        break
      }
    }
    if {$near_power} {
      foreach band $bands {
        lassign $band band_x0 band_x1
        if {[$box xMin] >= $band_x1 || [$box xMax] <= $band_x0} continue
        set spot [free_site $block $inst $bands $row_x $site_width]
        if {$spot ne ""} {
          lassign $spot x y orient
          $inst setOrient $orient
          $inst setLocation $x $y
          incr shifted
        }
        break
      }
    }
  }
  if {![llength $cells]} {
    puts "flow: no cell of the ECO within $window um of the route violations to move"
    return 0
  }
  puts "flow: [llength $cells] new cells within $window um of the route violations, $shifted of them moved from under a supply stripe"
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
