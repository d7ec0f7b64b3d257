# make check-floorplan: DEF is the placed layout, CASE an edit of it for a test
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc plain {name} {
  string map {\\ {}} $name
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set wrong {}
foreach {name box want} [list die $die $die_box core $core $core_box] {
  set have [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
  foreach value $have goal $want {
    if {abs($value - $goal) > 0.001} { lappend wrong "$name [format {%.2f %.2f %.2f %.2f} {*}$have], not $want"; break }
  }
}
verdict outline [expr {$wrong eq {}}] [expr {$wrong eq {} ? [format "die %.2f x %.2f um, core %.2f x %.2f um, as fixed" \
  [microns [$die dx]] [microns [$die dy]] $core_width $core_height] : [join $wrong {; }]}]

# The core is fixed, so the figure measures the netlist. The placed design may sit from half a point under the planned
# start to 3 points over it for the port, scan enable and repair buffers that placement adds (route-13: 51.9% at the
# start, 54.3% placed), and 1.5 points more for the RTL changed after the freeze (route-16: 53.2% at the start, 55.6%
# placed). Under that band logic has gone missing against the frozen RTL; over it the core is fuller than planned.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set ceiling [expr {100 * $utilization + $utilization_after_freeze + $utilization_allowance}]
verdict utilization [expr {$used >= 100 * $utilization - 0.5 && $used <= $ceiling}] \
  [format "%.1f%% of the core, at most %.1f%%: planned %.0f%% at the start, %.1f points for the RTL after freeze and %.0f of port, scan enable and repair buffers" \
  $used $ceiling [expr {100 * $utilization}] $utilization_after_freeze $utilization_allowance]

# macros: columns, pairs face to face, bank 0 at the south
set log {}
set cache {}
foreach inst $macros {
  set name [plain [$inst getName]]
  if {[regexp {^g_bank\[(\d+)\]\.u_bank\.u_way([01])\.u_macro$} $name -> bank way]} {
    dict set log $bank $way $inst
  } elseif {[regexp {^u_seg_cache\.g_macro\[([0-3])\]\.u_sram\.u_macro$} $name -> index]} {
    dict set cache [expr {$index / 2}] [expr {$index % 2}] $inst
  } else {
    verdict macros 0 "$name is no log way or cache macro"
  }
}
verdict macro_count [expr {[dict size $cache] == 2 && [llength $macros] == 2 * [dict size $log] + 4}] \
  "[dict size $log] log banks and [dict size $cache] cache pairs"

proc check_pair {label lower upper channel} {
  set low [$lower getBBox]
  set high [$upper getBBox]
  set gap [microns [expr {[$high yMin] - [$low yMax]}]]
  set ok [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0" && [$low xMin] == [$high xMin]
    && $gap >= [lindex $channel 0] && $gap <= [lindex $channel 1]}]
  verdict orientation $ok [format "%s: lower %s, upper %s, channel %.2f um" $label [$lower getOrient] [$upper getOrient] $gap]
  return [list [$low yMin] [$high yMax]]
}
set previous {}
foreach bank [lsort -integer [dict keys $log]] {
  set span [check_pair "bank $bank" [dict get $log $bank 0] [dict get $log $bank 1] $log_channel_range]
  if {$previous ne {}} {
    set gap [microns [expr {[lindex $span 0] - [lindex $previous 1]}]]
    verdict pair_gap [expr {$gap >= $pair_gap && $gap < $pair_gap + 4}] [format "bank %d above bank %d by %.2f um" $bank [expr {$bank - 1}] $gap]
  }
  set previous $span
}
foreach pair {0 1} {
  check_pair "cache pair $pair" [dict get $cache $pair 0] [dict get $cache $pair 1] \
    [list [expr {$cache_channel - 4}] [expr {$cache_channel + 4}]]
}
set log_x [microns [[[dict get $log 0 0] getBBox] xMin]]
set cache_x [microns [[[dict get $cache 0 0] getBBox] xMin]]
set west [expr {$log_x - $halo - [microns [$core xMin]]}]
set middle [expr {$cache_x - $log_x - [microns [[[dict get $log 0 0] getMaster] getWidth]] - 2 * $halo}]
verdict columns [expr {$log_x < $cache_x && abs($west / $middle - double($west_strip) / $spine) < 0.05}] \
  [format "west strip %.1f um, spine %.1f um" $west $middle]

# keep-out around every macro
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo * $dbu && [$box xMin] < [$keep xMax] + $halo * $dbu
        && [$box yMax] > [$keep yMin] - $halo * $dbu && [$box yMin] < [$keep yMax] + $halo * $dbu} {
      incr intruders
      if {$intruders == 1} { set first "[$inst getName] by [$macro getName]" }
    }
  }
}
verdict halo [expr {$intruders == 0}] [expr {$intruders ? "$intruders cells within $halo um of a macro, first $first" : "no cell within $halo um of a macro"}]

# channel mouths and the room around each bank arbiter
proc density {x0 y0 x1 y1} {
  global block dbu
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set w [expr {min([$box xMax], $x1 * $dbu) - max([$box xMin], $x0 * $dbu)}]
    set h [expr {min([$box yMax], $y1 * $dbu) - max([$box yMin], $y0 * $dbu)}]
    if {$w > 0 && $h > 0} { set area [expr {$area + double($w) * $h}] }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set w [expr {min([$box xMax], $x1 * $dbu) - max([$box xMin], $x0 * $dbu)}]
    set h [expr {min([$box yMax], $y1 * $dbu) - max([$box yMin], $y0 * $dbu)}]
    if {$w > 0 && $h > 0} { set rows [expr {$rows + double($w) * $h}] }
  }
  expr {$rows > 0 ? 100 * $area / $rows : 0}
}
set worst_mouth 0
set worst_arbiter 0
foreach {kind pairs} [list log $log cache $cache] {
  dict for {index ways} $pairs {
    set low [[dict get $ways 0] getBBox]
    set high [[dict get $ways 1] getBBox]
    set x0 [microns [$low xMin]]
    set x1 [microns [$low xMax]]
    set y0 [microns [$low yMax]]
    set y1 [microns [$high yMin]]
    foreach mouth [list [density $x0 $y0 [expr {$x0 + $mouth_depth}] $y1] [density [expr {$x1 - $mouth_depth}] $y0 $x1 $y1]] {
      set worst_mouth [expr {max($worst_mouth, $mouth)}]
    }
    if {$kind ne "log"} continue
    set pins {}
    foreach iterm [[dict get $ways 0] getITerms] {
      if {[string match A_ADDR* [[$iterm getMTerm] getName]]} { lappend pins [microns [[$iterm getBBox] xMin]] }
    }
    set centre [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
    set worst_arbiter [expr {max($worst_arbiter, [density [expr {$centre - $arbiter_reach}] $y0 [expr {$centre + $arbiter_reach}] $y1])}]
  }
}
verdict mouths [expr {$worst_mouth <= $mouth_density}] [format "fullest channel mouth %.1f%%, at most %d%%" $worst_mouth $mouth_density]
verdict arbiters [expr {$worst_arbiter <= $arbiter_density}] [format "fullest arbiter area %.1f%%, at most %d%% so that 30%% stays free" $worst_arbiter $arbiter_density]

# pins by edge, layer and bit order
set handle [open $pin_order]
set listed {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set ports [lassign $line edge layer span]
  set last -1
  set wrong {}
  foreach port $ports {
    set names [lsort -dictionary [lmap term [$block getBTerms] {
      set name [$term getName]
      if {$name eq $port || [regexp "^$port\\\[\\d+\\\]\$" $name]} { set name } else continue
    }]]
    set bits [lmap name $names { $block findBTerm $name }]
    if {$bits eq {}} { lappend wrong "$port missing" }
    foreach term $bits {
      lappend listed [$term getName]
      set pin [lindex [$term getBPins] 0]
      set box [lindex [$pin getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $edge {
        west  { set on [expr {[$box xMin] == [$die xMin]}]; set along $y }
        east  { set on [expr {[$box xMax] == [$die xMax]}]; set along $y }
        south { set on [expr {[$box yMin] == [$die yMin]}]; set along $x }
        north { set on [expr {[$box yMax] == [$die yMax]}]; set along $x }
      }
      if {!$on} { lappend wrong "[$term getName] off the $edge edge" }
      if {[[$box getTechLayer] getName] ne $layer} { lappend wrong "[$term getName] on [[$box getTechLayer] getName]" }
      if {$along <= $last} { lappend wrong "[$term getName] out of order" }
      set last $along
    }
  }
  verdict pins [expr {$wrong eq {}}] "$edge edge on $layer, [lindex $ports 0] to [lindex $ports end][expr {$wrong eq {} ? {} : ": [lrange $wrong 0 4]"}]"
}
close $handle
set unlisted [lmap term [$block getBTerms] {
  if {[$term getName] in $listed || [$term getSigType] in {POWER GROUND}} continue
  $term getName
}]
verdict pin_order [expr {$unlisted eq {}}] [expr {$unlisted eq {} ? "every port is in the pin order" : "not in the pin order: $unlisted"}]

# routing layers: signals and pins on Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2
set top_signal [[[ord::get_db] getTech] findLayer [lindex [split $signal_layers -] 1]]
set high {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$term getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} { lappend high "supply pin [$term getName] on [$layer getName]" }
      } elseif {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
        lappend high "pin [$term getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { lappend high "[$net getName] on TopMetal2" }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        lappend high "[$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
set high [lsort -unique $high]
verdict layers [expr {$high eq {}}] [expr {$high eq {} ? "signals up to [$top_signal getName], supply pins on $supply_pin_layer, TopMetal2 free" : [lrange $high 0 4]}]

# scan chains
proc driven_loads {net {inverted 0}} {
  # loads of a net as seen through the buffers, delay cells and inverter pairs that repair put in, with odd inversions marked
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
      set out [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      if {$out ne "NULL"} { lappend found {*}[driven_loads $out [expr {$inverted ^ ($kind eq "inv")}]] }
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] { lappend found [list $bterm $inverted] }
  return $found
}
proc clock_port {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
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
proc first_stage {flop} {
  set name [plain [$flop getName]]
  set at [string first ".sync_q\[" $name]
  if {$at < 0} { return 0 }
  set own [string range $name 0 $at]
  set net [[$flop findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string first $own [plain [[$iterm getInst] getName]]] == 0} { return 0 }
  }
  return 1
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set chained 0
set lengths {}
set problems {}
for {set chain 0} {$chain < $core_chains + $dma_chains} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set net [$term getNet]
  set length 0
  set clocks {}
  set last ""
  set seen {}
  while 1 {
    set next {}
    foreach entry [driven_loads $net] {
      lassign $entry load inverted
      if {$inverted} continue
      if {[string match *dbBTerm $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} { set next end }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {$next eq "end"} break
    if {[llength $next] != 1} {
      lappend problems "chain $chain breaks after $length flops"
      break
    }
    set last [lindex $next 0]
    if {[dict exists $seen $last]} {
      lappend problems "chain $chain loops"
      break
    }
    dict set seen $last 1
    incr length
    dict set clocks [clock_port [$last findITerm CLK]] 1
    set net [[$last findITerm Q] getNet]
  }
  lappend lengths $length
  incr chained $length
  set expected [expr {$chain < $core_chains ? "core_clk" : "dma_clk"}]
  if {[dict keys $clocks] ne [list $expected]} { lappend problems "chain $chain clocked by [dict keys $clocks]" }
  if {$last ne "" && [first_stage $last]} { lappend problems "chain $chain ends on the first stage [$last getName]" }
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > $chain_balance} { lappend problems [format "core chains differ by %.1f%%" $spread] }
if {$chained != $scan_flops} { lappend problems "$chained of $scan_flops scan flops are chained" }
verdict chains [expr {$problems eq {}}] [expr {$problems eq {} ? "lengths $lengths, core chains within [format %.1f $spread]%, every scan flop chained once" : [lrange $problems 0 4]}]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
