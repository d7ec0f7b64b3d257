# make check-tree: DEF is the layout after the clock tree, CASE an edit of it for a test
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(DEF)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }
set ::clock_tree_built 1
read_sdc constraints/dory_mus.func.sdc
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# insertion delay at the slow corner, from the clock port to every register and macro clock pin
set macro_pins [get_pins -hierarchical {*/A_CLK */A_BIST_CLK}]
foreach clock {core_clk dma_clk} {
  set sinks {}
  foreach pin [concat [all_registers -clock_pins] $macro_pins] {
    if {[lsearch -exact [lmap found [get_property $pin clocks] { get_full_name $found }] $clock] >= 0} { lappend sinks $pin }
  }
  if {$sinks eq {}} {
    verdict insertion 0 "$clock reaches no register"
    continue
  }
  set arrivals [lmap pin $sinks { arrival $pin }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set last [get_full_name [lindex $sinks [lsearch -exact -real $arrivals $latest]]]
  set macros [llength [lmap pin $sinks { if {[get_property $pin is_register_clock]} continue; set pin }]]
  verdict insertion [expr {$latest <= $insertion_limit}] \
    [format "%s %.3f to %.3f ns over %d sinks (%d macro pins), at most %.1f ns, latest %s" \
      $clock $earliest $latest [llength $sinks] $macros $insertion_limit $last]
}

# skew of the registers on port paths around their mean arrival
# registers are found through the logic from each input port forward and from each output port back
proc register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}
}
proc port_registers {term} {
  set found {}
  set seen {}
  set nets [list [$term getNet]]
  set forward [expr {[$term getIoType] eq "INPUT"}]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $forward} continue
      set inst [$iterm getInst]
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      if {[register $inst]} {
        lappend found $inst
      } elseif {![[$inst getMaster] isBlock]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] == $forward && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
set registers {}
foreach term [$block getBTerms] {
  if {[$term getName] in {core_clk dma_clk} || [$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
  foreach inst [port_registers $term] {
    set pin [get_pins "[$inst getName]/CLK"]
    foreach clock [get_property $pin clocks] {
      dict set registers [get_full_name $clock] [get_full_name $pin] [arrival $pin]
    }
  }
}
foreach clock {core_clk dma_clk} {
  if {![dict exists $registers $clock]} {
    verdict port_skew 0 "no register on a port path of $clock"
    continue
  }
  set arrivals [dict values [dict get $registers $clock]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set spread [tcl::mathfunc::max {*}[lmap value $arrivals { expr {abs($value - $mean)} }]]
  puts [format "INFO port_skew: %s %d port registers, mean arrival %.3f ns, farthest %.3f ns from it" $clock [llength $arrivals] $mean $spread]
}

# leaves of the registers that the ECO joins
set widest 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set spare 0
  foreach iterm $sinks {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    foreach pattern $spare_leaf_registers {
      if {[string match $pattern $name]} { set spare 1 }
    }
  }
  if {!$spare} continue
  incr leaves
  set widest [expr {max($widest, [llength $sinks])}]
}
verdict spare_leaves [expr {$leaves > 0 && $widest <= $spare_leaf_fanout}] \
  "$leaves leaves clock the configuration registers and bank arbiters, the widest with $widest sinks, at most $spare_leaf_fanout"

# utilization: cells and macros over the core
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "INFO utilization: %.1f%% of the core" [expr {100 * $area / (double([$core dx]) * [$core dy])}]]

if {$failures} {
  puts "check_tree: $failures failed"
  exit 1
}
puts "check_tree: all passed"
