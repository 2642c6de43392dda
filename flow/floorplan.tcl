# Adwa-ACQ floorplan and macros

source flow/load.tcl

# Read the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_views/lef/$sram.lef
}
read_verilog $build/1_synth.v
link_design adwa_acq
constrain_design
set block [ord::get_db_block]

# Give each tie cell few loads, then drop the buffers that ABC left
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# Count logic cells by unit, buffers and ties apart
set report [open $build/reports/2_cells_by_unit.txt w]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {_(buf|tiehi|tielo)} [$master getName]]} continue
  set path [split [$inst getName] /]
  set unit [join [lrange $path 0 [expr {[lindex $path 0] eq "u_engine" ? 1 : 0}]] /]
  if {[llength $path] == 1 || ([lindex $path 0] eq "u_engine" && [llength $path] == 2)} {
    set unit "[join [lrange $path 0 end-1] /] (glue)"
  }
  dict incr counts $unit
}
set total 0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-40s %7d" $unit [dict get $counts $unit]]
  incr total [dict get $counts $unit]
}
puts $report [format "%-40s %7d" total $total]
close $report
puts "flow: $total logic cells, buffers and ties apart"

# Take the outline fixed at RTL freeze
# It was sized once from the frozen netlist (54% starting utilization, 1.5 to 1);
# the specification derives it, and the floorplan check holds the die to it.
set site_width 0.48
set row_height 3.78
set margin_x [expr {42 * $site_width}]
set margin_y [expr {6 * $row_height}]
set core_width 2404.32
set core_height 1602.72
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "flow: core %.2f x %.2f um, %.1f%% utilized" $core_width $core_height \
  [expr {100.0 * $area / $core_width / $core_height}]]

# Put tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layers

proc place_sram {wrapper x y orientation} {
  set inst [find_macro $wrapper]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu / 10) * 10}] [expr {round($y * $::dbu / 10) * 10}]
  $inst setPlacementStatus FIRM
  return $inst
}

# Place the SRAMs in four rows along the west and east edges, pins toward the logic bands
# Rows 2 and 3 stand back to back around the capture corridor.
set sram_width 784.48
set sram_height 191.34
set corridor 160.0
set west $core_x0
set east [expr {$core_x1 - $sram_width}]
set middle [expr {$core_y0 + $core_height / 2}]
set row1 [expr {$core_y1 - $sram_height}]
set row2 [expr {$middle + $corridor / 2}]
set row3 [expr {$middle - $corridor / 2 - $sram_height}]
set row4 $core_y0
place_sram ws0 $west $row1 R0
place_sram ws1 $east $row1 R0
place_sram cg0 $west $row2 MX
place_sram cg1 $east $row2 MX
place_sram rep $west $row3 R0
place_sram nc0 $east $row3 R0
place_sram nc1 $east $row4 MX

# Place the twiddle table in the centre column, level with row 2 and facing the FFT logic
set twiddle [find_macro tw]
set twiddle_width [expr {double([[$twiddle getMaster] getWidth]) / $dbu}]
set twiddle_height [expr {double([[$twiddle getMaster] getHeight]) / $dbu}]
place_sram tw [expr {$core_x0 + ($core_width - $twiddle_width) / 2}] \
  [expr {$row2 + $sram_height - $twiddle_height}] MX

# Keep cells out of a halo round every SRAM
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Fence each read-capture register into a strip along its SRAM's pin edge
# The registers are the first ones that the A_DOUT pins reach.
set strip [expr {4 * $row_height}]
foreach wrapper {ws0 ws1 cg0 cg1 rep nc0 nc1 tw} {
  set inst [find_macro $wrapper]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] + round($halo * $dbu)}]
    set y1 [expr {$y0 + round($strip * $dbu)}]
  } else {
    set y1 [expr {[$box yMin] - round($halo * $dbu)}]
    set y0 [expr {$y1 - round($strip * $dbu)}]
  }
  set name ${wrapper}_capture
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region $name]
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set count 0
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    $group addInst [sta::sta_to_db_inst [$pin instance]]
    incr count
  }
  puts "flow: [$inst getName] [$inst getOrient], $count read-capture registers in $name"
}

save_stage 2_floorplan.odb
