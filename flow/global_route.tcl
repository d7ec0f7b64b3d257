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

# capacity held back on the lower layers, where the cells' pins need room
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $::env(REPORTS)
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion

# repair on the routes' parasitics and route again what the repair touched, round by round
# The channel mouths are nearly full, so the first routes take some nets far round a macro column. Each round buffers
# the nets that this made late, and the incremental route leaves the others where they are.
set rounds [open $reports/groute_rounds.txt w]
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  set slack [sta::worst_slack -max]
  puts $rounds [format "round %d: worst setup slack %.3f ns" $round $slack]
  if {$slack >= 0} break
  global_route -start_incremental
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin -max_wire_length $max_wire_length
  repair_timing -setup
  detailed_placement
  global_route -end_incremental
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts $rounds [format "after hold repair: worst setup slack %.3f ns, worst hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
close $rounds

# antenna ratios on the global routes, with diodes where bridges will not do
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $reports/antenna_groute.txt

# timing at both corners on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/groute_summary.txt
report_tns -max -digits 3 >> $reports/groute_summary.txt
report_worst_slack -min -digits 3 >> $reports/groute_summary.txt
report_tns -min -digits 3 >> $reports/groute_summary.txt
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 3 >> $reports/groute_summary.txt
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/groute_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_area >> $reports/groute_summary.txt

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_guides $::env(OUT).guide
