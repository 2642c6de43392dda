# Hold margin on the paths from the input ports
#
# Sign-off times each port against the register at its clock's mean arrival,
# found with one corner loaded; the flow, with both corners loaded, can take
# another register as the reference. scan_in[7] into the register bridge met
# hold in the flow and missed it by 16 ps at sign-off's fast corner (run
# closure_merged_rtl). Every input path whose hold slack stays under the margin,
# and whose setup slack has room, gets a delay cell at its endpoint.

set port_hold_margin 0.12
set port_setup_room 1.0
set port_delay_cell sg13g2_dlygate4sd1_1
set port_delays 0
set port_endpoints [dict create]
# Read each search's paths before the next search, which frees them
set candidates {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || [regexp {_clk$|_rst_n$} $name]} continue
  set found {}
  foreach path [find_timing_paths -from $port -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
    lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  foreach item $found {
    lassign $item slack pin_name
    if {$slack < $port_hold_margin} {
      lappend candidates [list $slack $pin_name $name]
    }
  }
}
foreach item $candidates {
  lassign $item slack pin_name name
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL" || [get_property $pin direction] ne "input"} continue
  set setup_slack ""
  foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
    set setup_slack [get_property $path slack]
  }
  if {$setup_slack eq "" || $setup_slack < $port_setup_room} {
    puts [format "flow: hold %.3f ns at %s from %s left, setup has no room" $slack $pin_name $name]
    continue
  }
  dict set port_endpoints $pin_name $pin
}
# The delay cell goes in by odb, as the long-net buffers do: insert_buffer stopped
# the ECO with a segmentation fault under the incremental global route.
set port_block [ord::get_db_block]
set port_delay_master [[ord::get_db] findMaster $port_delay_cell]
dict for {pin_name pin} $port_endpoints {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  incr port_delays
  set delay [odb::dbInst_create $port_block $port_delay_master "${::eco_tag}_port_hold_delay_$port_delays"]
  set branch [odb::dbNet_create $port_block "${::eco_tag}_port_hold_net_$port_delays"]
  $iterm disconnect
  $iterm connect $branch
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $branch
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}
puts "flow: $port_delays input-port hold paths under $port_hold_margin ns given a delay cell"
