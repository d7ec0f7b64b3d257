source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(DEF)
set block [ord::get_db_block]

# clock nets, for the capacitance they gain
set file [open $::env(OUT).clock_nets w]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { puts $file [$net getName] }
}
close $file

# fill pieces of the shipped GDS as FILL shapes
# FILL_NET=1 draws them as wires of a ground net of their own instead, to compare how extraction takes each.
if {$::env(FILL) ne ""} {
  set as_net [expr {[info exists ::env(FILL_NET)] && $::env(FILL_NET)}]
  if {$as_net} {
    set fill_net [odb::dbNet_create $block fill_shapes]
    $fill_net setSpecial
    $fill_net setSigType GROUND
    set fill_wire [odb::dbSWire_create $fill_net ROUTED]
  }
  set layers {}
  set counts {}
  set file [open $::env(FILL)]
  while {[gets $file line] >= 0} {
    lassign $line name left bottom right top
    if {![dict exists $layers $name]} {
      set layer [[ord::get_db_tech] findLayer $name]
      if {$layer eq "NULL"} { error "fill on $name, which the technology LEF lacks" }
      dict set layers $name $layer
    }
    if {$as_net} {
      odb::dbSBox_create $fill_wire [dict get $layers $name] $left $bottom $right $top FILLWIRE
    } else {
      odb::dbFill_create $block 0 0 [dict get $layers $name] $left $bottom $right $top
    }
    dict incr counts $name
  }
  close $file
  if {![dict size $counts]} { error "no fill in $::env(FILL)" }
  dict for {name count} $counts { puts "fill_extract: $count fill boxes on $name" }
  puts "fill_extract: [llength [$block getFills]] FILL shapes in the database"
}

# extraction as in the routed stages, with the corner factors in the SPEF's unit
source $platform/setRC.tcl
source flow/kit_rc.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef

set file [open $::env(OUT).spef]
set text [read $file]
close $file
dict for {corner scale} $wire_cap_scale {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} { error "extracted SPEF has no capacitance unit of 1 PF" }
  set file [open $::env(OUT).$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
