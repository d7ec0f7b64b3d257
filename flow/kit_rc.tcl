# resistance of the cut layers, for extraction and for wire estimates on routes
# The platform's RC file gives every via between Metal1 and TopMetal2 a tenth of the resistance that the technology
# LEF gives its cut layer (2 against 20 ohm a cut on Via1 to Via4), and extraction reads a cut's resistance from the
# database. Sign-off takes the LEF's. The routing stages source this file after the platform's RC file, so that the
# repair on extracted wires sees the vias as sign-off does: on route-09 the flow's extraction gave one long net 343 ohm
# where sign-off's gave 1,053, and setup came out 0.7 ns worse at sign-off than in the flow.

proc lef_cut_resistances {lef} {
  set cuts {}
  set layer ""
  set cut 0
  set file [open $lef]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set cut 0 }
      VIA - VIARULE - SITE - MACRO { set layer "" }
      TYPE { if {$layer ne "" && [lindex $words 1] eq "CUT"} { set cut 1 } }
      RESISTANCE { if {$layer ne "" && $cut} { dict set cuts $layer [lindex $words 1] } }
      END { if {[lindex $words 1] eq $layer} { set layer "" } }
    }
  }
  close $file
  if {![dict size $cuts]} { error "no cut layer with a resistance in $lef" }
  return $cuts
}

set kit_cuts [lef_cut_resistances $tech_lef]
foreach {layer ohms} $kit_cuts {
  set cut_layer [[ord::get_db_tech] findLayer $layer]
  if {$cut_layer eq "NULL"} { error "cut layer $layer of $tech_lef is not in the database" }
  $cut_layer setResistance $ohms
  # the estimates count resistance in kilohm, the Liberty's unit
  if {$layer ne "Cont"} { set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] }
}

# extracted wires at each corner, and the constraints read after them
# Extraction is at the rules' nominal corner. Sign-off takes the wires' capacitance 12% higher at the slow corner and
# 12% lower at the fast one, and the timer reads a SPEF's capacitance in the unit of its header, so each corner gets a
# copy of the SPEF whose unit carries its factor. Resistance is the same at every corner.
proc read_corner_spef {spef} {
  global wire_cap_scale
  set file [open $spef]
  set text [read $file]
  close $file
  dict for {corner scale} $wire_cap_scale {
    set copy [file rootname $spef].$corner.spef
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} { error "$spef has no capacitance unit of 1 PF" }
    set file [open $copy w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $copy
  }
  # The port budgets count from the mean clock arrival at the registers, which the constraints take when they are
  # read. Read before the wires, they took a register whose routed clock came 0.45 ns after the mean on route-11, and
  # the flow's setup figure was 0.05 ns worse than with the constraints read after them, as sign-off reads them.
  # A stage that leaves scan_en free for hold repair frees it again.
  read_sdc $::env(SDC)
  if {[info exists ::scan_en_free] && $::scan_en_free} { unset_case_analysis [get_ports scan_en] }
}
