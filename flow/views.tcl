# Adwa-ACQ hand-off views at one corner
# Each corner is written in a session of its own, because with several corners
# loaded the fast view takes the slow corner's clock-to-output delays.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(ADWA_BUILD)
set views $::env(ADWA_VIEWS)
set corner $::env(ADWA_CORNER)
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cells sram_corner

# Read the corner's Liberty and the final layout
define_corners $corner
read_liberty -corner $corner $platform/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -corner $corner $sram_views/lib/${sram}_$sram_corner.lib
}
read_db $build/final.odb
set ::clock_tree_built 1
set ::env(ADWA_VIEW_SDC) 1
read_sdc constraints/adwa_acq_func.sdc

# Extract the wires and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/adwa_acq_$corner.spef
read_spef $views/adwa_acq_$corner.spef

# Write the timing model, with no driving cell on the ports
# A driving cell would be counted into every arc, and the chip top sets its own.
write_timing_model -library_name adwa_acq_$corner -cell_name adwa_acq $views/adwa_acq_$corner.lib
puts "flow: wrote $views/adwa_acq_$corner.lib"

# Write the layout abstract and the netlist once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/adwa_acq.lef
  write_verilog $views/adwa_acq.v
  puts "flow: wrote $views/adwa_acq.lef"
}
