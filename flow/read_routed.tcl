source flow/settings.tcl
set_thread_count $threads
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/kit_rc.tcl

# extracted wires at each corner
# The corner copies that a routed stage wrote beside its SPEF are read where they exist. A database kept without its
# SPEF is extracted here as the routed stages extract it, into the report's own folder, since the database's folder
# may belong to another run.
set spef $::env(SPEF)
set copies {}
dict for {corner scale} $wire_cap_scale {
  set copy [file rootname $spef].$corner.spef
  if {![file exists $copy]} { set copies {}; break }
  set file [open $copy]
  set header [read $file 2000]
  close $file
  if {[string first "*C_UNIT $scale PF" $header] < 0} { error "$copy does not carry the factor $scale of the $corner corner" }
  lappend copies $corner $copy
}
if {$copies ne {}} {
  foreach {corner copy} $copies { read_spef -corner $corner $copy }
  read_sdc $::env(SDC)
  set wires "read from [file rootname $spef].{[join [dict keys $wire_cap_scale] ,]}.spef"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(WORK)/[file tail $spef]
  write_spef $spef
  read_corner_spef $spef
  set wires "extracted into $spef"
}
