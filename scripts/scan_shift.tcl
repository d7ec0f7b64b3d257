# tclsh scripts/scan_shift.tcl NETLIST WORK_DIR, with SIMULATE naming the simulator's run script
lassign $argv netlist work
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/scan_shift.tcl NETLIST WORK_DIR"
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
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    verdict inputs 0 "$name is not set"
    finish
  }
}
source flow/settings.tcl

# cell and SRAM models, the bench and the simulator
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set models [list \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/${log_macro}.v \
  $kit/sg13g2_sram/verilog/${cache_macro}.v]
set missing {}
foreach file [list $netlist scripts/scan_shift.sv {*}$models] {
  if {![file readable $file]} { lappend missing $file }
}
if {![info exists ::env(SIMULATE)] || $::env(SIMULATE) eq ""} { lappend missing "the simulator (SIMULATE is not set)" }
if {$missing ne {}} {
  verdict inputs 0 "missing: [join $missing {, }]"
  finish
}
file mkdir $work

# netlist: vectors, instances, and the loads and drivers of each net
proc plain {name} {
  string trimleft [string trim $name] \\
}
set handle [open $netlist]
set text [read $handle]
close $handle
set vectors {}
set cells {}
set loads {}
set drivers {}
set aliases {}
set outputs {X Y Q Q_N GCLK L_HI L_LO Z}
foreach statement [split $text \;] {
  set statement [string trim $statement]
  if {[regexp {^(?:input|output|wire)\s+\[(\d+):(\d+)\]\s+(\S+)$} $statement -> high low name]} {
    dict set vectors $name 1
  } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    dict lappend aliases [plain $right] [plain $left]
  } elseif {[regexp {^(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
    set name [plain $name]
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^(){}]*)\)} $body] {
      set net [plain $net]
      if {$net eq "" || [string match {*'b*} $net]} continue
      dict set pins $pin $net
      if {$pin in $outputs} {
        dict set drivers $net [list $name $pin]
      } else {
        dict lappend loads $net [list $name $pin]
      }
    }
    dict set cells $name [list $master $pins]
  }
}
unset text

proc master {name} {
  global cells
  lindex [dict get $cells $name] 0
}
proc pin {name pin} {
  global cells
  set pins [lindex [dict get $cells $name] 1]
  expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}
}

# loads of a net through buffers, delay cells and inverters, with odd inversions marked; ports come as {port NAME}
proc driven_loads {net {inverted 0}} {
  global loads aliases
  set found {}
  if {[dict exists $aliases $net]} {
    foreach port [dict get $aliases $net] { lappend found [list port $port $inverted] }
  }
  if {[regexp {^scan_out\[\d+\]$} $net]} { lappend found [list port $net $inverted] }
  if {![dict exists $loads $net]} { return $found }
  foreach load [dict get $loads $net] {
    lassign $load cell pin
    set kind [master $cell]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $kind -> type] && $pin eq "A"} {
      set out [pin $cell [expr {$type eq "inv" ? "Y" : "X"}]]
      if {$out ne ""} { lappend found {*}[driven_loads $out [expr {$inverted ^ ($type eq "inv")}]] }
    } else {
      lappend found [list $cell $pin $inverted]
    }
  }
  return $found
}

# the port that clocks a cell, back through buffers, inverters and clock gates
proc clock_port {net} {
  global drivers
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net in {core_clk dma_clk}} { return $net }
    if {![dict exists $drivers $net]} { return "" }
    lassign [dict get $drivers $net] cell pin
    set net [pin $cell [expr {[regexp {gcp} [master $cell]] ? "CLK" : "A"}]]
  }
  return ""
}

# scan chains, from scan_in[k] through SCD and Q to scan_out[k]
set scan_flops [lsort [dict keys [dict filter $cells script {name value} { expr {[dict exists [lindex $value 1] SCD]} }]]]
set chain_count [expr {$core_chains + $dma_chains}]
set chained {}
set lengths {}
set clocks {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [expr {$chain < $core_chains ? "core_clk" : "dma_clk"}]
  set net "scan_in\[$chain\]"
  set length 0
  set seen {}
  set ends ""
  set problem ""
  set chain_clocks {}
  while 1 {
    set next {}
    set ports {}
    foreach load [driven_loads $net] {
      lassign $load cell pin inverted
      if {$cell eq "port"} {
        lappend ports $pin
      } elseif {$pin eq "SCD"} {
        lappend next [list $cell $inverted]
      }
    }
    if {$ports ne {}} {
      set ends [lindex $ports 0]
      if {$next ne {}} { set problem "[lindex $ports 0] is also taken to [llength $next] more flops" }
      break
    }
    if {[llength $next] != 1} {
      set problem [expr {$next eq {} ? "breaks after $length flops" : "forks after $length flops"}]
      break
    }
    lassign [lindex $next 0] flop inverted
    if {$inverted} {
      set problem "inverts at $flop"
      break
    }
    if {[dict exists $seen $flop]} {
      set problem "loops at $flop"
      break
    }
    dict set seen $flop 1
    dict set chained $flop [expr {[dict exists $chained $flop] ? [dict get $chained $flop] + 1 : 1}]
    dict set chain_clocks [clock_port [pin $flop CLK]] 1
    incr length
    set net [pin $flop Q]
  }
  if {$problem eq "" && $ends ne "scan_out\[$chain\]"} { set problem "ends at $ends" }
  if {$problem eq "" && [dict keys $chain_clocks] ne [list $expected]} { set problem "clocked by [dict keys $chain_clocks], not $expected" }
  # the bench gets the length of any chain that reaches a port, so that a chain led to the wrong port fails there too
  lappend lengths [expr {$ends ne "" ? $length : 0}]
  lappend clocks [expr {$expected eq "dma_clk"}]
  verdict "trace chain $chain" [expr {$problem eq ""}] \
    [expr {$problem eq "" ? "$length flops on $expected to scan_out\[$chain\]" : "scan_in\[$chain\] $problem"}]
}
set once [llength [dict keys [dict filter $chained value 1]]]
set twice [expr {[dict size $chained] - $once}]
set left [expr {[llength $scan_flops] - [dict size $chained]}]
verdict "trace coverage" [expr {$left == 0 && $twice == 0}] \
  "$once of [llength $scan_flops] scan flops in exactly one chain, $left in none, $twice in more than one"

# reset pins of every flop, leaving out any tied high
set reset_nets {}
foreach {name value} $cells {
  set net [pin $name RESET_B]
  if {$net eq ""} continue
  if {[dict exists $drivers $net] && [regexp {tie} [master [lindex [dict get $drivers $net] 0]]]} continue
  dict set reset_nets $net 1
}
set reset_nets [lsort [dict keys $reset_nets]]
proc reference {net} {
  global vectors
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $net]} { return "dut.$net" }
  if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$} $net -> base bit] && [dict exists $vectors $base]} { return "dut.$net" }
  return "dut.\\$net "
}

# bench inputs: chain lengths, clocks and the reset pins
set handle [open $work/chains.svh w]
puts $handle "localparam int CHAINS = $chain_count;"
puts $handle "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "localparam bit CHAIN_ON_DMA \[CHAINS\] = '{[join $clocks {, }]};"
puts $handle "localparam int RESET_NETS = [llength $reset_nets];"
puts $handle "wire \[RESET_NETS-1:0\] reset_pins = \{"
puts $handle "  [join [lmap net $reset_nets { reference $net }] ",\n  "]"
puts $handle "\};"
puts $handle "string reset_names \[RESET_NETS\] = '\{"
puts $handle "  [join [lmap net $reset_nets { format {"%s"} [string map {\\ \\\\} $net] }] ",\n  "]"
puts $handle "\};"
close $handle

set handle [open $work/files.f w]
puts $handle [join [list {*}$models [file normalize $netlist] [file normalize scripts/scan_shift.sv]] \n]
close $handle

# shift simulation
set log $work/simulation.log
set status [catch {exec {*}$::env(SIMULATE) $log scan_shift_tb $work/files.f $work >@ stdout 2>@ stderr} message]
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
