# tclsh tests/cases/scan_shift_swap.tcl NETLIST OUT: the scan inputs of two flops far apart in the netlist trade places
lassign $argv netlist out
set handle [open $netlist]
set text [read $handle]
close $handle
set pins [regexp -all -indices -inline {\.SCD\(([^()]*)\)} $text]
set first [lindex $pins [expr {2 * 2000 + 1}]]
set second [lindex $pins [expr {2 * 9000 + 1}]]
set first_net [string range $text {*}$first]
set second_net [string range $text {*}$second]
set text [string replace $text {*}$second $first_net]
set text [string replace $text {*}$first $second_net]
file mkdir [file dirname $out]
set handle [open $out w]
puts -nonewline $handle $text
close $handle
puts "swapped the scan inputs [string trim $first_net] and [string trim $second_net]"
