# Adwa-ACQ scan replacement

source flow/load.tcl
load_stage 3_pins.odb
set block [ord::get_db_block]

# Swap every flip-flop for its scan twin; the SRAMs stay out
# This runs ahead of the power grid, because scan_replace crashes on a database that has one.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Find the scan enable port's net
set enable_port [$block findBTerm scan_enable]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_enable]
  $enable_port connect $scan_enable
}

# Join the scan flops' and the clock gates' test enables to scan_enable
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(sdf|slgcp)} $master]} continue
  set pin [$inst findITerm SCE]
  set old [$pin getNet]
  if {$old eq $scan_enable} continue
  $pin disconnect
  $pin connect $scan_enable
  if {[string match sg13g2_slgcp* $master]} {
    incr gates
  } else {
    incr flops
  }

  # Remove a tie cell that no longer drives anything
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[regexp {_tie(lo|hi)$} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
  }
}
puts "flow: scan enable joined to $flops scan flops and $gates clock gates"

save_stage 4_scan.odb
