# Clock tree: lighter delay buffers, then the gated branches balanced by delay in front of their gates
#
# The tree builder balances its gated branches with chains of its root buffer
# (buf_8), and the strong gate drive, trunk leaves and fanout splits that
# flow/clock_sinks.tcl adds afterwards move the branches apart again: at the tree
# stage of run closure_merged_rtl the mean register arrival of a unit gate's
# branch ran from 4.05 ns (ws0, spectral 4.16, scheduler 4.08) to 4.80 ns (result
# port, FFT 4.75) at the slow corner, and the FFT into the spectral unit was the
# worst path once routed. Each top-level gate's branch is brought up to the
# latest large branch by a chain of buffers in front of the gate.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_clock compute_clk
set balance_large 100
set balance_cell sg13g2_buf_2
set balance_tolerance 0.04
set balance_rounds 12
set delay_buffer_cell sg13g2_buf_4
set delay_buffer_reach 25

proc balance_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Register and SRAM clock pins below a net, through buffers and gates; gates met on the way
proc branch_walk {net} {
  set pins {}
  set gates {}
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_gate $inst]} {
        lappend gates $inst
      } elseif {[$master isSequential] || [$master isBlock]} {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return [list $pins $gates]
}

# A pin's clock arrival at the slow corner, midway between early and late, in ns
proc slow_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $pin_name"
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq "slow"} {
        lappend times [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set time [slow_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Lighter delay buffers
# A delay buffer drives one more buffer over a few microns; buf_4 gives it about
# the same delay as buf_8 at half the switched capacitance. Buffers that drive
# more, or farther, keep buf_8.
set light [balance_master $delay_buffer_cell]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match "*delaybuf_*" [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [net_loads $net]] != 1} continue
  set load [lindex [net_loads $net] 0]
  lassign [$output getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) > $delay_buffer_reach * $dbu} continue
  $inst swapMaster $light
  incr swapped
}
puts "flow: $swapped delay buffers with one load within $delay_buffer_reach um now $delay_buffer_cell"

# Top-level gates of the balanced clock: gates that no other gate's branch holds
set root_net [[$block findBTerm $balance_clock] getNet]
lassign [branch_walk $root_net] root_pins root_gates
set nested [dict create]
foreach gate $root_gates {
  lassign [branch_walk [[$gate findITerm GCLK] getNet]] pins gates
  foreach inner $gates {
    dict set nested [$inner getName] 1
  }
}
set top_gates {}
foreach gate $root_gates {
  if {![dict exists $nested [$gate getName]]} {
    lappend top_gates $gate
  }
}
puts "flow: [llength $top_gates] top-level gates of [llength $root_gates] on $balance_clock"

# The registers of each top-level gate's branch
set branches {}
foreach gate $top_gates {
  lassign [branch_walk [[$gate findITerm GCLK] getNet]] pins gates
  dict set branches [$gate getName] $pins
}

# A stage of delay in front of a gate: a new buffer between the gate's clock pin and its net
# Delay behind a gate leaves the gate's own clock early while its registers move
# later, and every enable path from those registers to a gate loses as much: a
# trial so made lost 4.2 ns at the sample loader's gate enable. In front of the
# gate, the gate and its registers move together.
set stages 0
proc add_stage {gate_name} {
  global block stages
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  incr stages
  set name "clkbuf_balance_$stages"
  set buffer [odb::dbInst_create $block [balance_master $::balance_cell] $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  $branch setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}

# The target is the latest large branch before any stage is added. Each round
# adds to a short branch as many stages as its measured stage delay calls for,
# at most three, and none where half a stage would overshoot.
set added [dict create]
set stage_delay [dict create]
set target ""
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {name pins} $branches {
    set mean [mean_arrival $pins]
    if {$mean eq ""} continue
    dict set means $name $mean
    if {$round == 1} {
      dict set first $name $mean
      dict set stage_delay $name 0.12
      if {[llength $pins] >= $balance_large && ($target eq "" || $mean > $target)} {
        set target $mean
      }
    } elseif {[dict exists $last_count $name]} {
      set step [expr {($mean - [dict get $last_mean $name]) / [dict get $last_count $name]}]
      if {$step > 0.02} {
        dict set stage_delay $name $step
      }
    }
  }
  set last_mean $means
  set last_count [dict create]
  set short 0
  dict for {name mean} $means {
    set missing [expr {$target - $mean}]
    set step [dict get $stage_delay $name]
    if {$missing <= max($balance_tolerance, $step / 2)} continue
    set count [expr {min(3, max(1, round($missing / $step)))}]
    for {set i 0} {$i < $count} {incr i} {
      add_stage $name
    }
    dict incr added $name $count
    dict set last_count $name $count
    incr short
  }
  puts [format "flow: balance round %d, target %.3f ns, %d branches short" $round $target $short]
  if {!$short} break
}
dict for {name mean} $means {
  set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
  puts [format "flow: branch %-58s %5d pins %.3f -> %.3f ns, %d stages" $name [llength [dict get $branches $name]] \
    [dict get $first $name] $mean $count]
}
puts "flow: $stages balance buffers in front of [dict size $added] gates"
