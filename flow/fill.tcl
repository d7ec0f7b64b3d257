source flow/settings.tcl
set_thread_count $threads
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(IN).odb

# fill without decap cells, whose Metal1 breaks M1.b of the kit's rules
filler_placement $fill_cells
global_connect
check_placement

# the database and DEF are written before extraction, which drops the router's patches
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# timing at both corners on the extracted wires, which reach the timer through SPEF
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/kit_rc.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef
read_corner_spef $::env(OUT).spef
set reports $::env(REPORTS)
report_worst_slack -max -digits 3 > $reports/final_summary.txt
report_tns -max -digits 3 >> $reports/final_summary.txt
report_worst_slack -min -digits 3 >> $reports/final_summary.txt
report_tns -min -digits 3 >> $reports/final_summary.txt
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 3 >> $reports/final_summary.txt
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -digits 3 >> $reports/final_summary.txt
report_design_area >> $reports/final_summary.txt
