# Route again the nets that the routed-pin check finds open
# Release 1.3's functional stage (run release_1_3_f) left one new net with five
# pins off its wires after the chains of repair buffers were taken out ahead of
# routing. Each open net's pins are disconnected and connected again, which marks
# it for the incremental global route, and its wire is taken off; the detailed
# route then routes it again. Returns 1 while pins stay open.
# That net's five pins lie within 25 um, and the incremental global route gave it
# no guide, neither in the stage nor when marked again.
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
  # The incremental global route gave that net no guide, all its pins lying in one
  # routing cell, so the detailed route passed it by; such a net gets guides on
  # Metal1 to Metal3 over its pins, 10 um around them
  set tech [[ord::get_db] getTech]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  foreach name $names {
    set net [$block findNet $name]
    if {[llength [$net getGuides]]} continue
    set x0 ""
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    set die [$block getDieArea]
    set rect [odb::Rect]
    $rect init [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
      [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]
    foreach layer_name {Metal1 Metal2 Metal3} {
      set layer [$tech findLayer $layer_name]
      odb::dbGuide_create $net $layer $layer $rect 0
    }
    puts "flow: $name given guides on Metal1 to Metal3 over its pins"
  }
  detailed_route -output_drc $drc_report -droute_end_iter 12 -verbose 1
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  write_db $database
  return [expr {[llength [check_routed_opens $database]] > 0}]
}
