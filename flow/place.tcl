source flow/settings.tcl
set_thread_count $threads
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(IN).odb
set block [ord::get_db_block]
read_sdc $::env(SDC)
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal $signal_layers

global_placement -incremental -timing_driven -density $place_density

# the legalizer takes a density limit for a hard blockage and would empty the channel mouths, so the limits serve global placement alone
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

estimate_parasitics -placement
repair_design

# the read registers stand on legal sites beside their pins, and the legalizer leaves them there
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
detailed_placement

# setup repair on legal places, so that the cells it adds land beside their neighbours and not across a macro
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# timing at the slow corner with the constraints' derates, clocks still ideal
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.txt
report_tns -digits 3 > $reports/place_summary.txt
report_wns -digits 3 >> $reports/place_summary.txt
report_worst_slack -min -digits 3 >> $reports/place_summary.txt
foreach clock {core_clk dma_clk} {
  report_checks -path_delay max -to [get_clocks $clock] -format end -group_path_count 1 -digits 3 >> $reports/place_summary.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area >> $reports/place_summary.txt

# supply pins of the cells added in this stage
global_connect

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
