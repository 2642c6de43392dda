# Adwa-ACQ hand-off views, read back at one corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(ADWA_VIEWS)
set corner $::env(ADWA_CORNER)
set liberty $views/adwa_acq_$corner.lib
set early_liberty $views/adwa_acq_${corner}_min.lib
if {[info exists ::env(ADWA_READBACK_LIB)]} {
  set liberty $::env(ADWA_READBACK_LIB)
}
if {[info exists ::env(ADWA_READBACK_MIN_LIB)]} {
  set early_liberty $::env(ADWA_READBACK_MIN_LIB)
}
set work $views/readback
file mkdir $work

# Slack may differ from the block's own by this much, in ns
# One clock-to-output table serves the late and the early path of an output, and
# it is sampled at 1 and 23.4 fF around the 10 fF port load.
set tolerance 0.040

set failures 0
proc miss {message} {
  puts "readback: MISS $message"
  incr ::failures
}

# Read the abstract and the timing model, as the chip top does
define_corners $corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $views/adwa_acq.lef
# The late model serves setup, and the early one, with the shortest clock-to-output paths, hold
read_liberty -corner $corner -max $liberty
read_liberty -corner $corner -min $early_liberty
set master [[ord::get_db] findMaster adwa_acq]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "readback: $corner corner, $liberty and $early_liberty"

# Check the outline, the edge of every signal pin and the supply pins
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - 2444.64) > 0.001 || abs($height - 1648.08) > 0.001} {
  miss "outline $width x $height um, not 2444.64 x 1648.08 um"
}
set edges {
  north {replay_* replica_* compute_clk compute_rst_n}
  south {result_* reg_* irq fabric_clk fabric_rst_n scan_enable test_mode scan_in* scan_out*}
  west {capture_in_*}
  east {capture_out_*}
}
set pin_count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        miss "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    if {![llength $boxes]} {
      miss "supply pin $name has no shape"
    }
    continue
  }
  set expected ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {![llength $boxes]} {
    miss "pin $name has no shape"
    continue
  }
  set box [lindex $boxes 0]
  set found [dict create \
    west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == [$master getWidth]}] \
    south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == [$master getHeight]}]]
  if {$expected eq "" || ![dict get $found $expected]} {
    miss "pin $name is not on the [expr {$expected eq {} ? {listed} : $expected}] edge"
  }
  incr pin_count
}
puts "readback: $pin_count signal pins on their edges"

# Check that the obstructions cover Metal1 to TopMetal1 and leave TopMetal2 free
set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $obstructed $layer]} {
    miss "no obstruction on $layer"
  }
}
if {[dict exists $obstructed TopMetal2]} {
  miss "TopMetal2 is obstructed"
}

# Check the model's arcs: setup and hold at every input, clock-to-output at every output
set cell [sta::find_liberty_cell adwa_acq]
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  if {[$arc_set from] eq "NULL"} continue
  set role [$arc_set role]
  set role [dict get {setup setup recovery setup hold hold removal hold "Reg Clk to Q" output} $role]
  dict lappend arcs [[$arc_set to] name] "$role:[[$arc_set from] name]"
}
set input_clocks {replay_* compute_clk replica_* compute_clk result_* compute_clk reg_* fabric_clk irq fabric_clk
  capture_* fabric_clk scan_in?7? fabric_clk scan_out?7? fabric_clk scan_* compute_clk}
set checked 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ne "SIGNAL" || [string match *_clk $name]} continue
  set found {}
  if {[dict exists $arcs $name]} {
    set found [dict get $arcs $name]
  }
  if {$name in {compute_rst_n scan_enable test_mode}} {
    set needed {setup:compute_clk hold:compute_clk setup:fabric_clk hold:fabric_clk}
  } elseif {$name eq "fabric_rst_n"} {
    set needed {setup:fabric_clk hold:fabric_clk}
  } else {
    set clock ""
    foreach {pattern port_clock} $input_clocks {
      if {$clock eq "" && [string match $pattern $name]} {
        set clock $port_clock
      }
    }
    set needed [expr {[$mterm getIoType] eq "INPUT" ? "setup:$clock hold:$clock" : "output:$clock"}]
  }
  foreach arc $needed {
    if {$arc ni $found} {
      miss "$name has no $arc arc"
    }
  }
  incr checked
}
puts "readback: arcs of $checked ports checked"

# Link a chip top with one adwa_acq and its ports brought out under the same names
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set name [$mterm getName]
  set direction [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set netlist $work/adwa_acq_chip.v
set channel [open $netlist w]
puts $channel "module adwa_acq_chip ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
  lassign $port direction high
  puts $channel "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$name;"
}
puts $channel "  adwa_acq u_acq ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design adwa_acq_chip

# Constrain with the hand-off constraints, which refer the budgets to the block's clock pins
# They find the loaded corner by themselves.
read_sdc $views/adwa_acq_func.sdc

# Compare each port group's worst slack with the block's own routed timing
set record [open $views/block/adwa_acq_$corner.txt r]
set compared 0
foreach line [split [read $record] \n] {
  if {![string match "group *" $line]} continue
  lassign $line - group count patterns block_setup block_hold
  set ports [get_ports $patterns]
  set side [expr {[string match *_in $group] ? "-from" : "-to"}]
  foreach check {max min} block [list $block_setup $block_hold] label {setup hold} {
    set paths [find_timing_paths $side $ports -path_delay $check -sort_by_slack -group_path_count 1]
    set model [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    if {$model eq "none" || $block eq "none"} {
      miss "$group $label: block $block, model $model"
      continue
    }
    set difference [expr {$model - $block}]
    set verdict [expr {abs($difference) <= $tolerance ? "ok" : "MISS"}]
    puts [format "readback: %-5s %-13s %-5s block %8.3f  model %8.3f  difference %7.3f  %s" \
      $corner $group $label $block $model $difference $verdict]
    if {$verdict ne "ok"} {
      incr ::failures
    }
    incr compared
  }
}
close $record
if {$compared != 24} {
  miss "$compared of 24 port-group figures compared"
}

# Compare each signal port's worst slack too, since a group's worst can come from another port
set record [open $views/block/adwa_acq_$corner.txt r]
set port_lines 0
set port_figures 0
set port_unconstrained 0
set port_misses 0
set worst {0.0 ""}
set port_by_name {}
foreach port [get_ports -filter "direction == input || direction == output"] {
  dict set port_by_name [get_full_name $port] $port
}
foreach line [split [read $record] \n] {
  if {![string match "port *" $line]} continue
  lassign $line - name block_setup block_hold
  incr port_lines
  if {![dict exists $port_by_name $name]} {
    miss "port $name of the block's record is not on the model"
    continue
  }
  set port [dict get $port_by_name $name]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach check {max min} block [list $block_setup $block_hold] label {setup hold} {
    set paths [find_timing_paths $side $port -path_delay $check -sort_by_slack -group_path_count 1]
    set model [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    if {$model eq "none" && $block eq "none"} {
      incr port_unconstrained
      continue
    }

    # The block's constraints give the reset ports no input delay, and the hand-off ones do
    if {$block eq "none" && $name in {compute_rst_n fabric_rst_n}} {
      incr port_unconstrained
      continue
    }
    if {$model eq "none" || $block eq "none"} {
      miss "port $name $label: block $block, model $model"
      continue
    }
    set difference [expr {$model - $block}]
    if {abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference "$name $label"]
    }
    if {abs($difference) > $tolerance} {
      puts [format "readback: %-5s port %-28s %-5s block %8.3f  model %8.3f  difference %7.3f  MISS" \
        $corner $name $label $block $model $difference]
      incr port_misses
      incr ::failures
    }
    incr port_figures
  }
}
close $record
if {$port_lines != $checked} {
  miss "$port_lines ports in the block's record, $checked in the abstract"
}
puts [format "readback: %-5s %d port figures compared, %d without a path in the block, %d misses, largest difference %.3f ns (%s)" \
  $corner $port_figures $port_unconstrained $port_misses {*}$worst]

if {$failures} {
  puts "readback: $corner FAILED, $failures misses"
  exit 1
}
puts "readback: $corner passed"
