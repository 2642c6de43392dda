# Floorplan faults for the floorplan check
# Each edit breaks one target that scripts/check_floorplan.py must report.

set block [ord::get_db_block]

# Turn the twiddle table so that its pins face south
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match */tw/* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# Move irq from the south edge to the north edge
set pin [lindex [[$block findBTerm irq] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [$box getDY]
odb::dbBox_destroy $box
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer $x0 [expr {$top - $height}] $x1 $top

# Cut chain 3 from its scan_out port
[$block findBTerm {scan_out[3]}] disconnect

# Widen the die by 48 um to the east
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 48000}] [$die yMax]]

# Give the power unit's fence a box 400 um further north, across the nc0 row, where the flow placed fences
set region [$block findRegion power_region]
if {$region ne "NULL"} {
  set box [lindex [$region getBoundaries] 0]
  set fence [list [$box xMin] [expr {[$box yMin] + 400000}] [$box xMax] [expr {[$box yMax] + 400000}]]
  odb::dbBox_destroy $box
  odb::dbBox_create $region {*}$fence
}
