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

set block [ord::get_db_block]
set reports $::env(REPORTS)
set patch_cells [dict create]
foreach name [split [string trim [read [set file [open $::env(IN).cells]]]] \n] {
  dict set patch_cells $name 1
}
close $file
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]]} { dict set base_cells [$inst getName] 1 }
}

# repair rounds with the base locked
# Setup is repaired to zero here, not to the routing stages' margin, because the base meets sign-off with the flow
# reading up to 0.04 ns below it, and a margin would send the repair over paths that the patch never touched.
set log [open $reports/repair_patch.txt w]
lassign [split $signal_layers -] bottom_layer top_layer
for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(OUT).spef
  read_corner_spef $::env(OUT).spef
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts $log [format "round %d: worst setup slack %.3f ns, worst hold slack %.3f ns, %d pins over slew, load or fanout limits" \
    $round $setup $hold $limits]
  if {$setup >= 0 && $hold >= 0 && $limits == 0} break

  # Slew and load are repaired to the routing stages' share of their limits, since the metal fill, which this
  # extraction leaves out, pushed 36 pins of the queue counts' nets past the slew limit on eco-08.
  # Wires are buffered for length only from 1,472 um, below which the repair reports that a buffer adds delay: on
  # route-25 the layout's 1,000 um took 10 buffers more (54 against 44), on nets whose slew and load were within
  # their limits, and the ECO may add 150 cells at most.
  global_route -start_incremental
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin -max_wire_length 1472
  # Larger cells are tried before buffers, since the ECO may add 150 cells at most: on the rebuilt base the patch's
  # paths to the way macros' addresses missed setup by 0.66 ns, and a plain repair_timing gave them 128 buffers.
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  repair_timing -setup
  # Hold is repaired only where it fails, with a margin just under zero: the base meets hold at sign-off, and the
  # routing stages' margin or a zero margin would pad every end of the base that meets hold narrowly.
  if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin -0.0001
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/repair_patch_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
}
if {$round > $routed_repair_rounds} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(OUT).spef
  read_corner_spef $::env(OUT).spef
  puts $log [format "after the last round: worst setup slack %.3f ns, worst hold slack %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# sizing toward the base's margin
# The patch lengthens paths from the bank's registers through the arbiter to the way macros' address pins. On route-19
# its worst path kept +0.04 ns after the rounds above, where the base keeps +0.58 ns. Paths under the margin get
# larger cells only: no buffer is added or removed and no gate is copied, so the added count does not grow.
# The margin covers the metal fill, which this extraction leaves out: with the fill as a grounded net it took 0.58 ns
# from the worst patch path of eco-08 and 0.56 ns from that of eco-15, whose path to a way macro's address then missed
# by 0.028 ns at the routing stages' 0.5 ns, so 0.2 ns more is asked of the patch's paths.
set eco_setup_margin [expr {$setup_margin + 0.2}]
if {[sta::worst_slack -max] < $eco_setup_margin} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  set locked {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/repair_patch_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(OUT).spef
  read_corner_spef $::env(OUT).spef
  puts $log [format "sizing to %.2f ns: %d base cells resized, worst setup slack %.3f ns, worst hold slack %.3f ns" \
    $eco_setup_margin $resized [sta::worst_slack -max] [sta::worst_slack -min]]
}
check_antennas -report_file $reports/antenna_repair_patch.txt
close $log

write_db $::env(OUT).odb
write_def $::env(OUT).def
