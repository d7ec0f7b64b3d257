source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
set corner $::env(CORNER)
switch -- $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "no Liberty for the corner $corner" }
}
foreach lib $libs { read_liberty $lib }
read_def $::env(DEF)

# one corner a session, as sign-off times them, and the constraints after the wires for the port budgets
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc plain {name} {
  string map {\\ {}} $name
}

set report [open $::env(OUT) w]
puts $report "layout $::env(DEF)"
puts $report "wires $::env(SPEF)"
puts $report "mode $::env(MODE) corner $corner"

# worst path of every endpoint
foreach {side delay} {setup max hold min} {
  puts $report "section $side"
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    puts $report [format "%.4f %s %s" [get_property $path slack] \
      [plain [get_full_name [get_property $path startpoint]]] [plain [get_full_name [get_property $path endpoint]]]]
    incr count
  }
  if {!$count} { error "no $side endpoint timed" }
}

# pins over the slew, load and fanout limits, with the worst five of each
# The rows are read off report_check_types, and their number must equal the timer's own count of violations.
proc limit_rows {check violators} {
  sta::redirect_string_begin
  report_check_types -$check {*}[expr {$violators ? "-violators" : ""}] -digits 4 -no_line_splits
  set text [sta::redirect_string_end]
  set rows {}
  set table 0
  foreach line [split $text "\n"] {
    if {[string match ---* $line]} {
      set table 1
    } elseif {$table && [string trim $line] ne ""} {
      if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
        error "unparsed $check line: $line"
      }
      lappend rows [list $limit $value $slack [plain $pin]]
    }
  }
  return $rows
}

puts $report "section limits"
foreach {kind check} {slew max_slew capacitance max_capacitance fanout max_fanout} {
  set count [sta::${check}_violation_count]
  set rows [limit_rows $check [expr {$count > 0}]]
  if {$count > 0 && [llength $rows] != $count} { error "$count pins over the $kind limit, but [llength $rows] listed" }
  if {![llength $rows]} { error "no pin checked against a $kind limit" }
  puts $report "count $kind $count"
  foreach row [lrange [lsort -real -index 2 $rows] 0 4] {
    puts $report "pin $kind [join $row]"
  }
}

# registers on port paths: the ends of paths from the inputs and the starts of paths to the outputs
proc clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $other is_register_clock]} { lappend found [get_full_name $other] }
    }
  }
  return $found
}
set port_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
  lappend port_pins [get_property $path startpoint]
}
set port_registers {}
foreach pin [lsort -unique [clock_pins $port_pins]] { dict set port_registers $pin 1 }

# clock arrival at every register and macro clock pin
# The macros' A_BIST_CLK shares the net of their A_CLK, so only A_CLK is listed.
proc clock_section {report name port_registers} {
  puts $report "section $name"
  set macro_pins [get_pins -hierarchical {*/A_CLK}]
  foreach {kind pins} [list register [all_registers -clock_pins] macro $macro_pins] {
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      if {$kind eq "register" && [string match {*/A_*CLK} $pin_name]} continue
      set clocks [get_property $pin clocks]
      if {$clocks eq ""} continue
      if {$kind eq "register" && [dict exists $port_registers $pin_name]} { set label port_register } else { set label $kind }
      foreach clock $clocks {
        puts $report [format "%s %s %.4f %s" $label [get_name $clock] [get_property $pin arrival_max_rise] [plain $pin_name]]
      }
    }
  }
}
clock_section $report clock $port_registers

# The insertion cap is judged on arrivals without the constraints' OCV derates, as sign-off judges it.
unset_timing_derate
clock_section $report clock_without_derate $port_registers
puts $report "section end"
close $report
