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
read_corner_spef $::env(IN).spef

# useful skew on the routed layout
# After the repair on extracted wires, the last setup misses of route-10 (-0.152 ns, 62 endpoints, all in the drain)
# ended on registers whose clock arrived up to 0.36 ns before that of the registers that start their paths, and most
# of them start paths with slack to spare. In each round, every register that misses setup gets its clock through one
# more buffer, the first of skew_buffers after whose delay its own paths keep skew_keep, shared by such registers of one
# leaf; a register that still misses takes another buffer in the next round. Setup is then repaired on the new
# clock arrivals, since the paths around a moved clock can now be sized, and hold after it; the changed nets are
# routed and the wires extracted again before the next round looks. Registers left out are written to the stage's
# report with their figures.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
set log [open $reports/skew_eco.txt w]
puts $log [format "before: worst setup slack %.3f ns, worst hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

proc slack_of {paths} {
  if {$paths eq {}} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

set inserted 0
lassign [split $signal_layers -] bottom_layer top_layer
for {set round 1} {$round <= $skew_rounds} {incr round} {
  global_route -start_incremental
  set chosen [dict create]
  set seen [dict create]
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $end endpoint]
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set need [expr {-[get_property $end slack]}]
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
      puts $log [format "round %d: %s misses by %.3f ns and is no register" $round $name $need]
      continue
    }
    set out [slack_of [find_timing_paths -from $clock_pin -path_delay max -corner slow -group_path_count 1]]
    # the buffer that delays most while the register's own paths keep their share
    set cell ""
    foreach {candidate delay} $skew_buffers {
      if {$out - $delay >= $skew_keep} { set cell $candidate; break }
    }
    if {$cell eq ""} {
      puts $log [format "round %d: %s misses by %.3f ns, and the paths it starts have %.3f ns: left" $round $name $need $out]
      continue
    }
    set iterm [[odb::dbBlock_findInst $block $name] findITerm CLK]
    dict lappend chosen [list [[$iterm getNet] getName] $cell] [list $iterm $name $need]
  }
  if {![dict size $chosen]} {
    global_route -end_incremental
    break
  }
  dict for {key members} $chosen {
    lassign $key leaf cell
    set pins [lmap member $members { get_pins [lindex $member 1]/CLK }]
    set xs [lmap member $members { expr {[[[[lindex $member 0] getInst] getBBox] xMin] / double($dbu)} }]
    set ys [lmap member $members { expr {[[[[lindex $member 0] getInst] getBBox] yMin] / double($dbu)} }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name skew_${round}_$inserted -net_name skew_net_${round}_$inserted
    incr inserted
    puts $log [format "round %d: %d registers of %s clocked later through %s, the worst missing by %.3f ns" $round \
      [llength $members] $leaf $cell [tcl::mathfunc::max {*}[lmap member $members { lindex $member 2 }]]]
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/skew_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(OUT).spef
  read_corner_spef $::env(OUT).spef
  puts $log [format "after round %d: worst setup slack %.3f ns, worst hold slack %.3f ns, %d pins over slew or load limits, %d skew buffers" \
    $round [sta::worst_slack -max] [sta::worst_slack -min] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] $inserted]
}
check_antennas -report_file $reports/antenna_skew_eco.txt
close $log

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_guides $::env(OUT).guide
