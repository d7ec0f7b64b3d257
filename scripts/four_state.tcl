# tclsh scripts/four_state.tcl WORK_DIR [RTL_DIR], with SIMULATE naming the simulator's run script
lassign $argv work rtl_dir
if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: tclsh scripts/four_state.tcl WORK_DIR \[RTL_DIR\]"
  exit 2
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}
proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# kit and flow settings
package require json
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    verdict inputs 0 "$name is not set"
    finish
  }
}
source flow/settings.tcl

# the design's files, from a copy of rtl/ where one is given, and the kit's models of the clock gate and SRAMs
set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set sources {}
foreach file [dict get $design files] {
  if {$rtl_dir ne "" && [string match rtl/* $file]} { set file $rtl_dir/[file tail $file] }
  lappend sources [file normalize $file]
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set models [list \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/${log_macro}.v \
  $kit/sg13g2_sram/verilog/${cache_macro}.v]
set bench [file normalize scripts/four_state.sv]
set missing {}
foreach file [list {*}$models {*}$sources $bench] {
  if {![file readable $file]} { lappend missing $file }
}
if {![info exists ::env(SIMULATE)] || $::env(SIMULATE) eq ""} { lappend missing "the simulator (SIMULATE is not set)" }
if {$missing ne {}} {
  verdict inputs 0 "missing: [join $missing {, }]"
  finish
}
file mkdir $work
set handle [open $work/files.f w]
puts $handle [join [list {*}$models {*}$sources $bench] \n]
close $handle

# simulation
set log $work/simulation.log
set status [catch {exec {*}$::env(SIMULATE) $log four_state_tb $work/files.f $work >@ stdout 2>@ stderr} message]
set text ""
if {[file readable $log]} {
  set handle [open $log]
  set text [read $handle]
  close $handle
}
set results [regexp -all -inline -line {^(?:PASS|FAIL) .*$} $text]
foreach line $results {
  regexp {^(PASS|FAIL) ([^:]*): (.*)$} $line -> result name detail
  verdict $name [expr {$result eq "PASS"}] $detail
}
if {$status || $results eq {}} {
  set first [lindex [split $message \n] 0]
  regexp -nocase -line {^.*(?:error|assert|not installed).*$} $text first
  verdict simulation 0 "the simulator stopped with [expr {$status ? "an error" : "no results"}][expr {$first eq "" ? "" : ", first: [string trim $first]"}], see $log"
}
finish
