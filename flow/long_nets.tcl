# Buffers on nets that break the slew or capacitance limit once routed

# Repair judges a net by its Steiner estimate, and a net that detours round an
# SRAM row is up to 2.5 times longer once routed (the power unit's gate enable:
# 0.22 pF routed, 3.9 ns of slew at sign-off). Each such net is read from the
# extracted parasitics, and a buffer beside its driver pin takes the routed
# wire. The pin, not the cell's origin, places it: an SRAM's origin lies up to
# 780 um from its data outputs.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict set nets [get_full_name $net] $net
  }
  return $nets
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set long_nets 0
dict for {name net} [limit_violators] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL"} continue
  set driver ""
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || [llength [$db_net getBTerms]]} continue

  # Move the loads onto a new net behind a buffer at the driver
  incr long_nets
  set buffer [odb::dbInst_create $block $buffer_master "${::eco_tag}_long_net_buffer_$long_nets"]
  set branch [odb::dbNet_create $block "${::eco_tag}_long_net_$long_nets"]
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  [$buffer findITerm A] connect $db_net
  [$buffer findITerm X] connect $branch
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    lassign [[$driver getInst] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "flow: $long_nets nets over the slew or capacitance limit buffered beside their driver"
