source flow/settings.tcl
set_thread_count $threads
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(IN).odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# odb cannot swap masters whose pins differ, so each flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} continue
  set twin [$db findMaster [dict get $scan_twins $master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

set report [open $::env(REPORTS)/scan_swap.txt w]
puts $report "swapped $swapped flops for their scan twins"
close $report

write_db $::env(OUT).odb
write_def $::env(OUT).def
