# tclsh scripts/seed_rates.tcl WORK_DIR [SEEDS], with SIMULATE naming the simulator's run script and CASE an edit of the goals for a test
lassign $argv work seed_count
if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: tclsh scripts/seed_rates.tcl WORK_DIR \[SEEDS\]"
  exit 2
}
if {$seed_count eq ""} { set seed_count 64 }
if {![string is integer -strict $seed_count] || $seed_count < 1} {
  puts stderr "seed_rates: SEEDS must be a positive integer, not '$seed_count'"
  exit 2
}

# goals of the design specification; the wide run and the host updates over 42 segments measure the link and have none
set goals [dict create updates_per_kcycle 500 lookups_per_kcycle 1000 updates_per_kcycle_spread21 500]
set figures [dict create workload {updates_per_kcycle lookups_per_kcycle} wide {updates_per_kcycle_wide} \
  spread21 {updates_per_kcycle_spread21 loads_spread21} spread42 {updates_per_kcycle_spread42 loads_spread42}]
# two runs at once, because each simulator run keeps two threads busy
set jobs 2
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

# bench and design files, with the kit's cell and SRAM models
package require json
set missing {}
foreach name {PDK_ROOT SIMULATE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { lappend missing "$name is not set" }
}
if {$missing ne {}} {
  puts "FAIL inputs: [join $missing {, }]"
  exit 1
}
source flow/settings.tcl
set handle [open [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "design.json"}]]
set design [json::json2dict [read $handle]]
close $handle
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sources [list \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/${log_macro}.v \
  $kit/sg13g2_sram/verilog/${cache_macro}.v]
foreach file [list {*}[dict get $design files] {*}[dict get $design bench files]] {
  lappend sources [file normalize $file]
}
foreach file $sources {
  if {![file readable $file]} { lappend missing $file }
}
if {$missing ne {}} {
  puts "FAIL inputs: missing [join $missing {, }]"
  exit 1
}
file mkdir $work
set handle [open $work/files.f w]
puts $handle [join $sources \n]
close $handle
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

# runs
set queue {}
for {set seed 1} {$seed <= $seed_count} {incr seed} {
  foreach test [dict keys $figures] { lappend queue [list $test $seed] }
}
set running 0
set status [dict create]

proc start_next {} {
  global queue running work period status
  if {$queue eq {}} { return }
  set queue [lassign $queue run]
  lassign $run test seed
  set log $work/$test.$seed.log
  set command [list timeout 600 {*}$::env(SIMULATE) $log dory_mus_tb $work/files.f $work \
    +test=$test +seed=$seed +period_ns=$period]
  set pipe [open |[list {*}$command 2>@1] r]
  fconfigure $pipe -blocking 0
  fileevent $pipe readable [list run_output $pipe $test $seed]
  incr running
}

proc run_output {pipe test seed} {
  global running status
  read $pipe
  if {![eof $pipe]} { return }
  fconfigure $pipe -blocking 1
  set code 0
  if {[catch {close $pipe} message options]} {
    set code [lindex [dict get $options -errorcode] end]
    if {![string is integer -strict $code]} { set code 1 }
  }
  dict set status $test,$seed $code
  incr running -1
  start_next
  if {$running == 0} { set ::all_done 1 }
}

for {set i 0} {$i < $jobs} {incr i} { start_next }
if {$running > 0} { vwait all_done }

# figures and misses of each run
set misses 0
set values [dict create]
for {set seed 1} {$seed <= $seed_count} {incr seed} {
  foreach test [dict keys $figures] {
    set log $work/$test.$seed.log
    set text ""
    if {[file readable $log]} {
      set handle [open $log]
      set text [read $handle]
      close $handle
    }
    set problems {}
    set code [dict get $status $test,$seed]
    if {$code != 0} { lappend problems "the simulator exited with $code" }
    set lines [split [string trimright $text \n] \n]
    if {[lindex $lines end] ne "BENCH PASS"} {
      set first ""
      regexp -line {^ERROR .*$} $text first
      lappend problems "no BENCH PASS[expr {$first eq "" ? "" : ", first: $first"}]"
    }
    set found {}
    foreach figure [dict get $figures $test] {
      if {![regexp -line "^FIGURE $figure (\\d+)\$" $text -> value]} {
        lappend problems "no FIGURE $figure"
        continue
      }
      dict lappend values $figure $value
      lappend found "$figure $value"
      if {[dict exists $goals $figure] && $value < [dict get $goals $figure]} {
        lappend problems "$figure $value below goal [dict get $goals $figure]"
      }
    }
    if {$problems eq {}} {
      puts "PASS seed $seed $test: [join $found {, }]"
    } else {
      puts "MISS seed $seed $test: [join $problems {, }], see $log"
      incr misses
    }
  }
}

# minimum, mean and maximum over the seeds
set handle [open $work/rates.csv w]
puts $handle "figure,runs,minimum,mean,maximum,goal"
puts [format "%-28s %5s %8s %8s %8s %6s" figure runs minimum mean maximum goal]
dict for {test names} $figures {
  foreach figure $names {
    set list [expr {[dict exists $values $figure] ? [dict get $values $figure] : {}}]
    set goal [expr {[dict exists $goals $figure] ? [dict get $goals $figure] : "-"}]
    if {$list eq {}} {
      set row [list $figure 0 - - - $goal]
    } else {
      set sorted [lsort -integer $list]
      set mean [format %.1f [expr {double([tcl::mathop::+ {*}$list]) / [llength $list]}]]
      set row [list $figure [llength $list] [lindex $sorted 0] $mean [lindex $sorted end] $goal]
    }
    puts $handle [join $row ,]
    puts [format "%-28s %5s %8s %8s %8s %6s" {*}$row]
  }
}
close $handle

puts "[expr {[dict size $status] - $misses}] runs passed, $misses missed, of $seed_count seeds"
exit [expr {$misses > 0 || [dict size $status] == 0}]
