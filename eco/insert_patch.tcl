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
source $::env(PATCH)

# extracted wires of the routed base, for the clock arrivals at its leaves
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef
read_corner_spef $::env(OUT).spef

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
set log [open $reports/insert_patch.txt w]

# fill off, edits followed by the router
remove_fillers
global_route -start_incremental
set touched [dict create]
proc join_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# names of the netlist in the database, where brackets of a flat name are escaped
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc find_net {name} {
  global block
  foreach candidate [list [db_name $name] $name] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  error "no net $name in the database"
}
proc find_inst {name} {
  global block
  foreach candidate [list [db_name $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "no instance $name in the database"
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# new nets, cells and registers
# The database's create calls return NULL on a name it already holds, and a patch laid on an earlier one
# must not take that object over, so every such return stops the stage.
proc master_of {name} {
  global db
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "insert_patch: no master $name in the libraries" }
  return $master
}
foreach name $patch_nets {
  if {[odb::dbNet_create $block $name] eq "NULL"} { error "insert_patch: net $name cannot be created, the name is taken" }
}
set created {}
set new_cells [dict create]
foreach entry $patch_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [master_of $master] $name]
  if {$inst eq "NULL"} { error "insert_patch: cell $name cannot be created, the name is taken" }
  lappend created $inst $connections
}
foreach entry $patch_registers {
  lassign $entry name master connections
  if {![dict exists $scan_twins $master]} { error "insert_patch: no scan flop for $master of $name" }
  set inst [odb::dbInst_create $block [master_of [dict get $scan_twins $master]] [db_name $name]]
  if {$inst eq "NULL"} { error "insert_patch: register $name cannot be created, the name is taken" }
  lappend created $inst $connections
}
puts $log "created [expr {[llength $created] / 2}] cells: [llength $patch_cells] logic, [llength $patch_registers] scan flops"

foreach {inst connections} $created {
  dict set new_cells [$inst getName] 1
}

# first places of the new cells
set anchors [dict create]
foreach entry $patch_rewires {
  lassign $entry name pin reference
  if {[lindex $reference 0] eq "new"} {
    dict lappend anchors [lindex $reference 1] [center [find_inst $name]]
  }
}
set places [dict create]
foreach {inst connections} $created {
  foreach {pin reference} $connections {
    if {[[[$inst findITerm $pin] getMTerm] getIoType] eq "OUTPUT" && [dict exists $anchors [lindex $reference 1]]} {
      dict set places $inst [mean [dict get $anchors [lindex $reference 1]]]
    }
  }
}
for {set round 0} {$round < 20} {incr round} {
  set output_place [dict create]
  dict for {inst place} $places {
    foreach {pin reference} [dict get $created $inst] {
      if {[[[$inst findITerm $pin] getMTerm] getIoType] eq "OUTPUT"} { dict set output_place [lindex $reference 1] $place }
    }
  }
  foreach {inst connections} $created {
    if {[dict exists $places $inst]} continue
    set points {}
    foreach {pin reference} $connections {
      lassign $reference sort target
      if {$sort eq "new"} {
        if {[dict exists $output_place $target]} { lappend points [dict get $output_place $target] }
        foreach {other other_connections} $created {
          if {[dict exists $places $other]} {
            foreach {other_pin other_reference} $other_connections {
              if {$other_reference eq $reference} { lappend points [dict get $places $other] }
            }
          }
        }
      } elseif {$round >= 10} {
        set driver [[find_net [lindex $target 0]] getFirstOutput]
        if {$driver ne "NULL"} { lappend points [center [$driver getInst]] }
      }
    }
    if {[llength $points]} { dict set places $inst [mean $points] }
  }
}
foreach {inst connections} $created {
  if {![dict exists $places $inst]} { error "no place found for [$inst getName]" }
  lassign [dict get $places $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# nearest net of a value
proc nearest_net {names place} {
  set best ""
  set best_distance 1e18
  foreach name $names {
    set net [find_net $name]
    foreach iterm [$net getITerms] {
      set gap [distance [center [$iterm getInst]] $place]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set gap [distance [list [$box xMin] [$box yMin]] $place]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  return $best
}
proc reference_net {reference place} {
  lassign $reference sort target
  if {$sort eq "new"} { return [find_net $target] }
  return [nearest_net $target $place]
}

# connections of the new cells
foreach {inst connections} $created {
  foreach {pin reference} $connections {
    join_pin [$inst findITerm $pin] [reference_net $reference [center $inst]]
  }
}

# rewired pins
set left {}
foreach entry $patch_rewires {
  lassign $entry name pin reference
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend left [$old getName] }
  join_pin $iterm [reference_net $reference [center $inst]]
}
puts $log "rewired [llength $patch_rewires] pins"

# dead logic
set removed 0
while {[llength $left]} {
  set net [$block findNet [lindex $left 0]]
  set left [lrange $left 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$loads || $driver eq ""} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend left [$input getName]
      dict set touched [$input getName] 1
    }
  }
  puts $log "removed [$inst getName] ([[$inst getMaster] getName])"
  # a new cell whose loads were all rewired away goes too, and leaves the list of new cells
  set kept {}
  foreach {new_inst connections} $created {
    if {$new_inst ne $inst} { lappend kept $new_inst $connections }
  }
  set created $kept
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  incr removed
}
puts $log "removed $removed cells that drove nothing"

# clock port and inversions of a net
proc clock_source {net} {
  set inversions 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} { return "" }
    if {[string match sg13g2_inv_* [$master getName]]} { incr inversions }
    set net [$input getNet]
  }
}

# clock leaves with room
set leaves {}
foreach net [$block getNets] {
  set sinks [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {![llength $sinks] || [llength $sinks] >= $leaf_fanout} continue
  if {[lsearch -exact [lmap iterm $sinks { [$iterm getMTerm] getName }] CLK] < 0} continue
  lassign [clock_source $net] port inversions
  if {$port eq "" || $inversions % 2 || $port ne $core_clock_port} continue
  lappend leaves $net
}
set new_flops [lmap {inst connections} $created { if {![[$inst getMaster] isSequential]} continue; set inst }]

# clock arrivals
# Arrivals are the timer's latest at the slow corner (the larger of the two loaded) in functional mode, on the
# extracted tree. Both modes share the tree, since scan_mode selects only the resets, and the slow corner has the
# longest insertion delays and so the widest spread. They are all read before the first new sink joins a leaf,
# because a joined net loses its extracted wires.
proc pin_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}
proc register_arrival {inst} {
  set arrivals {}
  foreach iterm [$inst getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin eq "NULL" || [$iterm getNet] eq "NULL" || ![get_property $pin is_register_clock]} continue
    lappend arrivals [pin_arrival $iterm]
  }
  if {![llength $arrivals]} { return "" }
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}
set leaf_arrivals [dict create]
foreach net $leaves {
  set arrivals [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; pin_arrival $iterm }]
  dict set leaf_arrivals [$net getName] [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# registers that each new flop exchanges data with
set partners [dict create]
set base_arrivals [dict create]
foreach flop $new_flops {
  set pins [list [sta::db_to_sta_pin [$flop findITerm D]]]
  set cells [get_fanin -to $pins -flat -startpoints_only -only_cells]
  set outputs [lmap iterm [$flop getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    sta::db_to_sta_pin $iterm
  }]
  if {[llength $outputs]} { lappend cells {*}[get_fanout -from $outputs -flat -endpoints_only -only_cells] }
  set names {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {$inst eq $flop || [dict exists $names $name]} continue
    dict set names $name 1
    if {![dict exists $new_cells $name]} {
      set arrival [register_arrival $inst]
      if {$arrival ne ""} { dict set base_arrivals $name $arrival }
    }
  }
  dict set partners [$flop getName] [dict keys $names]
}

# leaf of each new flop, the closest in arrival to its partners
# Within reach means a leaf driver at most 150 um from the flop, the reach over which the tree builder moved
# sinks between leaves, so a driver sized for its own cluster is not loaded with a long extra wire.
set leaf_reach 150
proc known_partners {flop} {
  global partners base_arrivals flop_arrivals
  lmap name [dict get $partners [$flop getName]] {
    if {[dict exists $base_arrivals $name]} {
      dict get $base_arrivals $name
    } elseif {[dict exists $flop_arrivals $name]} {
      dict get $flop_arrivals $name
    } else continue
  }
}
set flop_arrivals [dict create]
set order [lsort -integer -decreasing -index 1 [lmap flop $new_flops { list $flop [llength [known_partners $flop]] }]]
foreach entry $order {
  set flop [lindex $entry 0]
  set arrivals [known_partners $flop]
  if {![llength $arrivals]} { error "no register with a clock exchanges data with [$flop getName]" }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set best ""
  set candidates 0
  foreach net $leaves {
    set sinks [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $sinks] >= $leaf_fanout} continue
    set reach [expr {[distance [center [[$net getFirstOutput] getInst]] [center $flop]] / double($dbu)}]
    if {$reach > $leaf_reach} continue
    incr candidates
    set gap [tcl::mathfunc::min {*}[lmap iterm $sinks { distance [center [$iterm getInst]] [center $flop] }]]
    set error [expr {abs([dict get $leaf_arrivals [$net getName]] - $target)}]
    if {$best eq "" || $error < [lindex $best 1] || ($error == [lindex $best 1] && $gap < [lindex $best 2])} {
      set best [list $net $error $gap $reach]
    }
  }
  if {$best eq ""} { error "no clock leaf with room within $leaf_reach um of [$flop getName]" }
  lassign $best net error gap reach
  join_pin [$flop findITerm CLK] $net
  set arrival [dict get $leaf_arrivals [$net getName]]
  dict set flop_arrivals [$flop getName] $arrival
  puts $log [format "clock of %s: %d leaves with room within %d um, leaf %s at %.3f ns against %.3f ns from %d registers (%+.3f ns), driver %.1f um and nearest sink %.1f um away, %d sinks now" \
    [$flop getName] $candidates $leaf_reach [$net getName] $arrival $target [llength $arrivals] [expr {$arrival - $target}] \
    $reach [expr {$gap / double($dbu)}] [expr {[llength [$net getITerms]] - 1}]]
}

# scan chains and enable
proc next_scan_pin {flop} {
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
  }
  return ""
}
set scan_flops [lmap inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [dict exists $new_cells [$inst getName]]} continue
  set inst
}]
foreach flop $new_flops {
  set best ""
  set best_distance 1e18
  foreach other $scan_flops {
    if {[[$other findITerm CLK] getNet] eq "NULL"} continue
    lassign [clock_source [[$other findITerm CLK] getNet]] port
    set gap [distance [center $other] [center $flop]]
    if {$gap < $best_distance && $port eq $core_clock_port && [next_scan_pin $other] ne ""} {
      set best $other
      set best_distance $gap
    }
  }
  set next [next_scan_pin $best]
  join_pin [$flop findITerm SCD] [[$best findITerm Q] getNet]
  join_pin $next [[$flop findITerm Q] getNet]
  lappend scan_flops $flop
  puts $log [format "scan chain: %s after %s and before %s" [$flop getName] [$best getName] [[$next getInst] getName]]

  # the enable of a nearby scan flop, since repair has put inverters into the scan_en tree and a net's name
  # no longer tells its polarity
  set enable ""
  set best_distance 1e18
  foreach other $scan_flops {
    set net [[$other findITerm SCE] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $scan_fanout} continue
    set gap [distance [center $other] [center $flop]]
    if {$gap < $best_distance} {
      set enable $net
      set best_distance $gap
    }
  }
  if {$enable eq ""} { error "no scan_en net has room for [$flop getName]" }
  join_pin [$flop findITerm SCE] $enable
  puts $log [format "scan enable of %s from %s" [$flop getName] [$enable getName]]
}

# placement with the base locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
foreach {inst connections} $created {
  lassign [center $inst] x y
  puts $log [format "placed %s (%s) at %.1f %.1f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# incremental route of touched nets
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts $log "nets rerouted: [dict size $touched] touched, $rerouted of them had wires"
close $log
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
# A call that stops with violations is called again, with the wires of the nets that it names taken away and
# routed again globally, so that the router can lay them anew around the crowding. On the base of route-25 the first
# call left 70 at the west mouth of bank 0's channel, where the base routes at its densest, and further calls that
# kept those wires went only to 28.
proc violating_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach line [regexp -all -inline -line {^\s*srcs:.*$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set nets $name 1 }
  }
  return [list [regexp -all -line {^violation type:} $text] [dict keys $nets]]
}
for {set call 1} {$call <= 4} {incr call} {
  detailed_route -output_drc $reports/patch_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  lassign [violating_nets $reports/patch_drc.rpt] left nets
  puts "insert_patch: detailed routing call $call left $left violations on [llength $nets] nets"
  if {$left == 0 || $call == 4} break
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set touched [$net getName] 1
  }
  global_route -end_incremental
}
check_antennas -report_file $reports/antenna_patch.txt

set file [open $::env(OUT).cells w]
foreach {inst connections} $created {
  puts $file [$inst getName]
}
close $file
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
