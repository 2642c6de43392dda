# Buffers at weak drivers on failing paths
#
# The scheduler's slot multiplexers end in sg13g2_nand4_1, which comes in one
# size, and some of them drive a long wire to their register: on the second ECO
# round of run closure_balanced such a stage took 1.61 ns at 1.84 ns of slew,
# and the resizer's rebuffering failed on these drivers (RSZ-0075). Each output
# on a path with less than the margin of setup slack whose slew is over 1 ns at
# the slow corner gets a buf_8 at its pin, which takes the wire.

set weak_slack 0.3
set weak_slew 1.0
set weak_master [[ord::get_db] findMaster sg13g2_buf_8]
set weak_block [ord::get_db_block]
sta::worst_slack_cmd max
set weak_pins {}
foreach inst [$weak_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "sg13g2_buf_8" [$master getName]] || [string match "sg13g2_buf_16" [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[llength [[$iterm getNet] getBTerms]]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} continue
    set slack [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slack] || ![string is double -strict $slew]} continue
    if {$slack < $weak_slack && $slew > $weak_slew} {
      lappend weak_pins $iterm
    }
  }
}
set weak_count 0
foreach driver $weak_pins {
  set net [$driver getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  incr weak_count
  set buffer [odb::dbInst_create $weak_block $weak_master "${::eco_tag}_weak_driver_buffer_$weak_count"]
  set branch [odb::dbNet_create $weak_block "${::eco_tag}_weak_driver_net_$weak_count"]
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    lassign [[$driver getInst] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "flow: $weak_count weak drivers on paths under $weak_slack ns given a buf_8 at their pin"
