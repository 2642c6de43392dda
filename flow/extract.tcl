# Adwa-ACQ parasitics of a routed database, for the timing ECO
# ADWA_EXTRACT names the database: the detailed route, or the first ECO's result.

source flow/load.tcl
set stage [expr {[info exists ::env(ADWA_EXTRACT)] ? $::env(ADWA_EXTRACT) : "10_detail_route"}]
load_stage $stage.odb

# Extract in a session of its own, because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $build/$stage.spef
puts "flow: wrote $build/$stage.spef"
