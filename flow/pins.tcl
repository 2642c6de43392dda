# Adwa-ACQ pins

source flow/load.tcl
load_stage 2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 10.0

# Take the centre column and the capture corridor from the SRAMs
set west_column [expr {[[[find_macro ws0] getBBox] xMax] / double($dbu) + $halo}]
set east_column [expr {[[[find_macro ws1] getBBox] xMin] / double($dbu) - $halo}]
set corridor_top [expr {[[[find_macro cg0] getBBox] yMin] / double($dbu) - $halo}]
set corridor_bottom [expr {[[[find_macro rep] getBBox] yMax] / double($dbu) + $halo}]

# Replay, replica and the compute clock enter from the north, over the centre column
set_io_pin_constraint -region top:$west_column-$east_column \
  -pin_names [get_ports {replay_* replica_* compute_clk compute_rst_n}]

# Results, registers, the fabric clock and test enter from the south
set_io_pin_constraint -region bottom:$west_column-$east_column \
  -pin_names [get_ports {result_* reg_* irq fabric_clk fabric_rst_n scan_enable test_mode scan_in* scan_out*}]

# Keep each capture group in bit order within the corridor, on both edges
set capture_bits {valid}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend capture_bits "byte_enable\[$bit\]"
}
for {set bit 127} {$bit >= 0} {incr bit -1} {
  lappend capture_bits "data\[$bit\]"
}
set capture_in {}
set capture_out {}
foreach bit $capture_bits {
  lappend capture_in [get_ports "capture_in_$bit"]
  lappend capture_out [get_ports "capture_out_$bit"]
}
set_io_pin_constraint -region left:$corridor_bottom-$corridor_top -pin_names $capture_in -group -order
set_io_pin_constraint -region right:$corridor_bottom-$corridor_top -pin_names $capture_out -group -order

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 0 \
  -min_distance 2 -min_distance_in_tracks

save_stage 3_pins.odb
