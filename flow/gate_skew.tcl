# Later clock for a gate whose enable misses setup
#
# A clock gate's enable must arrive before the gate's own clock, which the
# balanced tree brings about 2 ns ahead of the gate's registers. On run
# closure_balanced the sample loader's gate missed by 0.05 ns after the first
# ECO round, on the path from the replay_request_ready input, which repair
# could not shorten. A buffer in front of such a gate moves the gate and its
# whole branch later, when the paths that start in the branch have the room.

set gate_stage_cell sg13g2_buf_2
set gate_stage_delay 0.08
set gate_margin 0.05
set gate_stages 0
sta::worst_slack_cmd max
set gate_block [ord::get_db_block]

# Registers under a net, through buffers and gates
proc gate_branch_registers {net} {
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {([$master isSequential] && [$master getName] ne "sg13g2_slgcp_1") || [$master isBlock]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return $found
}

# Read every gate's enable slack first; each search frees the paths of the one before
set late_gates {}
foreach inst [$gate_block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set pin [sta::find_pin "[$inst getName]/GATE"]
  set slack ""
  foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
  }
  if {$slack ne "" && $slack < 0} {
    lappend late_gates [list [$inst getName] $slack]
  }
}
foreach item $late_gates {
  lassign $item name slack
  set gate [$gate_block findInst $name]
  set clocks {}
  foreach pin_name [gate_branch_registers [[$gate findITerm GCLK] getNet]] {
    set clock_pin [sta::find_pin $pin_name]
    if {$clock_pin ne "" && $clock_pin ne "NULL"} {
      lappend clocks [$clock_pin instance]
    }
  }
  set room ""
  if {[llength $clocks]} {
    foreach path [find_timing_paths -from $clocks -path_delay max -group_path_count 1] {
      set room [get_property $path slack]
    }
  }
  set stages [expr {int(ceil((-$slack + $gate_margin) / $gate_stage_delay))}]
  if {$room eq "" || $room < $stages * $gate_stage_delay + $gate_margin} {
    puts [format "flow: gate %s enable %.3f ns, its branch has %s ns of room: left" $name $slack $room]
    continue
  }
  for {set i 0} {$i < $stages} {incr i} {
    incr gate_stages
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $gate_block [[ord::get_db] findMaster $gate_stage_cell] "${::eco_tag}_gate_skew_$gate_stages"]
    set branch [odb::dbNet_create $gate_block "${::eco_tag}_gate_skew_net_$gate_stages"]
    $branch setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
  }
  puts [format "flow: gate %s enable %.3f ns, %d stages in front, branch room %.3f ns" $name $slack $stages $room]
}
puts "flow: $gate_stages stages in front of gates whose enable missed"
