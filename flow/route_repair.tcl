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
set_routing_layers -signal $signal_layers -clock $signal_layers
read_guides $::env(IN).guide

# repair on extracted wires
# Global routes price some long nets, such as the BIST data that reaches every macro, at up to three times what
# extraction finds, so hold repair at global route leaves misses into the macros' BIST pins; they are mended here.
set reports $::env(REPORTS)
set rounds [open $reports/route_repair.txt w]
lassign [split $signal_layers -] bottom_layer top_layer
for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts $rounds [format "round %d: worst setup slack %.3f ns, worst hold slack %.3f ns" $round $setup $hold]
  if {$setup >= $setup_margin && $hold >= 0} break
  global_route -start_incremental
  if {$setup < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/route_repair_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
}
close $rounds
check_antennas -report_file $reports/antenna_repair.txt

write_db $::env(OUT).odb
write_def $::env(OUT).def
