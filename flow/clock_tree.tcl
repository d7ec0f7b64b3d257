source flow/settings.tcl
set_thread_count $threads
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(IN).odb
read_sdc $::env(SDC)
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# macro columns and the channels of their pairs, the log column being the western one
set columns {}
set channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  if {![dict exists $columns $x0]} { dict set columns $x0 [list [$box xMax] [$box yMin] [$box yMax]] }
  lassign [dict get $columns $x0] x1 y0 y1
  dict set columns $x0 [list $x1 [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
  if {[$inst getOrient] ne "MX"} continue
  set upper ""
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || [$other getOrient] ne "R0"} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] == $x0 && [$other_box yMin] > [$box yMax] && ($upper eq "" || [$other_box yMin] < $upper)} {
      set upper [$other_box yMin]
    }
  }
  dict lappend channels $x0 [expr {([$box yMax] + $upper) / 2.0 / $dbu}]
}
if {[dict size $columns] != 2} { error "expected two macro columns, found [dict size $columns]" }
lassign [lsort -integer [dict keys $columns]] log_edge cache_edge
proc column {edge} {
  global columns dbu
  lmap value [list $edge {*}[dict get $columns $edge]] { expr {$value / double($dbu)} }
}
lassign [column $log_edge] log_x0 log_x1 log_y0 log_y1
lassign [column $cache_edge] cache_x0 cache_x1 cache_y0 cache_y1
set spine_x0 [expr {$log_x1 + $halo}]
set spine_x1 [expr {$cache_x0 - $halo}]
set spine_x [expr {($spine_x0 + $spine_x1) / 2}]
set east_x0 [expr {$cache_x1 + $halo}]

# dma side registers
# Placement pulls some registers of the DMA domain toward the FIFO words that they read, up to 850 um into the spine.
# They are moved east into the strip, level with where they stood, so that the DMA tree stays in the strip. Their
# data paths are crossings bound to one core period, which the longer wires leave far from.
set dma_root [[$block findBTerm $dma_clock_port] getNet]
set moved 0
foreach iterm [$dma_root getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {[$box xMin] >= $east_x0 * $dbu} continue
  $inst setLocation [expr {round(($east_x0 + $core_x1) / 2 * $dbu)}] [$box yMin]
  incr moved
}

# clock gates at the middle of their registers
# Placement leaves a gate beside the logic of its enable. On route-18 the 64 payload registers of a GC entry spread
# over up to 1.7 mm toward the check queue, the gate stood at one end, and its subtree gave the latest clock arrival
# of the block (3.109 ns routed, against the cap of 3.0 ns). Each gate goes to the centre of its registers' bounding
# box, so that its subtree reaches half as far; the enable crosses that distance instead, within a core period.
set gates_moved 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {$xs eq {}} continue
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr gates_moved
}
detailed_placement

# branch levels: the band below each column, its channels and the band above it
proc levels {edge y0 y1} {
  global channels core_y0 core_y1 halo
  set bands [list [expr {($core_y0 + $y0 - $halo) / 2}] [expr {($y1 + $halo + $core_y1) / 2}]]
  lsort -real [concat $bands [dict get $channels $edge]]
}
set west_levels [levels $log_edge $log_y0 $log_y1]
set east_levels [levels $cache_edge $cache_y0 $cache_y1]
set spine_levels [lsort -real -unique [concat $west_levels $east_levels]]

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} { set best $candidate }
  }
  return $best
}

# sinks of the core clock by region and kind
# A region is a zone across the die (west strip, log column, spine, cache column, east strip) at the branch level
# nearest to the sink. Clock gates get a tap of their own in each region, because their registers come one gate and
# one subtree later than the plain sinks beside them.
set root [[$block findBTerm $core_clock_port] getNet]
set regions {}
foreach iterm [$root getITerms] {
  lassign [centre $iterm] x y
  if {$x < $spine_x0} {
    set zone [expr {$x < $log_x0 - $halo ? "west" : "log"}]
    set level [nearest $y $west_levels]
  } elseif {$x > $spine_x1} {
    set zone [expr {$x > $east_x0 ? "east" : "cache"}]
    set level [nearest $y $east_levels]
  } else {
    set zone spine
    set level [nearest $y $spine_levels]
  }
  set kind [expr {[[$iterm getInst] findITerm GCLK] ne "NULL" ? "gates" : "registers"}]
  dict lappend regions [list $zone $level] [list $kind $iterm]
}

# trunk and branch buffers stand where they are put, and the legalizer takes each to the nearest free site
set trunk_master [$db findMaster $trunk_buffer]
set count 0
proc repeater {input x y} {
  global block dbu trunk_master count
  set inst [odb::dbInst_create $block $trunk_master "clock_trunk_$count"]
  set output [odb::dbNet_create $block "clock_trunk_net_$count"]
  $output setSigType CLOCK
  incr count
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu) - [$trunk_master getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}
proc chain {input x0 y0 x1 y1} {
  global trunk_segment
  set steps [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $trunk_segment)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set net [repeater $net [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
  }
  return $net
}

# trunk: from the port north along the spine to a hub at mid height, whose wire runs the spine's length
# Every branch level hangs on the hub's wire through a buffer of its own, so that no level waits for another.
set port_box [[lindex [[$block findBTerm $core_clock_port] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set hub_y [expr {($core_y0 + $core_y1) / 2}]
set entry [repeater $root $port_x [expr {$core_y0 + 2}]]
set hub [chain $entry $port_x [expr {$core_y0 + 2}] $spine_x $hub_y]
set level_nets {}
foreach level $spine_levels {
  dict set level_nets $level [repeater $hub $spine_x $level]
}

# branches: west from the trunk to the middle of the log column and on through its channel or band to the strip,
# east likewise through the cache column; each region's tap takes the branch where the region lies
set log_x [expr {($log_x0 + $log_x1) / 2}]
set cache_x [expr {($cache_x0 + $cache_x1) / 2}]
set west_x [expr {($core_x0 + $log_x0 - $halo) / 2}]
set east_x [expr {($east_x0 + $core_x1) / 2}]
set taps {}
set register_taps {}
proc tap {input x y sinks} {
  global taps register_taps
  foreach kind {registers gates} {
    set iterms [lmap sink $sinks { if {[lindex $sink 0] ne $kind} continue; lindex $sink 1 }]
    if {$iterms eq {}} continue
    set net [repeater $input $x $y]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend taps $net
    if {$kind eq "registers"} { lappend register_taps $net }
  }
}
foreach level $spine_levels {
  set trunk [dict get $level_nets $level]
  if {[dict exists $regions [list spine $level]]} {
    tap $trunk $spine_x $level [dict get $regions [list spine $level]]
  }
  foreach {near far column_x strip_x edge levels} [list \
      log west $log_x $west_x [expr {$log_x0 - $halo}] $west_levels \
      cache east $cache_x $east_x $east_x0 $east_levels] {
    if {$level ni $levels} continue
    if {[dict exists $regions [list $near $level]]} {
      tap $trunk $column_x $level [dict get $regions [list $near $level]]
    }
    if {[dict exists $regions [list $far $level]]} {
      set middle [repeater $trunk $column_x $level]
      tap [chain $middle $column_x $level $edge $level] $strip_x $level [dict get $regions [list $far $level]]
    }
  }
}
set trunk_buffers $count
detailed_placement

# subtrees below every tap and clock gate, and the DMA tree
set gated {}
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend gated [[$output getNet] getName] }
}
# Clusters are held to a span and the sinks to a slew: without either, some leaves of route-09 reached sinks 500 to
# 700 um apart, and sign-off found 23 clock pins over 150 ps at the typical corner.
clock_tree_synthesis -sink_clustering_size $leaf_fanout -sink_clustering_max_diameter $leaf_diameter -max_slew $leaf_slew \
  -clk_nets [concat [lmap net $taps { $net getName }] $gated [list [$dma_root getName]]]

# weak leaf drivers
# The tree builder sizes a leaf's driver by its own estimate at the slow corner. On route-16 a leaf that it drove with
# sg13g2_buf_1 reached 149.8 ps at three clock pins at the typical corner, against the limit of 150 ps, so such drivers
# take the next drive up before the tree is balanced.
lassign $leaf_driver_upsize weak_driver strong_driver
set strong_master [$db findMaster $strong_driver]
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $weak_driver || ![string match clkbuf_* [$inst getName]]} continue
  $inst swapMaster $strong_master
  incr upsized
}

# nets that the tree builder left wider than the fanout limit, such as the hub and taps of clock gates alone, are
# cut in halves across their longer side until each part fits, and each part gets a buffer at its centre
set splits 0
proc halves {loads} {
  if {[llength $loads] <= $::leaf_fanout} { return [list $loads] }
  set points [lmap iterm $loads { list {*}[centre $iterm] $iterm }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -real -index [expr {$wide ? 0 : 1}] $points] { lindex $point 2 }]
  set middle [expr {[llength $sorted] / 2}]
  concat [halves [lrange $sorted 0 [expr {$middle - 1}]]] [halves [lrange $sorted $middle end]]
}
proc split_net {net} {
  global block dbu trunk_master splits
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] <= $::leaf_fanout} return
  foreach part [halves $loads] {
    set x 0.0
    set y 0.0
    foreach iterm $part {
      lassign [centre $iterm] px py
      set x [expr {$x + $px / [llength $part]}]
      set y [expr {$y + $py / [llength $part]}]
    }
    set buffer [odb::dbInst_create $block $trunk_master "clock_split_$splits"]
    set output [odb::dbNet_create $block "clock_split_net_$splits"]
    $output setSigType CLOCK
    incr splits
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  split_net $net
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { split_net $net }
}
detailed_placement

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# sinks below a net, through clock buffers and gates
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { set output [$inst findITerm X] }
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { set output [$inst findITerm Y] }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[sinks [$output getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
proc latest {net} {
  set latest 0
  foreach iterm [sinks $net] {
    set latest [expr {max($latest, [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise])}]
  }
  return $latest
}

# balance: every register tap and every clock gate that is early gets buffers ahead of it, until it is within the
# tolerance of the latest; gates are balanced one by one, because their own subtrees differ in depth
set groups {}
foreach net $register_taps {
  lappend groups [list [[[driver $net] getInst] findITerm A] $net]
}
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend groups [list [$inst findITerm CLK] [$output getNet]] }
}

# The DMA tree is delayed at its root to the latency of the core tree. In scan mode both clocks come from the tester
# and scan_en is timed against both, so with trees 1.9 ns apart no arrival of scan_en meets hold at the core flops
# and the DMA flops at once.
set dma_input [lindex [lmap iterm [$dma_root getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }] 0]
if {[llength [$dma_root getITerms]] != 1} { error "the DMA tree has no single root cell" }
set dma_output [lindex [lmap iterm [[$dma_input getInst] getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
lappend groups [list $dma_input [$dma_output getNet]]
set_propagated_clock [all_clocks]
set pad_master [$db findMaster $pad_buffer]
set pads 0
estimate_parasitics -placement
set target 0
set target_group ""
foreach group $groups {
  set latest [latest [lindex $group 1]]
  if {$latest > $target} {
    set target $latest
    set target_group [[[lindex $group 0] getInst] getName]
  }
}
while 1 {
  estimate_parasitics -placement
  set early 0
  foreach group $groups {
    lassign $group input output
    if {[latest $output] > $target - $balance_tolerance} continue
    set box [[$input getInst] getBBox]
    set pad [odb::dbInst_create $block $pad_master "clock_pad_$pads"]
    set padded [odb::dbNet_create $block "clock_pad_net_$pads"]
    $padded setSigType CLOCK
    incr pads
    set net [$input getNet]
    $input disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $padded
    $input connect $padded
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    incr early
  }
  if {$early == 0} break
  detailed_placement
}

# leaves with room for one more register
# The ECO adds registers beside the configuration registers and the bank arbiters, so every leaf that clocks one of
# them keeps at most seven sinks. A surplus sink goes to the nearest other leaf with room behind the same clock gate,
# or behind none, and with the same count of inversions.
proc origin {net} {
  set inversions 0
  while {[set output [driver $net]] ne ""} {
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} { return [list [$inst getName] [expr {$inversions % 2}]] }
    if {[string match sg13g2_inv_* $master]} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  list "" [expr {$inversions % 2}]
}
set leaves {}
set origins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [driver $net] eq ""} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {$loads eq {}} continue
  set registers 1
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm GCLK] ne "NULL"} { set registers 0 }
  }
  if {!$registers} continue
  dict set leaves $net $loads
  dict set origins $net [origin $net]
}
proc protected {iterm} {
  global spare_leaf_registers
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  foreach pattern $spare_leaf_registers {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set relieved 0
set unrelieved 0
dict for {net loads} $leaves {
  if {[llength $loads] <= $spare_leaf_fanout || ![llength [lmap iterm $loads { if {![protected $iterm]} continue; set iterm }]]} continue
  lassign [centre [driver $net]] x y
  set surplus ""
  set candidates [lmap iterm $loads { if {[protected $iterm]} continue; set iterm }]
  if {$candidates eq {}} { set candidates $loads }
  foreach iterm $candidates {
    lassign [centre $iterm] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$surplus eq "" || $distance > [lindex $surplus 1]} { set surplus [list $iterm $distance] }
  }
  set surplus [lindex $surplus 0]
  lassign [centre $surplus] sx sy
  set best ""
  dict for {other other_loads} $leaves {
    if {$other eq $net || [dict get $origins $other] ne [dict get $origins $net]} continue
    set limit [expr {[protected $surplus] || [llength [lmap iterm $other_loads { if {![protected $iterm]} continue; set iterm }]] ? $spare_leaf_fanout : $leaf_fanout}]
    if {[llength $other_loads] >= $limit} continue
    lassign [centre [driver $other]] ox oy
    set distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
    if {$distance > $relieve_reach} continue
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other $distance] }
  }
  # with no leaf of room within reach, the sink gets a leaf of its own: a copy of the leaf's driver, fed from the same
  # net and placed at the sink
  if {$best eq ""} {
    set leaf_driver [[driver $net] getInst]
    set feed ""
    foreach iterm [$leaf_driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set feed [$iterm getNet] }
    }
    if {$feed eq ""} { error "leaf driver [$leaf_driver getName] has no input net" }
    set copy [odb::dbInst_create $block [$leaf_driver getMaster] "clock_relief_$unrelieved"]
    set other [odb::dbNet_create $block "clock_relief_net_$unrelieved"]
    $other setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $feed }
      if {[$iterm isOutputSignal]} { $iterm connect $other }
    }
    $copy setLocation [expr {round($sx * $dbu)}] [expr {round($sy * $dbu)}]
    $copy setPlacementStatus PLACED
    $surplus disconnect
    $surplus connect $other
    dict set leaves $net [lsearch -all -inline -not -exact $loads $surplus]
    dict set leaves $other [list $surplus]
    dict set origins $other [dict get $origins $net]
    incr unrelieved
    incr relieved
    continue
  }
  set other [lindex $best 0]
  $surplus disconnect
  $surplus connect $other
  dict set leaves $net [lsearch -all -inline -not -exact $loads $surplus]
  dict lappend leaves $other $surplus
  incr relieved
}
detailed_placement

# report
estimate_parasitics -placement
set reports $::env(REPORTS)
set report [open $reports/clock_tree.txt w]
puts $report "dma registers moved into the east strip: $moved"
puts $report "trunk and branch buffers: $trunk_buffers, buffers of nets cut in parts: $splits, taps: [llength $taps], balancing buffers: $pads, leaves relieved for spare room: $relieved, of them onto leaves of their own: $unrelieved"
puts $report "leaf drivers taken from $weak_driver to $strong_driver: $upsized"
puts $report "clock gates moved to the middle of their registers: $gates_moved"
puts $report [format "balance target %.3f ns, set by %s" $target $target_group]
puts $report [format "branch levels west %s, east %s" [lmap level $west_levels { format %.1f $level }] [lmap level $east_levels { format %.1f $level }]]
foreach net $taps {
  set driver [[driver $net] getInst]
  lassign [centre [driver $net]] x y
  puts $report [format "tap %-22s at %7.1f %7.1f  %5d sinks  latest %.3f ns" [$net getName] $x $y [llength [sinks $net]] [latest $net]]
}
puts $report [format "dma tree latest %.3f ns" [latest [$dma_output getNet]]]
set fanouts {}
set spare_leaves 0
set spare_widest 0
dict for {net loads} $leaves {
  dict incr fanouts [llength $loads]
  if {[llength [lmap iterm $loads { if {![protected $iterm]} continue; set iterm }]]} {
    incr spare_leaves
    set spare_widest [expr {max($spare_widest, [llength $loads])}]
  }
}
puts $report "leaf fanouts (fanout, leaves): [lsort -integer -stride 2 -index 0 $fanouts]"
puts $report "leaves with registers of the ECO's neighbourhood: $spare_leaves, widest $spare_widest sinks"
close $report
report_clock_skew -digits 3 > $reports/clock_skew.txt

write_db $::env(OUT).odb
write_def $::env(OUT).def
