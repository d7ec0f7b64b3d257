source flow/settings.tcl
set_thread_count $threads
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
source flow/kit_rc.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
read_guides $::env(IN).guide

set reports $::env(REPORTS)
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/droute_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $reports/antenna_droute.txt

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_guides $::env(OUT).guide
