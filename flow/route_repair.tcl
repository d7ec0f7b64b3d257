source flow/settings.tcl
set_thread_count $threads
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set scan_en_free 1
source $platform/setRC.tcl
source flow/kit_rc.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
read_guides $::env(IN).guide

# repair on extracted wires
# The detailed routes part from the global ones, so the first extraction finds setup up to 1.8 ns short, tens of pins
# over slew or load limits and hold under its margin, which the rounds here mend.
# Each corner reads the extracted wires with sign-off's factor on capacitance, and the vias with the kit's resistance
# (kit_rc.tcl). Setup is still repaired to a margin and slew and load to a share of their limits, for what remains
# between the two extractions. Long nets are cut as well, because sign-off reads the slew at the far end of a long
# wire up to twice as slow as the router's own timer did.
set reports $::env(REPORTS)
set rounds [open $reports/route_repair.txt w]
lassign [split $signal_layers -] bottom_layer top_layer
for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(OUT).spef
  read_corner_spef $::env(OUT).spef
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts $rounds [format "round %d: worst setup slack %.3f ns, worst hold slack %.3f ns, %d pins over slew or load limits" \
    $round $setup $hold $limits]
  if {$setup >= $setup_margin && $hold >= 0 && $limits == 0} break
  global_route -start_incremental
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin -max_wire_length $max_wire_length
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/route_repair_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
}
if {$round > $routed_repair_rounds} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(OUT).spef
  read_corner_spef $::env(OUT).spef
  puts $rounds [format "after the last round: worst setup slack %.3f ns, worst hold slack %.3f ns, %d pins over slew or load limits" \
    [sta::worst_slack -max] [sta::worst_slack -min] [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}
close $rounds
check_antennas -report_file $reports/antenna_repair.txt

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_guides $::env(OUT).guide
