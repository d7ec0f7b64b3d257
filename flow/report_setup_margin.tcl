source flow/read_routed.tcl

set block [ord::get_db_block]
set near $::env(NEAR)

proc plain {name} {
  string map {\\ {}} $name
}

# unit of a pin: the top instance, or the bank
proc unit {pin} {
  set name [plain $pin]
  if {![string match */* $name]} { return port }
  if {[regexp {^(g_bank\[\d+\])\.} $name -> bank]} { return $bank }
  return [lindex [split $name .] 0]
}

proc skewed {pin} {
  global block
  set inst [odb::dbBlock_findInst $block [file dirname $pin]]
  if {$inst eq "NULL" || [set clock [$inst findITerm CLK]] eq "NULL" || [set net [$clock getNet]] eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [string match skew_* [[$iterm getInst] getName]] }
  }
  return 0
}

set skew_buffers 0
foreach inst [$block getInsts] {
  if {[string match skew_* [$inst getName]]} { incr skew_buffers }
}

# worst setup path of every endpoint
set worst {}
set counts {}
set close {}
set units {}
set internal {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
  set slack [get_property $path slack]
  set clock [get_property $path endpoint_clock]
  set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  dict incr counts $clock
  if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} { dict set worst $clock $slack }
  if {$slack >= $near} continue
  dict lappend close $clock [list $slack $start $end]
  if {[unit $start] eq "port" || [unit $end] eq "port"} continue
  lappend internal [list $slack $start $end]
  dict lappend units [unit $end] $slack
}

if {![dict size $counts]} { error "no timed endpoint in $::env(ODB)" }

set report [open $::env(OUT) w]
puts $report "database $::env(ODB), wires $wires"
puts $report "func mode, slow corner, $skew_buffers skew buffers in the database"
puts $report ""
puts $report [format "%-10s %10s %12s %10s %14s %18s" clock endpoints "worst (ns)" "under 0" "within $near ns" "skew-clocked"]
foreach clock [lsort [dict keys $counts]] {
  set members [expr {[dict exists $close $clock] ? [dict get $close $clock] : {}}]
  set failing [llength [lmap member $members { if {[lindex $member 0] >= 0} continue; set member }]]
  set moved [llength [lmap member $members { if {![skewed [lindex $member 2]]} continue; set member }]]
  puts $report [format "%-10s %10d %+12.3f %10d %14d %18d" $clock [dict get $counts $clock] [dict get $worst $clock] $failing [llength $members] $moved]
}

puts $report ""
puts $report "internal endpoints within $near ns by unit"
puts $report [format "%-16s %10s %12s" unit endpoints "worst (ns)"]
foreach unit [lsort -command {apply {{a b} {upvar units units; expr {[llength [dict get $units $b]] - [llength [dict get $units $a]]}}}} [dict keys $units]] {
  set slacks [dict get $units $unit]
  puts $report [format "%-16s %10d %+12.3f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

puts $report ""
puts $report "worst internal paths"
foreach entry [lrange [lsort -real -index 0 $internal] 0 9] {
  lassign $entry slack start end
  puts $report [format "%+8.3f  %-14s %-14s %s -> %s" $slack [unit $start] [unit $end] [plain $start] [plain $end]]
}

puts $report ""
puts $report "worst port paths"
set ports {}
dict for {clock members} $close {
  foreach member $members {
    if {[unit [lindex $member 1]] eq "port" || [unit [lindex $member 2]] eq "port"} { lappend ports $member }
  }
}
foreach entry [lrange [lsort -real -index 0 $ports] 0 4] {
  lassign $entry slack start end
  puts $report [format "%+8.3f  %s -> %s" $slack [plain $start] [plain $end]]
}
close $report
