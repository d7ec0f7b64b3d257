source flow/read_routed.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reaches $::env(REACHES)
set fill_types {CORE_SPACER CORE_WELLTAP}

proc plain {name} {
  string map {\\ {}} $name
}

proc sequential {inst} {
  expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}
}

proc signal_nets {inst output} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] != $output || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lappend nets [$iterm getNet]
  }
  return $nets
}

# instances of a bank by the rest of their name
set banks {}
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\[(\d+)\]\.u_bank\.(.*)$} [plain [$inst getName]] -> bank rest]} {
    dict lappend banks $bank [list $rest $inst]
  }
}
proc bank_insts {bank patterns} {
  global banks
  set found {}
  foreach entry [dict get $banks $bank] {
    lassign $entry rest inst
    foreach pattern $patterns {
      if {[string match $pattern $rest] && [sequential $inst]} { lappend found $inst; break }
    }
  }
  return $found
}

# rows by height, for the free site area
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in $fill_types || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc merge {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$merged ne {} && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}

proc overlap {spans x0 x1} {
  set length 0
  foreach span $spans {
    set length [expr {$length + max(0, min($x1, [lindex $span 1]) - max($x0, [lindex $span 0]))}]
  }
  return $length
}

# site area within reach of the cells, and the share of it that cells leave free; fill cells count as free
proc free_area {cells reach} {
  global dbu
  set grow [expr {round($reach * $dbu)}]
  free_area_boxes [lmap inst $cells {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
  }]
}

proc free_area_box {x0 y0 x1 y1} {
  global dbu
  free_area_boxes [list [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
}

proc free_area_boxes {boxes} {
  global rows taken dbu
  set sites 0.0
  set used 0.0
  dict for {y segments} $rows {
    foreach segment $segments {
      lassign $segment row_x0 row_x1 row_y1
      set middle [expr {($y + $row_y1) / 2}]
      set spans {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$middle < $y0 || $middle > $y1 || $x1 <= $row_x0 || $x0 >= $row_x1} continue
        lappend spans [list [expr {max($x0, $row_x0)}] [expr {min($x1, $row_x1)}]]
      }
      if {$spans eq {}} continue
      set spans [merge $spans]
      set height [expr {$row_y1 - $y}]
      set sites [expr {$sites + double([overlap $spans $row_x0 $row_x1]) * $height}]
      if {![dict exists $taken $y]} continue
      foreach cell [dict get $taken $y] {
        set used [expr {$used + double([overlap $spans {*}$cell]) * $height}]
      }
    }
  }
  set sites [expr {$sites / $dbu / $dbu}]
  set used [expr {$used / $dbu / $dbu}]
  list $sites [expr {$sites - $used}] [expr {$sites > 0 ? 100 * ($sites - $used) / $sites : 0}]
}

proc within {inst cells reach} {
  global dbu
  set grow [expr {round($reach * $dbu)}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {$x >= [$other xMin] - $grow && $x <= [$other xMax] + $grow && $y >= [$other yMin] - $grow && $y <= [$other yMax] + $grow} { return 1 }
  }
  return 0
}

proc worst {kind corner from through to} {
  if {$to eq {}} { return [list "" "no endpoint"] }
  set paths [find_timing_paths -path_delay $kind -corner $corner -from $from -through $through -to $to -group_path_count 1]
  if {$paths eq {}} { return [list "" "no path"] }
  set path [lindex $paths 0]
  list [get_property $path slack] \
    "[plain [get_full_name [get_property $path startpoint]]] -> [plain [get_full_name [get_property $path endpoint]]]"
}

set registers [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
  set inst
}]

set report [open $::env(OUT) w]
puts $report "database $::env(ODB), wires $wires"
puts $report "func mode; setup at the slow corner, hold at both; free area is site area without cells, fill cells counted free"

foreach bank [lsort -integer [dict keys $banks]] {
  set heads [bank_insts $bank {gq_count* gc_read_pointer* gc_head_changed* gc_head_free* g_gc_entry*.lpn* \
    host_valid* host_read_pointer* g_host_entry*.lpn*}]
  set starts [bank_insts $bank {read_host* read_relocate*}]
  if {$heads eq {} || [llength $starts] != 2} { error "bank $bank: [llength $heads] queue head registers and [llength $starts] read registers found" }

  # the arbiter: the logic whose outputs start_host and start_relocate are registered as read_host and read_relocate
  set arbiter [dict create]
  set sources [dict create]
  set nets [lmap inst $starts { [$inst findITerm D] getNet }]
  set seen [dict create]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        dict set sources $inst 1
      } elseif {![string match sg13g2_tie* [[$inst getMaster] getName]] && ![dict exists $arbiter $inst]} {
        dict set arbiter $inst 1
        lappend nets {*}[signal_nets $inst 0]
      }
    }
  }
  set cells [dict keys $arbiter]

  # buffers and inverters of the cone follow their nets, so the area is measured around its gates
  set gates [lmap inst $cells { if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue; set inst }]

  # box that the floorplan keeps 30% free for this arbiter, at the middle of the address pins in the channel
  set lower ""
  set upper ""
  foreach entry [dict get $banks $bank] {
    lassign $entry rest inst
    if {$rest eq "u_way0.u_macro"} { set lower $inst }
    if {$rest eq "u_way1.u_macro"} { set upper $inst }
  }
  set pins [lmap iterm [$lower getITerms] {
    if {![string match A_ADDR* [[$iterm getMTerm] getName]]} continue
    expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}
  }]
  set middle [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
  set reserved [list [expr {$middle - round($arbiter_reach * $dbu)}] [[$lower getBBox] yMax] \
    [expr {$middle + round($arbiter_reach * $dbu)}] [[$upper getBBox] yMin]]
  set inside 0
  foreach inst $gates {
    set box [$inst getBBox]
    lassign $reserved x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { incr inside }
  }

  # endpoints that the arbiter feeds, through whatever logic follows it
  set addresses {}
  set others {}
  set nets {}
  foreach inst $cells { lappend nets {*}[signal_nets $inst 1] }
  set seen [dict create]
  set passed [dict create]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [$iterm getMTerm]
      if {[$pin getSigType] ne "SIGNAL"} continue
      if {[sequential $inst]} {
        if {[string first "g_bank\[$bank\].u_bank." [plain [$inst getName]]] != 0} continue
        set name "[$inst getName]/[$pin getName]"
        if {[[$inst getMaster] isBlock] && [string match A_ADDR* [$pin getName]]} {
          dict set addresses $name 1
        } elseif {[$pin getName] ni {CLK SCD SCE}} {
          dict set others $name 1
        }
      } elseif {![dict exists $arbiter $inst] && ![dict exists $passed $inst]} {
        dict set passed $inst 1
        lappend nets {*}[signal_nets $inst 1]
      }
    }
  }

  set from [get_pins [lmap inst $heads { string cat [$inst getName] /CLK }]]
  set through [get_pins [lmap inst $cells {
    set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; [$iterm getMTerm] getName }]
    string cat [$inst getName] / [lindex $outputs 0]
  }]]
  set to_addresses [expr {[dict size $addresses] ? [get_pins [dict keys $addresses]] : {}}]
  set to_others [expr {[dict size $others] ? [get_pins [dict keys $others]] : {}}]

  set xs [lmap inst $gates { expr {[[$inst getBBox] xMin] / double($dbu)} }]
  set ys [lmap inst $gates { expr {[[$inst getBBox] yMin] / double($dbu)} }]
  puts $report ""
  puts $report "bank $bank"
  puts $report [format "  arbiter: %d cells fed by %d registers, %d of them heads; %d gates within x %.0f to %.0f um, y %.0f to %.0f um" \
    [llength $cells] [dict size $sources] [llength [lmap inst $heads { if {![dict exists $sources $inst]} continue; set inst }]] \
    [llength $gates] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  puts $report "  gates at (x y, um): [join [lsort -real -index 1 [lmap x $xs y $ys { format {%.0f %.0f} $x $y }]] {, }]"
  lassign [lmap value $reserved { expr {$value / double($dbu)} }] x0 y0 x1 y1
  lassign [free_area_box $x0 $y0 $x1 $y1] sites free share
  puts $report [format "  reserved box x %.0f to %.0f um, y %.0f to %.0f um: %d of the gates, %.0f um2 of sites, %.0f um2 free (%.1f%%)" \
    $x0 $x1 $y0 $y1 $inside $sites $free $share]
  puts $report [format "  endpoints fed: %d address pins of the two ways, %d other pins" [dict size $addresses] [dict size $others]]

  puts $report [format "  %-22s %-6s %-6s %9s  %s" "paths from the heads" check corner "slack ns" "worst path"]
  foreach {label to} [list "to A_ADDR" $to_addresses "to other endpoints" $to_others] {
    foreach {kind check corner} {max setup slow min hold slow min hold fast} {
      lassign [worst $kind $corner $from $through $to] slack path
      if {$slack eq ""} { set shown -- } else { set shown [format %+.3f $slack] }
      puts $report [format "  %-22s %-6s %-6s %9s  %s" $label $check $corner $shown $path]
    }
  }

  foreach reach $reaches {
    lassign [free_area $gates $reach] sites free share
    puts $report [format "  within %3d um: %.0f um2 of sites, %.0f um2 free (%.1f%%)" $reach $sites $free $share]
  }

  # clock leaves of the registers near the arbiter
  foreach reach $reaches {
    set leaves [dict create]
    foreach inst $registers {
      if {![within $inst $gates $reach]} continue
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL"} continue
      dict lappend leaves $net $inst
    }
    set spare 0
    set open 0
    set lines {}
    dict for {net near} $leaves {
      set sinks 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr sinks }
      }
      set room [expr {max(0, $leaf_fanout - $sinks)}]
      incr spare $room
      if {$room > 0} { incr open }
      lappend lines [list $room [format "    %-40s %-16s %2d sinks, %d spare, %d of them near" \
        [expr {$driver eq "" ? [$net getName] : [plain [$driver getName]]}] \
        [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}] $sinks $room [llength $near]]]
    }
    puts $report [format "  clock leaves of registers within %d um: %d leaves, %d with room, %d sinks spare below %d" \
      $reach [dict size $leaves] $open $spare $leaf_fanout]
    if {$reach == [lindex $reaches 0]} {
      foreach line [lsort -integer -decreasing -index 0 $lines] {
        if {[lindex $line 0] > 0} { puts $report [lindex $line 1] }
      }
    }
  }
}
close $report
