# Adwa-ACQ timing ECO on the routed database
# Four rounds: the first on the detailed route's parasitics, each later one on
# those of the round before. The first ECO of run closure_balanced repaired
# setup to -0.014 ns on its estimates, with the changed nets timed on global
# routes, and its result read -0.475 ns once extracted: a buf_2 that repair
# added drove 0.40 pF. The second round read -0.03 ns extracted, the third
# +0.25 ns with one output at 304.9 fF against 300 at sign-off, which the flow's
# extraction read under the limit. Design repair therefore keeps 5% of margin
# to the capacitance and slew limits; the fourth round so made cleared it.
# Setup is repaired with 0.1 ns of margin: without it, run release_1_1_a
# ended at +0.077 ns, under release 1.0's +0.128 ns.

source flow/load.tcl
set eco_in [expr {[info exists ::env(ADWA_ECO_IN)] ? $::env(ADWA_ECO_IN) : "10_detail_route"}]
set eco_out [expr {[info exists ::env(ADWA_ECO_OUT)] ? $::env(ADWA_ECO_OUT) : "10_eco"}]
# Names of the cells and nets each round adds begin with its tag, which a functional
# ECO's prefix replaces so that release 1.3's rounds don't reuse release 1.2's names
set eco_tag [string map {10_ ""} $eco_out]
if {[info exists ::env(ADWA_ECO_PREFIX)] && [string match eco_* $eco_tag]} {
  set eco_tag $::env(ADWA_ECO_PREFIX)[string range $eco_tag 3 end]
}
load_stage $eco_in.odb
set ::clock_tree_built 1
read_sdc constraints/adwa_acq_func.sdc
set block [ord::get_db_block]

# Time the routed wires at each corner's scale
read_corner_spef $build/$eco_in.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, capacitance, setup and hold on the extracted parasitics
remove_fillers
global_route -start_incremental

# Buffer a functional ECO's new long nets before anything else reads their slews
# Release 1.3's new nets joined the scheduler and the peak scan unbuffered, and their
# slews put 140 gate enables and 246 weak drivers out of reach, after which
# repair_design stopped in the timer (run release_1_3_a, first try of round 1).
# Release 1.3 keeps 7% of capacitance margin: run release_1_3_j read 286.6 fF at sign-off
# on a start net of the FFT (u_engine/fft/_3810_/X) after rounds with 5%, against 285 for
# its 5% target.
set cap_margin [expr {[info exists ::env(ADWA_ECO_CAP_MARGIN)] ? $::env(ADWA_ECO_CAP_MARGIN) : 5}]
if {[info exists ::env(ADWA_ECO_DESIGN_FIRST)] && $::env(ADWA_ECO_DESIGN_FIRST)} {
  estimate_parasitics -placement
  repair_design -max_wire_length $max_wire_length -cap_margin $cap_margin -slew_margin 5
  read_corner_spef $build/$eco_in.spef
  report_worst_slack -max
}
set size_new [expr {[info exists ::env(ADWA_ECO_SIZE_NEW)] && $::env(ADWA_ECO_SIZE_NEW)}]
set size_up [expr {[info exists ::env(ADWA_ECO_SIZE_UP)] && $::env(ADWA_ECO_SIZE_UP)}]
set clock_leaf_nets [dict create]
if {$size_new} {
  source flow/clock_leaves.tcl
}
# With ECO_SIZE_UP = 1 the rounds may size cells up: after round 2 of run release_1_3_j, a
# new nor2_2 drove 0.124 pF at 0.82 ns of slew on the worst path, held by the functional
# stage's limit to cells of the same area. A locked start cell made wider is given its
# master back below where it overlaps another. Round 1 of run release_1_3_l, so made,
# sized 89 new cells up and widened 70 start cells, and left 31 route violations in the
# sequencer's corner, where new and start cells fill 90 to 100% of the rows. Without it
# (ECO_SIZE_UP = 0), round 1 of run release_1_3_m repaired to -0.630 ns on its estimates
# with 377 buffers, against +0.040 ns with sizing in run release_1_3_n; release 1.3
# sizes up, and its route violations are met below.
if {$size_up} {
  reset_opt_config -limit_sizing_area
}
source flow/clock_slew.tcl
source flow/gate_skew.tcl
source flow/weak_drivers.tcl
repair_design -max_wire_length $max_wire_length -cap_margin $cap_margin -slew_margin 5
# Release 1.3's rounds keep every buffer. Rounds of runs release_1_3_d and _e stopped
# in the global router at repair_timing's first move (GRT-0703, no route segment at a
# pin position), and buffer removal, which merges two routed nets, is the first move
# of its sequence; that it caused them is a reading of the log, not a proof.
if {$size_new} {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 200 -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 200
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
source flow/port_hold.tcl
source flow/long_nets.tcl
# A locked start cell that repair made wider can overlap its neighbour, and legalization
# then stops (DPL-0033: round 1 of run release_1_3_e made a buf_4 a buf_8), so each
# such cell that overlaps another gets its master back first
set widened {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "LOCKED" || ![dict exists $before $name]} continue
  set round_master [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
  if {[[$inst getMaster] getWidth] > [$round_master getWidth]} {
    lappend widened [list $inst $round_master]
  }
}
set restored 0
if {[llength $widened]} {
  set boxes {}
  foreach item $widened {
    set box [[lindex $item 0] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set overlapping [dict create]
  foreach other [$block getInsts] {
    set box [$other getBBox]
    foreach item $widened corners $boxes {
      lassign $corners x0 y0 x1 y1
      if {$other ne [lindex $item 0] && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        dict set overlapping [[lindex $item 0] getName] $item
      }
    }
  }
  dict for {name item} $overlapping {
    [lindex $item 0] swapMaster [lindex $item 1]
    incr restored
  }
}
puts "flow: [llength $widened] locked start cells made wider by repair, $restored overlapping others given their master back"
detailed_placement
check_placement -verbose

# Take the wires off every net whose cells changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $clock_leaf_nets {
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flow: [dict size $touched] nets rerouted"
global_route -end_incremental

# Take out chains of new repair buffers, outside the incremental route
# Round 1 of run release_1_3_h strung up to 37 rebuffer cells in a row, each new one
# between the driver and the one before, on a start net into the scheduler's slot read
# data: its worst path read -0.947 ns with 4.5 ns in the chain. With its 219 chained new
# buffers taken out and their nets routed again, the same database read -0.37 ns on
# global routes (a trial outside make). remove_buffers inside the incremental route
# stopped in the global router (GRT-0703), so the chains go after it, and the nets that
# they leave are routed in a second incremental pass.
if {$size_new} {
  set chained [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" || ![string match "*rebuffer*" [$inst getName]]} continue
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
    if {[$next getPlacementStatus] ne "LOCKED" && [string match "*rebuffer*" [$next getName]] &&
        [[$next getMaster] getName] eq [[$inst getMaster] getName]} {
      foreach cell [list $inst $next] {
        dict set chained [$cell getName] [list [[[$cell findITerm A] getNet] getName] [[[$cell findITerm X] getNet] getName]]
      }
    }
  }
  puts "flow: [dict size $chained] chained new repair buffers removed"
  if {[dict size $chained]} {
    remove_buffers {*}[dict keys $chained]
    global_route -start_incremental
    set marked 0
    # Whichever of a buffer's two nets survives its removal is marked
    foreach name [lsort -unique [concat {*}[dict values $chained]]] {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr marked
    }
    puts "flow: $marked nets left by the chains routed again"
    global_route -end_incremental
  }
}

# Route the changed nets
detailed_route -output_drc $build/reports/${eco_out}_drc.rpt -droute_end_iter 12 -verbose 1

# Take up the nets around any violation left, and route them again, three times at most;
# the first time, the ECO's cells beside a violation against a supply net are moved from
# under the supply stripes, and from the second time, the ECO's cells beside the
# violations are padded and legalized again first (the start cells stay locked through
# the rounds)
source flow/route_violations.tcl
source flow/spread_violations.tcl
# A set of violations that an attempt left as it found them ends the attempts: the round's
# database then goes to a route in a session of its own (below)
set last_boxes ""
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set drc_file [open $build/reports/${eco_out}_drc.rpt]
  set drc_text [read $drc_file]
  close $drc_file
  set left [regexp -all -line {^\s*violation type} $drc_text]
  if {!$left} break
  set boxes [lsort [regexp -all -inline -line {bbox = .*$} $drc_text]]
  if {$boxes eq $last_boxes} {
    puts "flow: the $left route violations left stand as the attempt before found them"
    break
  }
  set last_boxes $boxes
  global_route -start_incremental
  if {$attempt > 1} {
    spread_violation_cells $build/reports/${eco_out}_drc.rpt [expr {3 * ($attempt - 1)}] [expr {2 * ($attempt - 1)}]
  } else {
    spread_violation_cells $build/reports/${eco_out}_drc.rpt 3 0 1
  }
  route_violation_nets $build/reports/${eco_out}_drc.rpt 3
  global_route -end_incremental
  detailed_route -output_drc $build/reports/${eco_out}_drc.rpt -droute_end_iter 12 -verbose 1
}

# Repair the antennas that the detailed route left, and route again
# The diodes are placed by the repair itself. A detailed placement here moved
# routed cells and diodes off their wires and left opens.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  puts "flow: antenna round $round"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -output_drc $build/reports/${eco_out}_drc.rpt -droute_end_iter 12 -verbose 1
}

# Fill the rows again
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set antenna_nets [check_antennas -report_file $build/reports/${eco_out}_antennas.txt]

# Stop on a route violation, an antenna or an open pin left
set drc_file [open $build/reports/${eco_out}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
write_db $build/${eco_out}_check.odb
set opens [catch {exec openroad -exit -no_init -python scripts/check_routed.py $build/${eco_out}_check.odb >@ stdout 2>@ stderr}]
puts "flow: ECO leaves $violations route violations, $antenna_nets antenna nets, open pins [expr {$opens ? "found" : "none"}]"
# Route violations left are routed and judged again in a session of its own, which saves
# the round (flow/route_fresh.tcl); antennas and opens stop the round here
if {$violations && !$antenna_nets && !$opens} {
  exec env ADWA_ROUTE_FRESH_IN=${eco_out}_check ADWA_ROUTE_FRESH_OUT=$eco_out \
    openroad -exit -no_init -threads [ord::thread_count] -log $build/logs/${eco_out}_fresh.log flow/route_fresh.tcl >@ stdout 2>@ stderr
  exit
}
if {$violations || $antenna_nets || $opens} {
  error "ECO left route violations, antennas or opens"
}

save_stage $eco_out.odb
