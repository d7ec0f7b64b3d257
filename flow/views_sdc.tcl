source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

# every corner of the views
define_corners slow typ fast
set libs [dict create \
  slow $slow_libs \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/${log_macro}_typ_1p20V_25C.lib $kit_dir/${cache_macro}_typ_1p20V_25C.lib] \
  fast $fast_libs]
dict for {corner files} $libs {
  foreach lib $files { read_liberty -corner $corner $lib }
}
read_def $::env(DEF)
set out $::env(OUT)
foreach corner {slow typ fast} {
  read_spef -corner $corner $out/dory_mus.$corner.spef
}
set ::clock_tree_built 1

# constraints as the timer reads them
# With WRITE set, each constraint command of the mode's SDC is written out after it has run, its objects given by the
# query that found them or else by name, below the comments that precede it in the source. Figures and reference pins
# come out fixed, and nothing is sourced. Without WRITE the written file is read back alone.
set sdc $::env(SDC)
if {[info exists ::env(WRITE)]} {
  set file [open $sdc]
  set source_text [read $file]
  close $file
  set source_lines [split $source_text \n]
  set written {}
  set queries [dict create]
  set referenced [dict create]
  set search_from 0

  proc query_text {name arguments result} {
    global queries
    if {[llength $result]} { dict set queries $result "\[[list $name {*}$arguments]\]" }
  }

  proc object_text {value} {
    global queries
    if {[dict exists $queries $value]} { return [dict get $queries $value] }
    set kinds {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks}
    if {[llength $value] && [regexp {_p_(\w+)$} [lindex $value 0] -> kind] && [dict exists $kinds $kind]} {
      if {$kind eq "Clock"} {
        set names [lmap object $value { get_name $object }]
      } else {
        set names [lmap object $value { get_full_name $object }]
      }
      return "\[[dict get $kinds $kind] [list $names]\]"
    }
    return [list $value]
  }

  # comment lines of the source between the last command written and this one
  proc comments_before {command_text} {
    global source_text source_lines search_from
    set at [string first $command_text $source_text $search_from]
    if {$at < 0} { return {} }
    set start [regexp -all \n [string range $source_text 0 $search_from]]
    set line [regexp -all \n [string range $source_text 0 $at]]
    set search_from [expr {$at + [string length $command_text]}]
    set found {}
    foreach text [lrange $source_lines $start $line-1] {
      if {[string match {#*} [string trim $text]]} { lappend found [string trim $text] }
    }
    if {[llength $found]} { set found [linsert $found 0 ""] }
    return $found
  }

  proc record {name arguments} {
    global written referenced
    set frame [info frame -2]
    if {[dict exists $frame proc] || ![dict exists $frame cmd]} return
    lappend written {*}[comments_before [dict get $frame cmd]]
    set words [list $name]
    set option ""
    foreach argument $arguments {
      if {$option eq "-reference_pin"} {
        set pin [get_full_name $argument]
        if {![dict exists $referenced $pin]} {
          dict set referenced $pin 1
          lappend written "# port delays count from the clock arrival at $pin, the register nearest the mean arrival"
        }
        lappend words "\[get_pins [list $pin]\]"
      } elseif {[string match {-[a-z]*} $argument]} {
        lappend words $argument
      } else {
        lappend words [object_text $argument]
      }
      set option $argument
    }
    lappend written [join $words " "]
  }

  foreach name {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers} {
    rename $name ::original_$name
    proc $name args [format {
      set result [::original_%1$s {*}$args]
      query_text %1$s $args $result
      return $result
    } $name]
  }
  foreach name {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_input_transition set_load
                set_max_capacitance set_max_transition set_max_fanout set_timing_derate set_input_delay set_output_delay
                set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing} {
    rename $name ::original_$name
    proc $name args [format {
      set result [::original_%1$s {*}$args]
      record %1$s $args
      return $result
    } $name]
  }
}
read_sdc $sdc

# worst slack at each corner, compared between the two sessions
set figures [open $::env(FIGURES) w]
foreach corner {slow typ fast} {
  foreach side {max min} {
    set slacks [lmap path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] { get_property $path slack }]
    puts $figures [format "%s %s %.4f" $corner $side [tcl::mathfunc::min {*}$slacks]]
  }
}
close $figures

if {[info exists ::env(WRITE)]} {
  set file [open $::env(WRITE) w]
  puts $file [string trimleft [join $written \n] \n]
  close $file
}
