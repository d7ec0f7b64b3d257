source flow/read_routed.tcl

# assertion of each domain's reset at the segment engine
# The request flop and the flops that write the FIFOs and the acknowledge count must see the reset within the
# rest of the first stages' bound, so that the request crosses no later than a pointer torn at the same edge.
set bound [expr {8.5 / 2.0}]
set domains {
  dma {u_seg_engine.u_stream.dma_request* u_seg_engine.u_stream.*}
  core {u_seg_engine.core_request* u_seg_engine.*}
}
set report [open $::env(OUT) w]
puts $report "wires $wires"
foreach {domain patterns} $domains {
  lassign $patterns request_pattern writer_pattern
  set request {}
  set writers {}
  foreach pin [get_pins -hierarchical */RESET_B] {
    set name [get_full_name $pin]
    set inst [string range $name 0 [string last / $name]-1]
    set clock [get_property [get_pins $inst/CLK] clocks]
    if {$clock eq {} || [get_full_name [lindex $clock 0]] ne "${domain}_clk"} continue
    if {![string match $writer_pattern $inst] || [string match *sync* $inst]} continue
    set arrivals [list [get_property $pin arrival_max_fall] [get_property $pin arrival_min_fall] $inst]
    # a flop without a reset has its pin tied and no arrival
    if {![string is double -strict [lindex $arrivals 0]] || abs([lindex $arrivals 0]) > 1e6 || abs([lindex $arrivals 1]) > 1e6} continue
    if {[string match $request_pattern $inst]} {
      set request $arrivals
    } else {
      lappend writers $arrivals
    }
  }
  if {$request eq {} || [llength $writers] < 2} { error "no request flop or writers found in the $domain domain" }
  puts $report [format "%s reset: request flop %s and %d other flops with a reset in the segment engine" \
    $domain [lindex $request 2] [llength $writers]]
  # late arrivals are those of the slow corner, early ones those of the fast corner
  foreach {index corner} {0 late 1 early} {
    set sorted [lsort -real -index $index $writers]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    set lag [expr {[lindex $request $index] - [lindex $first $index]}]
    puts $report [format "  %s: request %.3f ns, others %.3f (%s) to %.3f ns (%s), request after the first by %.3f ns" \
      $corner [lindex $request $index] [lindex $first $index] [lindex $first 2] [lindex $last $index] [lindex $last 2] $lag]
  }
  puts $report [format "  first stage bound %.3f ns in a core period of 8.5 ns" $bound]
}
close $report
