# Adwa-ACQ functional ECO on a routed database

source flow/load.tcl

# Release the start cells of the last repair round, for the final stage
if {[info exists ::env(ADWA_ECO_RELEASE)]} {
  load_stage $::env(ADWA_ECO_RELEASE).odb
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  reset_opt_config -limit_sizing_area
  puts "flow: $released start cells released"
  save_stage 10_eco5.odb
  exit
}

set start_database $::env(ADWA_ECO_START)
set patched_netlist $::env(ADWA_ECO_NETLIST)
set prefix $::env(ADWA_ECO_PREFIX)
set substitutions {}
foreach pair $::env(ADWA_ECO_SUBSTITUTE) {
  lappend substitutions --substitute $pair
}
foreach path [list $start_database $patched_netlist] {
  if {![file exists $path]} {
    error "ECO input $path is missing"
  }
}
read_db $start_database
constrain_design
set_layers
set ::clock_tree_built 1
read_sdc constraints/adwa_acq_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/reports

# Write the start database's connectivity for the cone matcher
set start_cells [dict create]
set connectivity $build/10_eco_start.tsv
set out [open $connectivity w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]] \t]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation]]
  set fields [list cell [$inst getName] [$master getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend fields [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
  }
  puts $out [join $fields \t]
}
close $out
puts "flow: [dict size $start_cells] start cells written to $connectivity"

# Match the patched netlist's cones against the database
set patch $build/10_eco_patch.tsv
exec python3 scripts/eco_cones.py match --start $connectivity --patched $patched_netlist \
  --liberty $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --ignore-port {scan_out*} \
  --scan-flop sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --scan-flop sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
  --prefix $prefix {*}$substitutions --out $patch --report $build/reports/10_eco_cones.txt >@ stdout 2>@ stderr

# Remove the fill and start the incremental route, which follows every edit below
remove_fillers
global_route -start_incremental

# Nets whose pins change, for rerouting, and nets that lose a load, for the sweep
set touched [dict create]
set lost {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO patch names cell $name, which is not in the database"
  }
  return $inst
}

proc patch_net {kind name} {
  if {$kind eq "new"} {
    return [dict get $::new_nets $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO patch names net $name, which is not in the database"
  }
  return $net
}

# Move one pin to another net
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::lost [$old getName]
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Apply the patch: new cells and nets, their connections, then the changed sinks
set new_cells {}
set new_flops {}
set new_nets [dict create]
set tapped [dict create]
set clock_edits {}
set removed_flops {}
set sinks_moved 0
set handle [open $patch]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
foreach line $lines {
  set fields [split $line \t]
  set fields [lassign $fields action]
  switch $action {
    cell - flop {
      lassign $fields name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "ECO patch asks for master $master_name, which the library lacks"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend new_cells $inst
      if {$action eq "flop"} {
        lappend new_flops $inst
      }
    }
    net {
      dict set new_nets [lindex $fields 0] [odb::dbNet_create $block [lindex $fields 0]]
    }
    connect {
      lassign $fields name pin kind net_name
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO patch connects pin $pin, which cell $name lacks"
      }
      $iterm connect [patch_net $kind $net_name]
      touch [$iterm getNet]
      if {$kind eq "net"} {
        dict lappend tapped $net_name $iterm
      }
    }
    sink {
      lassign $fields name pin kind net_name
      move_pin [[find_inst $name] findITerm $pin] [patch_net $kind $net_name]
      incr sinks_moved
    }
    port {
      lassign $fields name kind net_name
      set bterm [$block findBTerm $name]
      set old [$bterm getNet]
      lappend lost [$old getName]
      touch $old
      $bterm disconnect
      $bterm connect [patch_net $kind $net_name]
      touch [$bterm getNet]
      incr sinks_moved
    }
    clock {
      lappend clock_edits $fields
    }
    remove {
      lappend removed_flops [find_inst [lindex $fields 0]]
    }
    default {
      error "ECO patch line not understood: $line"
    }
  }
}
puts "flow: [llength $new_cells] cells added ([llength $new_flops] registers), $sinks_moved sinks moved"

# Take each removed register out of its scan chain, then out of the design
set scan_enable [[$block findBTerm scan_enable] getNet]
foreach flop $removed_flops {
  set chain_in [[$flop findITerm SCD] getNet]
  set output [[$flop findITerm Q] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        move_pin $iterm $chain_in
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $chain_in
      touch $chain_in
    }
  }
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend lost [$net getName]
      touch $net
    }
  }
  puts "flow: register [$flop getName] removed"
  odb::dbInst_destroy $flop
}

# Sweep the cells left without a load, back through their cones
# Clock-tree cells, clock gates, registers and SRAMs stay. A tie cell goes only when it drives nothing.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match sg13g2_slgcp* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}

set swept {}
set pending $lost
while {[llength $pending]} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_load $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ![sweepable $driver]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend pending [$input getName]
        touch $input
      }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}
set report [open $build/reports/10_eco_swept.txt w]
puts $report [join [lsort $swept] "\n"]
close $report
puts "flow: [llength $swept] cells swept, listed in $build/reports/10_eco_swept.txt"

# Buffer the far loads of the start nets that lie within 5% of a capacitance or slew limit
# Release 1.1 signed off with these nets close to their limits at the slow corner:
# u_engine/cg1/enable_q at 299.3 fF and u_engine/fft/_3812_ at 294.4 fF against
# 300 fF, u_engine/rep/write_q at 290 fF, and the power and spectral nets ahead of
# value[0][26], value[0][16], lane_power[0][53] and quantized_first[11] at 2.37 to
# 2.43 ns against 2.51 ns. The flow's extraction reads enable_q under its 5% margin,
# and repair with that margin finds the others but leaves them as they are, so each
# gets a buf_4 beside its driver that takes the loads more than 20 um away.
set margin_drivers {
  {u_engine/cg1/enable_q$_DFF_PN0_ Q}
  {u_engine/rep/write_q$_DFF_PN0_ Q}
  {u_engine/fft/_3812_ X}
  {u_engine/power/_14586_ Y}
  {u_engine/power/_14729_ Y}
  {u_engine/power/_11303_ X}
  {u_engine/spectral/_11071_ Y}
}
set margin_distance [expr {20 * [$block getDbUnitsPerMicron]}]
set margin_buffers 0
foreach item $margin_drivers {
  lassign $item name pin
  set driver [[find_inst $name] findITerm $pin]
  set net [$driver getNet]
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    lassign [[$driver getInst] getLocation] x y
  }
  set far {}
  set all {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend all $iterm
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $margin_distance} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    set far $all
  }
  incr margin_buffers
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "${prefix}_margin_buffer_$margin_buffers"]
  set branch [odb::dbNet_create $block "${prefix}_margin_net_$margin_buffers"]
  foreach iterm $far {
    move_pin $iterm $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  touch $net
}
puts "flow: $margin_buffers start nets near a capacitance or slew limit buffered beside their driver"

# Place each new cell at the mean of the cells it connects, a few passes so that chains settle
proc neighbours_mean {inst placed} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lassign [$neighbour getLocation] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
set unplaced {}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    lappend unplaced $inst
  }
}
set patch_cells $unplaced
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set mean [neighbours_mean $inst $placed]
    if {![llength $mean]} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$mean
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells have no placed neighbour: [lmap inst $unplaced {$inst getName}]"
}

# Move the new cells again towards the mean of all their neighbours, new ones included
# The first placement sees only the cells placed before each one, so a chain of new
# logic between two distant units zigzags: release 1.3's first build placed the
# chain from the peak scan to the scheduler's marks over 600 um with 1x cells, and
# read -12.7 ns. Release 1.2 sets no passes and keeps its placement.
set relax_passes [expr {[info exists ::env(ADWA_ECO_RELAX)] ? $::env(ADWA_ECO_RELAX) : 0}]
for {set pass 0} {$pass < $relax_passes} {incr pass} {
  foreach inst $patch_cells {
    set mean [neighbours_mean $inst $placed]
    if {[llength $mean]} {
      $inst setLocation {*}$mean
    }
  }
}
if {$relax_passes} {
  puts "flow: [llength $patch_cells] new cells moved towards their neighbours in $relax_passes passes"
}

# The steps below read where the new cells lie: the buffers beside the start drivers, the
# split nets, the clock leaves and the scan order. With the global placer (release 1.3) they
# follow its placement, since placed before it the third build left far new loads of start
# nets unbuffered (0.19 to 0.42 pF on start nand2_1 and buf_2 drivers in run release_1_3_d).
set place_mode [expr {[info exists ::env(ADWA_ECO_PLACE)] ? $::env(ADWA_ECO_PLACE) : "mean"}]
set placed_steps {
# Give the new loads of each start net buffers beside its driver, unless they lie close to it
# A new load far from the driver lengthens a net that may lie on a critical path: the
# first trial added 0.39 ns to the sample loader's gate enable through one such pin.
# Each buffer takes at most six loads, and a net that would pass the fanout limit
# (set_max_fanout 8, antenna diodes counted) is buffered however close its loads are.
set tap_distance [expr {20 * [$block getDbUnitsPerMicron]}]
set max_fanout 8
set tap_group 6
set tap_buffers 0
set tapped_nets 0
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [expr {$found ? [list $x $y] : [[$iterm getInst] getLocation]}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

dict for {net_name loads} $tapped {
  set net [$block findNet $net_name]
  set driver_xy [driver_xy $net]
  if {![llength $driver_xy] || [$net getSigType] ne "SIGNAL"} continue
  lassign $driver_xy x y
  set far 0
  set by_distance {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance > $tap_distance} {
      set far 1
    }
    lappend by_distance [list $load_x $load_y $iterm]
  }
  if {!$far && [load_count $net] <= $max_fanout} continue
  incr tapped_nets
  set by_distance [lsort -integer -index 1 [lsort -integer -index 0 $by_distance]]
  for {set first 0} {$first < [llength $by_distance]} {incr first $tap_group} {
    incr tap_buffers
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "${prefix}_tap_buffer_$tap_buffers"]
    set branch [odb::dbNet_create $block "${prefix}_tap_net_$tap_buffers"]
    foreach item [lrange $by_distance $first [expr {$first + $tap_group - 1}]] {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
  }
}
puts "flow: $tapped_nets start nets give their new loads $tap_buffers buffers beside the driver"

# Split the start nets that the flow reads over the fanout limit with a copy of their buffer
# Release 1.1's last antenna repair left two buffered nets in the butterfly's
# multiplier fan-out with nine loads, diodes counted. Repair in the first ECO round
# then buffered them and cost the multiplier path 0.36 ns. A copy of the driving
# buffer on the same input takes the loads farthest from it.
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [load_count $net] <= $max_fanout} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![dict exists $start_cells [$driver getName]] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] x y
  set by_distance {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    lappend by_distance [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm]
  }
  set excess [expr {[load_count $net] - $max_fanout + 1}]
  incr split_nets
  set copy [odb::dbInst_create $block [$driver getMaster] "${prefix}_split_buffer_$split_nets"]
  set branch [odb::dbNet_create $block "${prefix}_split_net_$split_nets"]
  foreach item [lrange [lsort -integer -decreasing -index 0 $by_distance] 0 [expr {$excess - 1}]] {
    move_pin [lindex $item 1] $branch
  }
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm X] connect $branch
  touch [[$driver findITerm A] getNet]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend new_cells $copy
}
puts "flow: $split_nets start nets over the fanout limit split with a copy of their buffer"

# Clock each new or moved register from the nearest leaf of its gate's branch
proc leaf_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

foreach edit $clock_edits {
  set leaves [lassign $edit name pin]
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf_name $leaves {
    set leaf [$block findNet $leaf_name]
    if {$leaf eq "NULL"} {
      error "clock leaf $leaf_name is not in the database"
    }
    set distance [leaf_distance $leaf $x $y]
    if {$distance ne "" && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $leaf]
    }
  }
  move_pin [$inst findITerm $pin] [lindex $best 1]
  puts "flow: $name clocked from [[lindex $best 1] getName]"
}

# Stitch each new register into its neighbour's scan chain, after the nearest flop on its clock leaf
# Only a flop whose output already feeds a scan input qualifies, so that no chain gets a new tail.
foreach flop $new_flops {
  [$flop findITerm SCE] connect $scan_enable
  lassign [$flop getLocation] x y
  set best ""
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    set neighbour [$iterm getInst]
    if {$neighbour eq $flop || ![string match sg13g2_sdf* [[$neighbour getMaster] getName]]} continue
    set next ""
    foreach load [[[$neighbour findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        set next $load
      }
    }
    if {$next eq ""} continue
    lassign [$neighbour getLocation] neighbour_x neighbour_y
    set distance [expr {abs($neighbour_x - $x) + abs($neighbour_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $neighbour $next]
    }
  }
  if {$best eq ""} {
    error "no scan flop on the clock leaf of [$flop getName] to stitch it after"
  }
  lassign $best distance neighbour next
  [$flop findITerm SCD] connect [[$neighbour findITerm Q] getNet]
  move_pin $next [[$flop findITerm Q] getNet]
  touch [[$flop findITerm SCD] getNet]
  puts "flow: [$flop getName] stitched after [$neighbour getName]"
}

}
if {$place_mode ne "global"} {
  eval $placed_steps
}

# Legalize the new cells into free sites around the locked start cells
set locked 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}

# Place a large ECO's new cells by the global placer, the start cells fixed, and give its new
# logic cells twice the drive: the repair rounds hold sizing to the same area, and release
# 1.3's 1x cells drove nets of up to 0.36 pF with 4.7 ns slews between distant units
if {$place_mode eq "global"} {
  set upsized 0
  foreach inst $patch_cells {
    set master_name [[$inst getMaster] getName]
    if {[regsub {_1$} $master_name {_2} stronger] && [$db findMaster $stronger] ne "NULL" && [string match "${prefix}_cell_*" [$inst getName]]} {
      $inst swapMaster [$db findMaster $stronger]
      incr upsized
    }
  }
  global_placement -incremental -density 0.9 -pad_left 1 -pad_right 1 -skip_io
  puts "flow: $upsized new cells given twice the drive, new cells placed by the global placer"
  eval $placed_steps
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts "flow: $locked start cells locked during legalization, $moved moved"
if {$moved} {
  error "legalization moved $moved start cells"
}

# Size and buffer the new logic on placement parasitics before it is routed, start cells kept
# Release 1.3's third build (run release_1_3_c) routed the new cells as placed and read
# -7.54 ns: 1x and 2x cells drove 0.13 to 0.23 pF between the peak scan, the marks and
# the take register with slews of 1.7 to 2.9 ns, and the repair rounds, which hold
# sizing to the same area, could not upsize them. Here repair may size and buffer
# freely; every start cell that it resized gets its own master back, so that only new
# cells and buffers remain, and the legalizer moves only those. Release 1.2 skips it.
set size_new [expr {[info exists ::env(ADWA_ECO_SIZE_NEW)] && $::env(ADWA_ECO_SIZE_NEW)}]
if {$size_new} {
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  estimate_parasitics -placement
  report_worst_slack -max
  # Placement parasitics read the new nets light: run release_1_3_e's weakest new cells
  # drove 0.16 to 0.23 pF with 2 to 3 ns slews once routed, and its setup fell from
  # -2.51 ns here to -3.33 ns after routing. Repair here keeps wider margins.
  repair_design -max_wire_length $max_wire_length -cap_margin 20 -slew_margin 20
  repair_timing -setup -setup_margin 0.5 -repair_tns 100 -max_passes 100
  # Take out the chains of single-load repair buffers that repair_timing strung here
  # (about fifty buf_2 in a row ahead of the slot read data in run release_1_3_e);
  # start cells stay
  set chained [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || ![string match "*rebuffer*" $name]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {![dict exists $start_cells [$next getName]] && [string match "*rebuffer*" [$next getName]]} {
      dict set chained $name 1
      dict set chained [$next getName] 1
    }
  }
  if {[dict size $chained]} {
    remove_buffers {*}[dict keys $chained]
  }
  puts "flow: [dict size $chained] chained repair buffers among the new cells removed"
  repair_design -max_wire_length $max_wire_length -cap_margin 20 -slew_margin 20
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    set start_master [lindex [dict get $start_cells $name] 0]
    if {[[$inst getMaster] getName] ne $start_master} {
      $inst swapMaster [$db findMaster $start_master]
      incr restored
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
      incr moved
    }
    if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  if {$moved} {
    error "legalization after the new cells' repair moved $moved start cells"
  }
  estimate_parasitics -placement
  puts "flow: new cells sized and buffered on placement parasitics, $restored start cells given their master back"
  report_worst_slack -max
  report_tns
}

# Take the wires off every net whose pins changed, and route them again
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "flow: $rerouted nets rerouted"
global_route -end_incremental
detailed_route -output_drc $build/reports/10_eco_function_drc.rpt -droute_end_iter 12 -verbose 1

# Take up the nets around any violation left, and route them again, twice at most
source flow/route_violations.tcl
for {set attempt 1} {$attempt <= 2} {incr attempt} {
  set drc_file [open $build/reports/10_eco_function_drc.rpt]
  set left [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
  if {!$left} break
  global_route -start_incremental
  route_violation_nets $build/reports/10_eco_function_drc.rpt 3
  global_route -end_incremental
  detailed_route -output_drc $build/reports/10_eco_function_drc.rpt -droute_end_iter 12 -verbose 1
}

# Repair the antennas that the detailed route left, and route again
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  puts "flow: antenna round $round"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -output_drc $build/reports/10_eco_function_drc.rpt -droute_end_iter 12 -verbose 1
}

# Fill the rows again
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set antenna_nets [check_antennas -report_file $build/reports/10_eco_function_antennas.txt]

# Stop on a route violation, an antenna or an open pin left
set drc_file [open $build/reports/10_eco_function_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
write_db $build/10_eco_function_check.odb
source flow/reroute_opens.tcl
set opens [reroute_open_nets $build/10_eco_function_check.odb $build/reports/10_eco_function_drc.rpt]
if {$opens == 0} {
  set drc_file [open $build/reports/10_eco_function_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
  set antenna_nets [check_antennas -report_file $build/reports/10_eco_function_antennas.txt]
}
puts "flow: functional ECO leaves $violations route violations, $antenna_nets antenna nets, open pins [expr {$opens ? "found" : "none"}]"
if {$violations || $antenna_nets || $opens} {
  error "functional ECO left route violations, antennas or opens"
}

# Report the edit
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[lindex [dict get $start_cells $name] 0] ne [$master getName]} {
    incr resized
  }
}
set removed 0
dict for {name value} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "flow: functional ECO cells added $added, removed $removed, resized $resized, nets rerouted $rerouted"

# Lock the start cells for the repair rounds, whose legalization then moves only the cells they add
# A locked cell that repair upsizes overlaps its neighbour, and the round stops in
# check_placement (DPL-0033), so sizing is held to cells of no larger area. Marking
# the start cells dont_touch instead stops repair_design: it may then put no buffer
# in front of their pins (RSZ-3006).
set locked 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
set_opt_config -limit_sizing_area 1.0
puts "flow: $locked start cells locked for the repair rounds, sizing held to the same area"

save_stage 10_eco_function.odb
