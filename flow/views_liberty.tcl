source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

# one corner in the session
# With several corners loaded the fast model gets the slow clock-to-output, which hides hold misses at the chip.
set corner $::env(CORNER)
set libs [dict create \
  slow $slow_libs \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/${log_macro}_typ_1p20V_25C.lib $kit_dir/${cache_macro}_typ_1p20V_25C.lib] \
  fast $fast_libs]
foreach lib [dict get $libs $corner] { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(OUT)/dory_mus.$corner.spef

# The constraints have no set_driving_cell, because the model would count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_timing_model -library_name dory_mus_$corner -cell_name dory_mus $::env(OUT)/dory_mus_$corner.lib
