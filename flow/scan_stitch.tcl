source flow/settings.tcl
set_thread_count $threads
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(IN).odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
}

# position along a serpentine through bands of rows, so that neighbours in the order are neighbours on the die
proc serpentine {inst} {
  global dbu row_height scan_band_rows
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set band [expr {int($y / ($scan_band_rows * $row_height))}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

# scan flops by domain
set domains [dict create core_clk {} dma_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} { error "[$inst getName] is clocked from '$port'" }
  dict lappend domains $port [list {*}[serpentine $inst] $inst]
}
foreach port [dict keys $domains] {
  dict set domains $port [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $domains $port]]] { lindex $entry 2 }]
}

# a synchronizer's first stage: a sync_q flop whose data comes from outside its own mus_sync
proc first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set at [string first ".sync_q\[" $name]
  if {$at < 0} { return 0 }
  set own [string range $name 0 $at]
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string first $own [string map {\\ {}} [[$iterm getInst] getName]]] == 0} { return 0 }
  }
  return 1
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# cut each domain's order into chains of equal length; a chain never ends on a synchronizer's first stage
set chains {}
foreach {port count} [list core_clk $core_chains dma_clk $dma_chains] {
  set flops [dict get $domains $port]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [first_stage [lindex $chain $last]]} { incr last -1 }
    if {$last < [llength $chain] - 1} {
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }
    lappend chains $chain
  }
}

# stitch: scan_in through a buffer to the first flop, Q to the next flop's SCD, the last Q through a buffer to scan_out
set buffer_master [$db findMaster $scan_buffer]
proc port_buffer {name port input output} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
set report [open $::env(REPORTS)/scan_chains.txt w]
set number 0
foreach chain $chains {
  set in_term [$block findBTerm "scan_in\[$number\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$number\]"]
    $in_term connect $in_net
  }
  set previous [odb::dbNet_create $block "scan_in_chain_$number"]
  port_buffer "scan_in_buffer_$number" $in_term $in_net $previous
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
  }

  # scan_out leaves the tie that held it low in the RTL
  set out_term [$block findBTerm "scan_out\[$number\]"]
  $out_term disconnect
  set out_net [odb::dbNet_create $block "scan_out_chain_$number"]
  $out_term connect $out_net
  port_buffer "scan_out_buffer_$number" $out_term $previous $out_net

  puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $number \
    [expr {$number < $core_chains ? "core_clk" : "dma_clk"}] [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr number
}

# ties and buffers left driving nothing
foreach pass {1 2} {
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
  }
}

# scan_en tree: loads taken in serpentine order, eight to a buffer, level by level
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$scan_enable getITerms] { list {*}[serpentine [$iterm getInst]] $iterm }]
set loads [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $loads]] { lindex $entry 2 }]
set level 0
while {[llength $loads] > $scan_fanout} {
  set drivers {}
  for {set start 0} {$start < [llength $loads]} {incr start $scan_fanout} {
    set group [lrange $loads $start [expr {$start + $scan_fanout - 1}]]
    set index [llength $drivers]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_enable
    lappend drivers [$buffer findITerm A]
  }
  puts $report "scan_en level $level: [llength $drivers] buffers"
  set loads $drivers
  incr level
}
close $report

# supply pins of the cells added in this stage
global_connect

write_db $::env(OUT).odb
write_def $::env(OUT).def
