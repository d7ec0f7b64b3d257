source flow/settings.tcl
set_thread_count $threads
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(IN).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# spans from the macro columns, the log column being the western one
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  if {![dict exists $columns $x0]} {
    dict set columns $x0 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $columns $x0] left bottom right top
  dict set columns $x0 [list $left [expr {min($bottom, [$box yMin])}] $right [expr {max($top, [$box yMax])}]]
}
if {[dict size $columns] != 2} { error "expected two macro columns, found [dict size $columns]" }
set edges [lsort -integer [dict keys $columns]]
lassign [lmap value [dict get $columns [lindex $edges 0]] {expr {$value / double($dbu)}}] log_x0 log_y0 log_x1 log_y1
lassign [lmap value [dict get $columns [lindex $edges 1]] {expr {$value / double($dbu)}}] cache_x0 cache_y0 cache_x1 cache_y1
set spans [dict create \
  log_column [list $log_y0 $log_y1] \
  cache_column [list $cache_y0 $cache_y1] \
  spine [list [expr {$log_x1 + $halo}] [expr {$cache_x0 - $halo}]] \
  log_column_east [list [expr {($log_x0 + $log_x1) / 2}] [expr {$log_x1 + $halo}]] \
  cache_column_west [list [expr {$cache_x0 - $halo}] [expr {($cache_x0 + $cache_x1) / 2}]]]

# one line of the pin order: ports spread evenly over the span, bits upward
set handle [open $pin_order]
set lines [split [read $handle] \n]
close $handle
set placed {}
foreach line $lines {
  if {[regexp {^\s*(#|$)} $line]} continue
  set ports [lassign $line edge layer span]
  set bits {}
  foreach port $ports {
    set found [lsort -dictionary [lmap term [$block getBTerms] {
      set name [$term getName]
      if {$name eq $port || [regexp "^$port\\\[\\d+\\\]\$" $name]} { set name } else continue
    }]]
    if {$found eq {}} { error "pin order names $port, which is no port" }
    lappend bits {*}$found
  }
  lassign [dict get $spans $span] start end
  set step [expr {($end - $start) / double([llength $bits] + 1)}]
  set index 0
  foreach bit $bits {
    incr index
    set along [expr {$start + $index * $step}]
    switch $edge {
      west  { set location [list $die_x0 [expr {round($along / 0.42) * 0.42}]] }
      east  { set location [list $die_x1 [expr {round($along / 0.42) * 0.42}]] }
      south { set location [list [expr {round($along / 0.48) * 0.48}] $die_y0] }
      north { set location [list [expr {round($along / 0.48) * 0.48}] $die_y1] }
      default { error "unknown edge $edge" }
    }
    place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
    lappend placed $bit
  }
}

set missing [lmap term [$block getBTerms] {
  if {[$term getName] in $placed || [$term getSigType] in {POWER GROUND}} continue
  $term getName
}]
if {$missing ne {}} { error "ports missing from the pin order: $missing" }

write_db $::env(OUT).odb
write_def $::env(OUT).def
