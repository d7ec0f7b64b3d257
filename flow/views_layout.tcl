source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(DEF)
set out $::env(OUT)

# abstract
write_abstract_lef $out/dory_mus.lef

# netlists
# The fill cells hold no device and no signal, so neither netlist lists them.
write_verilog -remove_cells {sg13g2_fill_*} $out/dory_mus.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $out/dory_mus.pg.v

# extraction as in the routed stages
source $platform/setRC.tcl
source flow/kit_rc.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/dory_mus.typ.spef

# The slow and fast copies carry the corner's capacitance factor in their unit, as the routed stages read them.
set file [open $out/dory_mus.typ.spef]
set text [read $file]
close $file
dict for {corner scale} $wire_cap_scale {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} { error "extracted SPEF has no capacitance unit of 1 PF" }
  set file [open $out/dory_mus.$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
