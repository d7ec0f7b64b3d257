source flow/settings.tcl
set_thread_count $threads
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(IN).odb
set block [ord::get_db_block]

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# scan_en is left free here, so that shift paths from each flop into the next one's SCD get hold repair; the scan
# constraints hold it for sign-off
unset_case_analysis [get_ports scan_en]

set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# timing at both corners, the tree propagated
estimate_parasitics -placement
set reports $::env(REPORTS)
report_worst_slack -max -digits 3 > $reports/cts_summary.txt
report_tns -max -digits 3 >> $reports/cts_summary.txt
report_worst_slack -min -digits 3 >> $reports/cts_summary.txt
report_tns -min -digits 3 >> $reports/cts_summary.txt
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 3 >> $reports/cts_summary.txt
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_clock_skew -digits 3 >> $reports/cts_summary.txt
report_design_area >> $reports/cts_summary.txt

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
