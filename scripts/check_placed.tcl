# held on the placed layout in CI: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supply pins
# environment: DEF, SDC (one mode's files, space separated), optional EXTRA_SDC

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(DEF)

set failures 0
proc fail {what detail} {
  global failures
  incr failures
  puts "FAIL $what: $detail"
}

# constraints that match nothing
set sdc_files $::env(SDC)
if {[info exists ::env(EXTRA_SDC)]} { lappend sdc_files {*}$::env(EXTRA_SDC) }
foreach sdc $sdc_files {
  sta::redirect_string_begin
  set read_error [catch {read_sdc $sdc} message]
  set said [sta::redirect_string_end]
  if {$read_error} { fail "sdc" "$sdc: $message" }
  foreach line [split $said "\n"] {
    if {[regexp {WARNING|ERROR|Error|Warning} $line]} { fail "sdc" "$sdc: $line" }
  }
}

# unconstrained endpoints, unclocked registers, loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set said [string trim [sta::redirect_string_end]]
if {$said ne {}} {
  set lines [split $said "\n"]
  fail "timing" "check_setup reports [llength $lines] lines, first: [lrange $lines 0 4]"
}

# macros inside the core, on the grid, apart
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro" "$name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro" "$name lies outside the core"
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
    fail "macro" "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macro" "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] != 12} { fail "macro" "found [llength $macros] macros, not 12" }

# every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq {} || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} { fail "supply" "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$unconnected > 5} { fail "supply" "[expr {$unconnected - 5}] more supply pins are unconnected" }

if {$failures} {
  puts "check-placed: $failures failures"
  exit 1
}
puts "check-placed: passed ([llength $macros] macros, SDC $sdc_files)"
