# Route again the nets that the routed-pin check finds open
# Release 1.3's functional stage (run release_1_3_f) left one new net with five
# pins off its wires after the chains of repair buffers were taken out ahead of
# routing. Each open net's pins are disconnected and connected again, which marks
# it for the incremental global route, and its wire is taken off; the detailed
# route then routes it again. Returns 1 while pins stay open.
proc check_routed_opens {database} {
  set failed [catch {exec openroad -exit -no_init -python scripts/check_routed.py $database 2>@1} output]
  puts $output
  if {!$failed} {
    return {}
  }
  set names {}
  foreach {line name} [regexp -all -inline -line {^check_routed: open (\S+):} $output] {
    lappend names $name
  }
  if {![llength $names]} {
    error "the routed-pin check failed without naming an open net"
  }
  return $names
}

proc reroute_open_nets {database drc_report} {
  set names [check_routed_opens $database]
  if {![llength $names]} {
    return 0
  }
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "open net $name is not in the database"
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "flow: [llength $names] open nets routed again: $names"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 12 -verbose 1
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  write_db $database
  return [expr {[llength [check_routed_opens $database]] > 0}]
}
