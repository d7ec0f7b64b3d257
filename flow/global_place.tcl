source flow/settings.tcl
set_thread_count $threads
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(IN).odb
read_sdc $::env(SDC)
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# buffer_ports passes over scan_mode, which case analysis holds, so it gets its buffer by hand.
buffer_ports
insert_buffer -net scan_mode -buffer_cell $port_buffer -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Setup repair removes buffers that it finds useless, port buffers too: on route-09 it took the one of seg_wb_tready in
# placement, and sign-off's electrical check failed on the bare port. Every port buffer is therefore kept from the
# repairs; they buffer and size behind it.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
puts "port buffers kept from repair: $port_buffers"

# keep-outs over every macro and its halo, which have no rows, so that global placement leaves no cell there
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  create_blockage -region [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# density limits in the channels
# Each channel mouth stays at most 60% full, and the area around a bank arbiter keeps 30% free for the later change of
# its priority. The arbiter drives the address pins at the middle of both ways' pin edges, so its area is centred there.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MX"} continue
  set lower [$inst getBBox]
  set upper {}
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || [$other getOrient] ne "R0"} continue
    set box [$other getBBox]
    if {[$box xMin] == [$lower xMin] && [$box yMin] > [$lower yMax] && ($upper eq {} || [$box yMin] < [[$upper getBBox] yMin])} {
      set upper $other
    }
  }
  if {$upper eq {}} { error "[$inst getName] has no macro facing it" }
  set x0 [expr {[$lower xMin] / double($dbu)}]
  set x1 [expr {[$lower xMax] / double($dbu)}]
  set y0 [expr {[$lower yMax] / double($dbu)}]
  set y1 [expr {[[$upper getBBox] yMin] / double($dbu)}]
  create_blockage -region [list $x0 $y0 [expr {$x0 + $mouth_depth}] $y1] -max_density $mouth_density
  create_blockage -region [list [expr {$x1 - $mouth_depth}] $y0 $x1 $y1] -max_density $mouth_density
  if {[[$inst getMaster] getName] eq $log_macro} {
    set pins [lmap iterm [$inst getITerms] {
      if {![string match A_ADDR* [[$iterm getMTerm] getName]]} continue
      expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}
    }]
    set middle [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
    create_blockage -region [list [expr {$middle - $arbiter_reach}] $y0 [expr {$middle + $arbiter_reach}] $y1] -max_density $arbiter_density
  }
}

# read registers at the macro pins
# A_DOUT is valid 5.2 to 6.5 ns after the clock at the slow corner, so each read register takes the nearest free site in
# the rows beside its pin, and is held there with its net kept whole.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
        lappend registers [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] [$load getInst]]
        set_dont_touch [get_nets [$net getName]]
      }
    }
  }
  set rows [lsort -integer -index 0 -unique [lmap row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
    set gap [expr {$pins_up ? [$row_box yMin] - [$box yMax] : [$box yMin] - [$row_box yMax]}]
    if {$gap < 0 || $gap > $read_register_rows * $row_height + $halo * $dbu} continue
    list [$row_box yMin] [lindex [$row getOrigin] 0] [$row getOrient]
  }]]
  if {!$pins_up} { set rows [lreverse $rows] }
  set rows [lrange $rows 0 [expr {$read_register_rows - 1}]]
  set ends [lrepeat [llength $rows] [$box xMin]]
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin register
    set width [[$register getMaster] getWidth]
    set want [expr {$pin - $width / 2}]
    set best {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set origin [lindex $rows $index 1]
      set x [expr {max($want, [lindex $ends $index])}]
      set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
      if {$x + $width > [$box xMax]} continue
      if {$best eq {} || abs($x - $want) < abs([lindex $best 1] - $want)} { set best [list $index $x] }
    }
    if {$best eq {}} { error "no room for [$register getName] beside [$macro getName]" }
    lassign $best index x
    $register setOrient [lindex $rows $index 2]
    $register setLocation $x [lindex $rows $index 0]
    $register setPlacementStatus FIRM
    lset ends $index [expr {$x + $width}]
  }
}

global_placement -density $place_density

# supply pins of the cells added in this stage
global_connect

write_db $::env(OUT).odb
write_def $::env(OUT).def
