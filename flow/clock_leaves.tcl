# Spread the ECO's new registers over the clock leaves of their gate, within the fanout limit
#
# The functional stage clocks each new register from the leaf of its gate's branch
# with the nearest sink, and a register already moved there counts as a sink, so
# release 1.3's 53 new registers of run release_1_3_f all joined one buf_4 leaf:
# 59 sinks over 1.3 mm and 1.39 ns of clock slew. Each leaf over the fanout limit
# keeps its own registers; its new ones, farthest from its driver first, move to
# the leaf of the same gate whose driver lies nearest and which has room. The
# leaves that change lose their wires and are routed again by the round.

set clock_fanout_limit 8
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

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The leaves below the first driver up the tree that is not a buffer (the gate or the root)
proc gate_leaves {leaf} {
  set net $leaf
  set driver [clock_driver $net]
  while {$driver ne "" && [is_clock_buffer $driver]} {
    set up [[$driver findITerm A] getNet]
    if {$up eq "NULL"} break
    set net $up
    set driver [clock_driver $net]
  }
  set leaves {}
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
    if {[llength $below]} {
      lappend pending {*}$below
    } else {
      lappend leaves $net
    }
  }
  return $leaves
}

set spread 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [clock_loads $net]
  if {[llength $loads] <= $clock_fanout_limit} continue
  set driver [clock_driver $net]
  if {$driver eq "" || ![is_clock_buffer $driver]} continue
  lassign [$driver getLocation] x y
  set new_sinks {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "LOCKED" && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] sink_x sink_y
      lappend new_sinks [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $iterm]
    }
  }
  set count [llength $loads]
  set leaves [gate_leaves $net]
  foreach item [lsort -integer -decreasing -index 0 $new_sinks] {
    if {$count <= $clock_fanout_limit} break
    set iterm [lindex $item 1]
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set best ""
    foreach leaf $leaves {
      if {$leaf eq $net || [llength [clock_loads $leaf]] >= $clock_fanout_limit} continue
      lassign [[clock_driver $leaf] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $sink_x) + abs($leaf_y - $sink_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf]
      }
    }
    if {$best eq ""} {
      puts "flow: no leaf of [$net getName]'s gate has room for [[$iterm getInst] getName]"
      break
    }
    set leaf [lindex $best 1]
    $iterm disconnect
    $iterm connect $leaf
    dict set clock_leaf_nets [$net getName] $net
    dict set clock_leaf_nets [$leaf getName] $leaf
    incr count -1
    incr spread
  }
}
puts "flow: $spread new registers moved to clock leaves with room, [dict size $clock_leaf_nets] leaves changed"
