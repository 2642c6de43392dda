# Clock network of a routed database

read_db $::env(POWER_ODB)
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
set block [ord::get_db_block]
set out [open $::env(POWER_CLOCKS) w]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Walk each clock from its port through buffers, inverters and clock gates
# Every net reached is written with its driver and its loads. The walk stops at
# registers, SRAM macros and any other cell, which are the leaves.
foreach clock {compute_clk fabric_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "no port $clock"
  }
  set pending [list [list [$bterm getNet] port:$clock]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net driver
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    puts $out [join [list net $clock [plain_name [$net getName]] $driver] "\t"]

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [plain_name [$inst getName]]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        set kind macro
      } elseif {[regexp {^sg13g2_s?lgcp} [$master getName]]} {
        set kind gate
      } elseif {[$master isSequential]} {
        set kind register
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        set kind repeater
      } else {
        set kind other
      }
      puts $out [join [list load $clock [plain_name [$net getName]] $name [$master getName] $pin $kind] "\t"]

      # Follow repeaters and the gated output of a clock gate's clock pin
      if {$kind eq "repeater" || ($kind eq "gate" && $pin eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $name]
          }
        }
      }
    }
  }
  puts "power: $clock reaches [dict size $seen] nets"
}
close $out
