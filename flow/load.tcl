# Session setup for the flow stages

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set build $::env(ADWA_BUILD)

# Read the slow and fast corners, SRAMs included
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_views/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_views/lib/${sram}_fast_1p32V_m55C.lib
}

# Constrain a linked design, and bar the cells that the platform keeps from repair
proc constrain_design {} {
  read_sdc constraints/adwa_acq_func.sdc
  source $::platform/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Route signals on Metal2 to Metal5, once the tracks exist; Metal1 serves pin access only
proc set_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Reserve part of the lower layers, which the cells' pins crowd, ahead of global routing
# Placement leaves them out, because the placer would inflate the cells by as much.
# Heavier reserves (0.65, 0.5 and 0.15) left the router in its maze passes for over 40 minutes.
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4-Metal5 0.05
}

proc load_stage {database} {
  read_db $::build/$database
  constrain_design
  set_layers
}

proc save_stage {database} {
  write_db $::build/$database
  puts "flow: wrote $::build/$database"
}

# Find an SRAM by the wrapper that holds it
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[/.\])${wrapper}\[/.\]" [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM inside wrapper $wrapper"
}
