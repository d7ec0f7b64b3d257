# tclsh scripts/check_abstract.tcl LEF PIN_ORDER NETLIST
lassign $argv lef_file order_file netlist_file
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# a summary, then only the problems that were found
proc detail {summary args} {
  foreach {label items} $args {
    if {[llength $items]} { append summary "; $label: [lrange $items 0 9]" }
  }
  return $summary
}

proc read_file {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# ports of the netlist, bit by bit
set ports {}
foreach {- width name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} [read_file $netlist_file]] {
  if {$name in {VDD VSS}} continue
  if {[regexp {\[(\d+):(\d+)\]} $width -> high low]} {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend ports "$name\[$bit\]" }
  } else {
    lappend ports $name
  }
}

# pins and obstructions of the abstract
set size {}
set pins [dict create]
set pin_count [dict create]
set uses [dict create]
set obstructions [dict create]
set section ""
set pin ""
set layer ""
foreach line [split [read_file $lef_file] \n] {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
    PIN {
      set section pin
      set pin [lindex $words 1]
      dict incr pin_count $pin
      if {![dict exists $pins $pin]} { dict set pins $pin {} }
    }
    OBS { set section obs }
    USE { if {$section eq "pin"} { dict set uses $pin [lindex $words 1] } }
    LAYER { set layer [lindex $words 1] }
    RECT {
      set box [lrange $words 1 4]
      if {$section eq "pin"} {
        dict lappend pins $pin [list $layer {*}$box]
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer $box
      }
    }
    END { if {[lindex $words 1] eq $pin} { set section "" } }
  }
}
lassign $size width height
verdict outline [expr {$width ne "" && $width > 0 && $height > 0}] "$width x $height um"

# each port once, as a signal pin
set signal_pins [dict keys [dict filter $uses value SIGNAL]]
set missing [lmap port $ports { if {[dict exists $pins $port]} continue; set port }]
set extra [lmap pin $signal_pins { if {$pin in $ports} continue; set pin }]
set repeated [dict keys [dict filter $pin_count script {name count} { expr {$count > 1} }]]
verdict ports [expr {![llength $missing] && ![llength $extra] && ![llength $repeated]}] \
  [detail "[llength $ports] ports, [llength $signal_pins] signal pins" missing $missing "no port" $extra "more than once" $repeated]

# side, layer and order of each line of the pin order
foreach line [split [read_file $order_file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set names [lassign $line edge want_layer span]
  set bits {}
  foreach name $names {
    lappend bits {*}[lsort -dictionary [lmap port $ports {
      if {$port eq $name || [regexp "^$name\\\[\\d+\\\]\$" $port]} { set port } else continue
    }]]
  }
  set wrong {}
  set last -1
  set order_broken {}
  foreach bit $bits {
    if {![dict exists $pins $bit] || ![llength [dict get $pins $bit]]} { lappend wrong "$bit has no shape"; continue }
    foreach shape [dict get $pins $bit] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne $want_layer} { lappend wrong "$bit on $layer" }
      set on_edge [dict get [dict create west [expr {$x0 == 0}] east [expr {$x1 == $width}] \
        south [expr {$y0 == 0}] north [expr {$y1 == $height}]] $edge]
      if {!$on_edge} { lappend wrong "$bit off the $edge edge at $x0 $y0" }
    }
    lassign [lindex [dict get $pins $bit] 0] - x0 y0 x1 y1
    set along [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
    if {$along <= $last} { lappend order_broken $bit }
    set last $along
  }
  verdict "pins $edge $span" [expr {[llength $bits] && ![llength $wrong] && ![llength $order_broken]}] \
    [detail "[llength $bits] pins on $want_layer from [lindex $bits 0] to [lindex $bits end]" wrong $wrong "out of order" $order_broken]
}

# supply pins on TopMetal1 only
foreach {net use} {VDD POWER VSS GROUND} {
  set shapes [expr {[dict exists $pins $net] ? [dict get $pins $net] : {}}]
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  set kind [expr {[dict exists $uses $net] ? [dict get $uses $net] : "none"}]
  verdict "supply $net" [expr {$kind eq $use && $layers eq {TopMetal1}}] \
    "use [string tolower $kind], [llength $shapes] shapes on [expr {[llength $layers] ? [join $layers {, }] : {no layer}}]"
}

# obstructions
set want {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set have [dict keys $obstructions]
set absent [lmap layer $want { if {$layer in $have} continue; set layer }]
set other [lmap layer $have { if {$layer in $want} continue; set layer }]
verdict obstructions [expr {![llength $absent] && ![llength $other]}] \
  [detail "on [join $have {, }]" absent $absent "other layers" $other]

if {$failures} {
  puts "FAIL abstract: $failures checks failed"
  exit 1
}
puts "PASS abstract: every check passed"
