# Give the ECO's new registers clock leaves within the fanout limit and within reach
#
# The functional stage clocks each new register from the leaf of its gate's branch
# with the nearest sink, and a register already moved there counts as a sink, so
# release 1.3's 53 new registers of run release_1_3_f all joined one buf_4 leaf:
# 59 sinks over 1.3 mm and 1.39 ns of clock slew. Moved to the leaf of their gate
# whose driver lay nearest and which had room (rounds of run release_1_3_h), they
# landed up to 1 mm from their leaf drivers, since every leaf near them was full:
# 110 clock pins read 352 ps of slew at the typical corner against 150 at sign-off,
# and the scheduler's drain pipe, which the placer strung from the sample loader to
# the scheduler, hung 1,040 um from its driver.
#
# Each leaf keeps its start registers. Its new ones, farthest first, stay while they
# lie within the reach of its driver and the leaf is within the fanout limit; each
# other one goes, in this order of preference, to
# - the nearest leaf of its gate within reach that has room (leaves made here too);
# - a copy of its clock gate (same master and enables) at the register, clocked from
#   the nearest net with room of the ungated tree above the gate, where no leaf of
#   the gate's tree lies within twice the reach (the drain pipe's first stages), with
#   a leaf buffer of its own behind it;
# - a new leaf buffer at the register, a sibling of a start leaf: on the input net of
#   a leaf driver of its gate's tree that has room, the one whose driver lies nearest.
# A new leaf first hung on the nearest net with room, a leaf net among them, put one
# buffer more in front of its registers: in round 2 of run release_1_3_j a new waiting
# mark's clock came 0.84 ns after its capture register's, and it launched the worst
# path (-0.287 ns, flow extraction).
# The nets that change lose their wires and are routed again by the round.

set clock_fanout_limit 8
# A copy of a clock gate drives its registers through a leaf buffer of its own: in run
# release_1_3_j a copy (sg13g2_slgcp_1, the only size of the gate) drove 8 registers over
# 75 um itself, and their clock pins read 223.6 ps of slew at the typical corner
set copy_leaf_master sg13g2_buf_8
set clock_leaf_nets [dict create]

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A register that the ECO added: placed, not locked like the start cells, and no macro
# (the SRAMs are fixed in place, and the test of this step took them for new registers)
proc is_new_register {inst} {
  set master [$inst getMaster]
  return [expr {[$inst getPlacementStatus] eq "PLACED" && [$master isSequential] && ![$master isBlock] &&
                ![string match *lgcp* [$master getName]] && ![dict exists $::clock_cells_made [$inst getName]]}]
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The nets below the first driver up the tree that is not a buffer (the gate or the
# root), that one's own net included; with leaves_only, those that drive no buffer
proc gate_nets {leaf {leaves_only 1}} {
  set net $leaf
  set driver [clock_driver $net]
  while {$driver ne "" && [is_clock_buffer $driver]} {
    set up [[$driver findITerm A] getNet]
    if {$up eq "NULL"} break
    set net $up
    set driver [clock_driver $net]
  }
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set below {}
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend below $out
        }
      }
    }
    lappend pending {*}$below
    if {!$leaves_only || ![llength $below]} {
      lappend found $net
    }
  }
  return $found
}

proc gate_leaves {leaf} {
  return [gate_nets $leaf 1]
}

set clock_leaf_reach 150.0
set units [$block getDbUnitsPerMicron]
set reach [expr {$clock_leaf_reach * $units}]
set clock_cells_made [dict create]

# The first driver up the tree from a net that is not a buffer
proc tree_gate {net} {
  set driver [clock_driver $net]
  while {$driver ne "" && [is_clock_buffer $driver]} {
    set up [[$driver findITerm A] getNet]
    if {$up eq "NULL"} break
    set net $up
    set driver [clock_driver $net]
  }
  return $driver
}

proc drives_buffer {net} {
  foreach load [clock_loads $net] {
    if {[is_clock_buffer [$load getInst]]} {
      return 1
    }
  }
  return 0
}

# Distance from a net's driver to a place, in database units
proc driver_distance {net x y} {
  lassign [[clock_driver $net] getLocation] net_x net_y
  return [expr {abs($net_x - $x) + abs($net_y - $y)}]
}

proc make_clock_cell {kind master input_pins output_pin x y} {
  global block eco_tag clock_cells_made
  set name ${eco_tag}_clock_${kind}_[expr {[dict size $clock_cells_made] + 1}]
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $input_pins {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm $output_pin] connect $net
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set clock_cells_made $name $net
  return $net
}

set counts [dict create kept 0 moved 0 sibling 0 copy 0]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [clock_driver $net] ne "" && [is_clock_buffer [clock_driver $net]]} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set driver [clock_driver $net]
  lassign [$driver getLocation] x y
  set new_sinks {}
  foreach iterm [clock_loads $net] {
    if {[is_new_register [$iterm getInst]]} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      lappend new_sinks [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $iterm]
    }
  }
  if {![llength $new_sinks]} continue
  set count [llength [clock_loads $net]]
  set gate [tree_gate $net]
  set leaves [gate_leaves $net]
  foreach item [lsort -integer -decreasing -index 0 $new_sinks] {
    lassign $item distance iterm
    if {$distance <= $reach && $count <= $clock_fanout_limit} {
      dict incr counts kept
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] sink_x sink_y
    set best ""
    set nearest ""
    foreach leaf [concat $leaves [dict values $clock_cells_made]] {
      if {$leaf eq $net} continue
      set made [dict exists $clock_cells_made [[clock_driver $leaf] getName]]
      # a copy's leaf counts for its own gate only, and a net that drives a buffer (a
      # copy's own output) is no leaf
      if {$made && [drives_buffer $leaf]} continue
      if {$made && [tree_gate $leaf] ne $gate && [clock_driver $leaf] ne $gate} {
        set copy [tree_gate $leaf]
        if {$copy eq "" || ![string match *lgcp* [[$copy getMaster] getName]]} continue
        if {[[$copy findITerm GATE] getNet] ne [[$gate findITerm GATE] getNet]} continue
      }
      set leaf_distance [driver_distance $leaf $sink_x $sink_y]
      if {$leaf_distance <= $reach && [llength [clock_loads $leaf]] < $clock_fanout_limit &&
          ($best eq "" || $leaf_distance < [lindex $best 0])} {
        set best [list $leaf_distance $leaf]
      }
      if {!$made && ($nearest eq "" || $leaf_distance < [lindex $nearest 0])} {
        set nearest [list $leaf_distance $leaf]
      }
    }
    set leaf ""
    # A sibling of a start leaf: the leaf whose driver's input net has room and whose
    # input net's driver lies nearest, so that the new buffer sits at a leaf's depth
    set sibling ""
    foreach other $leaves {
      set other_driver [clock_driver $other]
      if {$other_driver eq "" || ![is_clock_buffer $other_driver]} continue
      set parent [[$other_driver findITerm A] getNet]
      if {$parent eq "NULL" || [llength [clock_loads $parent]] >= $clock_fanout_limit ||
          [dict exists $clock_cells_made [[clock_driver $parent] getName]]} continue
      set parent_distance [driver_distance $parent $sink_x $sink_y]
      if {$sibling eq "" || $parent_distance < [lindex $sibling 0]} {
        set sibling [list $parent_distance $other_driver $parent]
      }
    }
    if {$best ne ""} {
      set leaf [lindex $best 1]
      dict incr counts moved
    } elseif {$gate ne "" && [$gate findITerm GCLK] ne "NULL" && ($nearest eq "" || [lindex $nearest 0] > 2 * $reach)} {
      set clock_in [[$gate findITerm CLK] getNet]
      set source ""
      foreach other [gate_nets $clock_in 0] {
        if {[llength [clock_loads $other]] >= $clock_fanout_limit || [clock_driver $other] eq "" ||
            [dict exists $clock_cells_made [[clock_driver $other] getName]]} continue
        set other_distance [driver_distance $other $sink_x $sink_y]
        if {$source eq "" || $other_distance < [lindex $source 0]} {
          set source [list $other_distance $other]
        }
      }
      if {$source ne ""} {
        set pins [dict create CLK [lindex $source 1]]
        foreach gate_pin [$gate getITerms] {
          set pin_name [[$gate_pin getMTerm] getName]
          if {$pin_name ne "CLK" && [$gate_pin isInputSignal] && [$gate_pin getNet] ne "NULL"} {
            dict set pins $pin_name [$gate_pin getNet]
          }
        }
        set copy_net [make_clock_cell gate [$gate getMaster] $pins GCLK $sink_x $sink_y]
        set leaf [make_clock_cell leaf [[ord::get_db] findMaster $copy_leaf_master] [dict create A $copy_net] X $sink_x $sink_y]
        dict set clock_leaf_nets [[lindex $source 1] getName] [lindex $source 1]
        dict set clock_leaf_nets [$copy_net getName] $copy_net
        dict incr counts copy
        puts "flow: [$inst getName] [expr {$distance / $units}] um from its leaf driver: a copy of [$gate getName] on [[lindex $source 1] getName], [expr {[lindex $source 0] / $units}] um away"
      }
    }
    if {$leaf eq "" && $sibling ne ""} {
      lassign $sibling parent_distance leaf_driver parent
      set leaf [make_clock_cell leaf [$leaf_driver getMaster] [dict create A $parent] X $sink_x $sink_y]
      dict set clock_leaf_nets [$parent getName] $parent
      dict incr counts sibling
      puts "flow: [$inst getName] [expr {$distance / $units}] um from its leaf driver: a new leaf beside [$leaf_driver getName] on [$parent getName], [expr {$parent_distance / $units}] um away"
    }
    if {$leaf eq ""} {
      puts "flow: no leaf, input net of a leaf driver or clock gate copy for [$inst getName]"
      continue
    }
    $iterm disconnect
    $iterm connect $leaf
    dict set clock_leaf_nets [$net getName] $net
    dict set clock_leaf_nets [$leaf getName] $leaf
    incr count -1
  }
}
puts "flow: new registers kept on their leaf [dict get $counts kept], moved to a leaf with room [dict get $counts moved]; new leaf buffers beside a start leaf [dict get $counts sibling], copies of a clock gate [dict get $counts copy]; [dict size $clock_leaf_nets] clock nets changed"
