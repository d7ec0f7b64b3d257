source flow/settings.tcl
set_thread_count $threads
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(IN).odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails fed from vertical TopMetal1 by stacked vias, pins on TopMetal1 so that TopMetal2 stays free
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# horizontal Metal5 straps over the rows, joined to TopMetal1 alone
# Each strap lies in the middle of a row, between two rails, so that the stacked vias from every rail to TopMetal1
# pass beside it. A strap over a rail, or a via array from the rails up to Metal5, leaves the rails of the other net
# unjoined (PDN-0179) or closes Metal2 to Metal4 along the strap.
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set row_strap_pitch [expr {$row_strap_rows * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $row_strap_width -pitch $row_strap_pitch -offset [expr {$row_height / 2}] \
  -spacing [expr {$row_strap_pitch / 2 - $row_strap_width}]
add_pdn_connect -grid core -layers [list Metal5 $supply_pin_layer]

# the macros' supply stripes on Metal4 end short of either edge, so the strap pitch leaves VDD straps over both the pin band and the array band
define_pdn_grid -name macros -macro -cells [list $log_macro $cache_macro] -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}] -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -starts_with POWER
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers [list Metal5 $supply_pin_layer]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUT).odb
write_def $::env(OUT).def
