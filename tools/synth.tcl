# gatesyn tools/synth.tcl OUT_DIR SDC FILE_LIST [NAME=VALUE ..]
lassign $argv out_dir sdc file_list
set parameters [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count [expr {min(8, [info exists ::env(THREADS)] ? $::env(THREADS) : 8)}]

# slow corner, cells first since the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(KIT_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(KIT_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# scan flops are swapped in after the floorplan, and clock gates come only from mus_clock_gate
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# registers keep their names and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $handle
set options {}
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl -top dory_mus {*}$options $files

read_sdc -read_dir /opt/signoff $sdc

# an ECO synthesis follows the operators that the base's synthesis recorded, so that its netlist stays close to the base's
set follow {}
if {[info exists ::env(SYNTH_FOLLOW)]} { set follow [list -like $::env(SYNTH_FOLLOW)] }
synthesize -stages $out_dir/stages {*}$follow
if {[info exists ::env(SYNTH_RECORD)]} { report_choices > $::env(SYNTH_RECORD) }

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/dory_mus.v
