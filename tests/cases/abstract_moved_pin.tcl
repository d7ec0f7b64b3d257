# tclsh tests/cases/abstract_moved_pin.tcl IN.lef OUT.lef
# host_valid moved from the west edge to the east edge; check_abstract.tcl must fail on its side
lassign $argv in out
set file [open $in]
set text [read $file]
close $file
regexp {SIZE\s+(\S+)\s+BY} $text -> width
set start [string first "PIN host_valid\n" $text]
set end [string first "END host_valid\n" $text $start]
set pin [string range $text $start $end]
if {$start < 0 || ![regsub {RECT\s+0\s+(\S+)\s+(\S+)\s+(\S+)} $pin "RECT [format %.2f [expr {$width - 0.72}]] \\1 $width \\3" moved]} {
  error "no west-edge shape of host_valid in $in"
}
set file [open $out w]
puts -nonewline $file [string replace $text $start $end $moved]
close $file
