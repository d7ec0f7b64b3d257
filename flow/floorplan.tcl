source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design dory_mus
read_sdc $::env(SDC)

# buffers of synthesis are rebuilt by placement, where wires are known
remove_buffers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_object $found }
}
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set site_width [expr {[$site_object getWidth] / double($dbu)}]

# area with the scan flops that replace the plain ones
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline
initialize_floorplan -site $site -die_area $die_box -core_area $core_box
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
lassign $core_box x0 y0 x1 y1
if {abs($core_width - ($x1 - $x0)) > 0.001 || abs($core_height - ($y1 - $y0)) > 0.001 || abs($core_x - $x0) > 0.001 || abs($core_y - $y0) > 0.001} {
  error [format "core came out at %.2f %.2f, %.2f x %.2f um, not %s" $core_x $core_y $core_width $core_height $core_box]
}

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros by master and instance path
set log_ways {}
set cache_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq $log_macro} {
    if {![regexp {^g_bank\[(\d+)\]\.u_bank\.u_way([01])\.u_macro$} $name -> bank way]} { error "unexpected log macro $name" }
    dict set log_ways $bank $way $inst
  } elseif {$master eq $cache_macro} {
    if {![regexp {^u_seg_cache\.g_macro\[([0-3])\]\.u_sram\.u_macro$} $name -> index]} { error "unexpected cache macro $name" }
    dict set cache_macros $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "unexpected macro $name of $master"
  }
}
set banks [dict size $log_ways]
if {[dict size $cache_macros] != 4} { error "found [dict size $cache_macros] cache macros, not 4" }
dict for {bank ways} $log_ways {
  if {[dict size $ways] != 2} { error "bank $bank has [dict size $ways] ways" }
}

proc snap {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

proc place_pair {bottom top x y channel} {
  # the lower macro is mirrored so that both pin edges face the channel
  global block dbu row_height core_y
  set height [expr {[[$bottom getMaster] getHeight] / double($dbu)}]
  set upper_y [snap [expr {$y + $height + $channel}] $core_y $row_height]
  foreach {inst orient ly} [list $bottom MX $y $top R0 $upper_y] {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($ly * $dbu)}]
    $inst setPlacementStatus FIRM
  }
  return [expr {$upper_y + [[$top getMaster] getHeight] / double($dbu)}]
}

# five columns: west strip, log banks, spine, cache, east strip
set log_width [expr {[[$db findMaster $log_macro] getWidth] / double($dbu)}]
set log_height [expr {[[$db findMaster $log_macro] getHeight] / double($dbu)}]
set cache_height [expr {[[$db findMaster $cache_macro] getHeight] / double($dbu)}]
set strips [expr {$core_width - 2 * ($log_width + 2 * $halo)}]
set strip_scale [expr {$strips / double($west_strip + $spine + $east_strip)}]
set log_x [snap [expr {$core_x + $west_strip * $strip_scale + $halo}] $core_x $site_width]
set cache_x [snap [expr {$log_x + $log_width + 2 * $halo + $spine * $strip_scale}] $core_x $site_width]

set log_pairs [expr {min($banks, $pairs_in_log_column)}]
set extra_pairs [expr {$banks - $log_pairs}]
set log_pair_height [expr {2 * $log_height + $log_channel}]
set cache_pair_height [expr {2 * $cache_height + $cache_channel}]
set log_column [expr {$log_pairs * $log_pair_height + ($log_pairs - 1) * $pair_gap}]
set cache_column [expr {2 * $cache_pair_height + $pair_gap + $extra_pairs * ($log_pair_height + $pair_gap)}]

set y [snap [expr {$core_y + ($core_height - $log_column) / 2}] $core_y $row_height]
for {set bank 0} {$bank < $log_pairs} {incr bank} {
  set top [place_pair [dict get $log_ways $bank 0] [dict get $log_ways $bank 1] $log_x $y $log_channel]
  set y [snap [expr {$top + $pair_gap}] $core_y $row_height]
}
set y [snap [expr {$core_y + ($core_height - $cache_column) / 2}] $core_y $row_height]
foreach {bottom top} {0 1 2 3} {
  set end [place_pair [dict get $cache_macros $bottom] [dict get $cache_macros $top] $cache_x $y $cache_channel]
  set y [snap [expr {$end + $pair_gap}] $core_y $row_height]
}
for {set bank $log_pairs} {$bank < $banks} {incr bank} {
  set top [place_pair [dict get $log_ways $bank 0] [dict get $log_ways $bank 1] $cache_x $y $log_channel]
  set y [snap [expr {$top + $pair_gap}] $core_y $row_height]
}

# keep-out around every macro
cut_rows -halo_width_x $halo -halo_width_y $halo

set report [open $::env(REPORTS)/floorplan.txt w]
set die [$block getDieArea]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um at %.2f %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  $core_width $core_height $core_x $core_y]
puts $report [format "cells with scan %.0f um2, macros %.0f um2, utilization %.1f%% at the start of placement, %.0f%% planned" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $utilization}]]
puts $report [format "log column x %.2f, cache column x %.2f, strips scaled by %.3f" $log_x $cache_x $strip_scale]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-32s %s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report

write_db $::env(OUT).odb
write_def $::env(OUT).def
