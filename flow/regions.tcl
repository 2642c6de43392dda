# Placement regions by unit

# Each large unit is fenced into the band that its data flow calls for. The
# bands are taken from the SRAM rows and the read-capture strips that
# flow/floorplan.tcl placed, so they follow the macros if those move.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 10.0
set strip [expr {4 * 3.78}]
set core [$block getCoreArea]

proc macro_box {wrapper} {
  set box [[find_macro $wrapper] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Take the band edges from the macros, in um
# A channel of four rows is left free along every strip for the wrappers' own
# logic and for repair buffers. Without it 164 buffers on nc1's read data found
# no legal site within 100 rows.
set channel [expr {4 * 3.78}]
set gap [expr {$halo + $strip + $channel}]
lassign [macro_box ws0] west_x0 ws_y0 west_x1 -
lassign [macro_box cg0] - cg_y0 - cg_y1
lassign [macro_box ws1] east_x0 - east_x1 -
lassign [macro_box nc0] - nc0_y0 - -
lassign [macro_box nc1] - - - nc1_y1
lassign [macro_box rep] - rep_y0 - -
set west_x0 [expr {$west_x0 / double($dbu)}]
set west_x1 [expr {$west_x1 / double($dbu) + $halo}]
set east_x0 [expr {$east_x0 / double($dbu) - $halo}]
set east_x1 [expr {$east_x1 / double($dbu)}]
set band_a_y0 [expr {$cg_y1 / double($dbu) + $gap}]
set band_a_y1 [expr {$ws_y0 / double($dbu) - $gap}]
set band_b_y0 [expr {$nc1_y1 / double($dbu) + $gap}]
set band_b_y1 [expr {$nc0_y0 / double($dbu) - $gap}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre [expr {($west_x1 + $east_x0) / 2}]

# Split the south part of the centre column
# The scheduler takes the west column below rep and the west third of the
# centre column. The result port sits over the south pins east of it, and the
# power unit runs from the column's east half to the nc0 and nc1 pin edges.
set scheduler_x1 [expr {$west_x1 + 245.0}]
set power_x0 [expr {$centre - 100.0}]

# Give the sample loader the top of band A in the centre column as well
# Above band A alone it filled 72% of its fence once padded.
set samples_y0 [expr {$band_a_y1 - 55.0}]

# Region boxes: unit, hierarchy pattern, box in um
set unit_regions [list \
  [list fft_region      {u_engine/fft/*}     $west_x0 $band_a_y0 $east_x1 $samples_y0] \
  [list samples_region  {u_engine/samples/*} $west_x1 $samples_y0 $east_x0 $core_y1] \
  [list power_region    {u_engine/power/*}   $power_x0 $band_b_y0 $east_x1 $band_b_y1] \
  [list result_region   {u_result_port/*}    $scheduler_x1 $core_y0 $east_x0 $band_b_y0] \
  [list scheduler_region {u_scheduler/*}     $west_x0 $core_y0 $scheduler_x1 [expr {$rep_y0 / double($dbu) - $gap}]] \
]

# Snap a box edge inward to the site and row grid of the core
# Detailed placement gives up every site that a region edge cuts.
proc snap {value pitch origin rounding} {
  set step [expr {round($pitch * $::dbu)}]
  set sites [tcl::mathfunc::$rounding [expr {($value * $::dbu - $origin) / double($step)}]]
  expr {$origin + int($sites) * $step}
}

# Create each fence and put the unit's cells in it
# A cell that is already in a read-capture strip stays there. The fullest
# fence, with the placer's padding of one site a side, sets the density.
set fence_fill 0.0
foreach entry $unit_regions {
  lassign $entry name pattern x0 y0 x1 y1
  set box [list [snap $x0 0.48 [$core xMin] ceil] [snap $y0 3.78 [$core yMin] ceil] \
    [snap $x1 0.48 [$core xMin] floor] [snap $y1 3.78 [$core yMin] floor]]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  set kept 0
  set area 0.0
  set padded 0.0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {[$inst getGroup] ne "NULL"} {
      incr kept
      continue
    }
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set padded [expr {$padded + ([$master getWidth] / double($dbu) + 2 * 0.48) * [$master getHeight] / double($dbu)}]
    incr count
  }
  lassign $box bx0 by0 bx1 by1
  set box_area [expr {double($bx1 - $bx0) * ($by1 - $by0) / $dbu / $dbu}]
  set fence_fill [expr {max($fence_fill, $padded / $box_area)}]
  puts [format "flow: %s %.2f %.2f %.2f %.2f um, %d cells of %.0f um2 (%.0f%%, %.0f%% padded), %d left in strips" \
    $name [expr {$bx0 / double($dbu)}] [expr {$by0 / double($dbu)}] [expr {$bx1 / double($dbu)}] \
    [expr {$by1 / double($dbu)}] $count $area [expr {100 * $area / $box_area}] \
    [expr {100 * $padded / $box_area}] $kept]
}

# Join new cells to the fence that they stand in
# Repair buffers join no group, and detailed placement keeps every cell outside
# a group out of its region, so a buffer that repair put inside a fence would
# be pushed to the fence's edge. Port buffers stand on the die edge outside
# the core, so each location is first brought into the core; 37 of them found
# no legal site when they were left out. Call this ahead of detailed placement.
proc join_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "flow: $joined new cells joined the fences they stand in"
}

# Lift the read-capture strips for global placement
# Each strip settles within a few hundred iterations, long before the fences
# do, and the placer then takes the growing wirelength for divergence of the
# strip (GPL-0307). The strips come back after placement with the same boxes
# and registers, and each register moves into its strip.
set lifted_strips {}
foreach region [$block getRegions] {
  if {![string match *_capture [$region getName]]} continue
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lappend members $inst
    }
    odb::dbGroup_destroy $group
  }
  lappend lifted_strips [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
  odb::dbRegion_destroy $region
}
puts "flow: [llength $lifted_strips] read-capture strips lifted for global placement"

proc restore_strips {} {
  set block [ord::get_db_block]
  foreach strip $::lifted_strips {
    lassign $strip name x0 y0 x1 y1 members
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set x [expr {min(max($x, $x0), $x1 - $width)}]
      set y [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
    }
  }
  puts "flow: [llength $::lifted_strips] read-capture strips restored"
}
