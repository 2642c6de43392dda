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
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || [regexp {_clk$|_rst_n$} $name]} continue
  foreach path [find_timing_paths -from $port -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack >= $port_hold_margin} continue
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    set setup [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {![llength $setup] || [get_property [lindex $setup 0] slack] < $port_setup_room} {
      puts [format "flow: hold %.3f ns at %s from %s left, setup has no room" $slack [get_full_name $pin] $name]
      continue
    }
    dict set port_endpoints [get_full_name $pin] $pin
  }
}
dict for {pin_name pin} $port_endpoints {
  incr port_delays
  insert_buffer -buffer_cell $port_delay_cell -load_pins [list $pin] \
    -buffer_name port_hold_delay_$port_delays -net_name port_hold_net_$port_delays
}
puts "flow: $port_delays input-port hold paths under $port_hold_margin ns given a delay cell"
