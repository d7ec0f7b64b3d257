source flow/settings.tcl
set_thread_count $threads

# one corner in the session, so that early and late arrivals are both that corner's
set corner $::env(CORNER)
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $::env(ODB)
# the request is set through its flop's asynchronous arc, which timing leaves out by default
set sta_preset_clear_arcs_enabled 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set spef [file rootname $::env(ODB)].$corner.spef
if {![file exists $spef]} { error "no extracted wires $spef for the $corner corner" }
read_spef $spef
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

# A reset that tears a pointer falls at the writer's edge, and the reset request must reach its first stage no later
# than one reader edge after the pointer reaches its own. The window covers the request's setup and the writer
# flop's recovery, each taken as 0.2 ns, and the reader's setup uncertainty.
set crossings {
  dma {
    writer_clock dma_clk reader_clock core_clk period 8.5 uncertainty 0.25
    request u_seg_engine.u_stream.dma_request* request_sync u_seg_engine.u_dma_request_sync.
    writers u_seg_engine.u_stream.* pointers {u_seg_engine.u_ld_fifo.write_gray* u_seg_engine.u_stream.ack_gray*}
    pointer_syncs {u_seg_engine.u_ld_fifo.u_write_sync. u_seg_engine.u_ack_sync.}
  }
  core {
    writer_clock core_clk reader_clock dma_clk period 10.0 uncertainty 0.3
    request u_seg_engine.core_request* request_sync u_seg_engine.u_stream.u_core_request_sync.
    writers u_seg_engine.* pointers {u_seg_engine.u_wb_fifo.write_gray*}
    pointer_syncs {u_seg_engine.u_wb_fifo.u_write_sync.}
  }
}
set window_fixed 0.4

proc clock_of {inst} {
  set clocks [get_property [get_pins $inst/CLK] clocks]
  if {$clocks eq {}} { return "" }
  return [get_full_name [lindex $clocks 0]]
}

proc arrival {pin kind {edges {rise fall}}} {
  set values {}
  foreach edge $edges {
    set value [get_property $pin arrival_${kind}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} { lappend values $value }
  }
  if {$values eq {}} { return "" }
  return [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

proc first_stages {prefix} {
  set pins {}
  foreach pin [get_pins -hierarchical */D] {
    set name [get_full_name $pin]
    if {[string first $prefix $name] != 0 || [string first ".sync_q\[" $name] < 0} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq {} || [string first $prefix [get_full_name $driver]] != 0} { lappend pins $pin }
  }
  return $pins
}

set report [open $::env(OUT) w]
puts $report "corner $corner, wires from $spef"
set failed 0
foreach {domain setting} $crossings {
  set request_reset ""
  set writer_reset {}
  set writer_clock_late {}
  set pointer_clock_early {}
  foreach cell [get_cells -hierarchical *] {
    set inst [get_full_name $cell]
    if {![string match u_seg_engine.* $inst] || [get_pins -quiet $inst/CLK] eq {}} continue
    if {[clock_of $inst] ne [dict get $setting writer_clock]} continue
    foreach pattern [dict get $setting pointers] {
      if {[string match $pattern $inst]} { lappend pointer_clock_early [arrival [get_pins $inst/CLK] min rise] }
    }
    set reset_pin [get_pins -quiet $inst/RESET_B]
    if {$reset_pin eq {} || [string match *sync* $inst] || ![string match [dict get $setting writers] $inst]} continue
    set reset_early [arrival $reset_pin min]
    # a flop without a reset has its pin tied and no arrival
    if {$reset_early eq ""} continue
    if {[string match [dict get $setting request] $inst]} {
      set request_reset $inst
    } else {
      lappend writer_reset [list $reset_early $inst]
      lappend writer_clock_late [arrival [get_pins $inst/CLK] max rise]
    }
  }
  if {$request_reset eq "" || [llength $writer_reset] < 2 || $pointer_clock_early eq {}} {
    error "$domain reset: no request flop, writers or pointer flops found"
  }

  set request_pins [first_stages [dict get $setting request_sync]]
  set pointer_pins {}
  foreach prefix [dict get $setting pointer_syncs] { lappend pointer_pins {*}[first_stages $prefix] }
  if {[llength $request_pins] != 1 || [llength $pointer_pins] < 2} {
    error "$domain reset: [llength $request_pins] request first stages and [llength $pointer_pins] pointer first stages found"
  }
  set request_pin [lindex $request_pins 0]
  set request_arrival [arrival $request_pin max]
  set request_stage [string range [get_full_name $request_pin] 0 end-2]
  set request_clock_early [arrival [get_pins $request_stage/CLK] min rise]
  set pointer_clock_late {}
  foreach pin $pointer_pins {
    lappend pointer_clock_late [arrival [get_pins [string range [get_full_name $pin] 0 end-2]/CLK] max rise]
  }
  if {$request_arrival eq "" || $request_clock_early eq ""} { error "$domain reset: no arrival at the request's first stage" }

  set first_writer [lindex [lsort -real -index 0 $writer_reset] 0]
  set gap [expr {$request_arrival - [lindex $first_writer 0]}]
  set writer_skew [expr {max(0.0, [tcl::mathfunc::max {*}$writer_clock_late] - [tcl::mathfunc::min {*}$pointer_clock_early])}]
  set reader_skew [expr {max(0.0, [tcl::mathfunc::max {*}$pointer_clock_late] - $request_clock_early)}]
  set window [expr {$window_fixed + [dict get $setting uncertainty]}]
  set margin [expr {[dict get $setting period] - $gap - $writer_skew - $reader_skew - $window}]
  set verdict [expr {$margin >= 0.0 ? "PASS" : "FAIL"}]
  if {$margin < 0.0} { incr failed }
  puts $report [format "%s %s reset order: margin %.3f ns = reader period %.3f - gap %.3f - writer clock skew %.3f - reader clock skew %.3f - window %.3f" \
    $verdict $domain $margin [dict get $setting period] $gap $writer_skew $reader_skew $window]
  puts $report [format "  request %s: first stage %s reached at %.3f ns" $request_reset [get_full_name $request_pin] $request_arrival]
  puts $report [format "  writers: %d flops, the reset first at %.3f ns (%s)" [llength $writer_reset] [lindex $first_writer 0] [lindex $first_writer 1]]
  puts $report [format "  pointer first stages: %d" [llength $pointer_pins]]
}
puts $report [expr {$failed ? "FAIL reset order at the $corner corner" : "PASS reset order at the $corner corner"}]
close $report
