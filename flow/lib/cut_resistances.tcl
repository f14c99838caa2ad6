# cut layer resistances in ohms, as the technology LEF gives them
proc cut_resistances {tech_lef} {
  set resistances {}
  set lef_file [open $tech_lef]
  set layer ""
  set cut 0
  foreach line [split [read $lef_file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\M} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
      dict set resistances $layer $ohms
    } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $lef_file
  if {[dict size $resistances] < 6} {
    error "cut resistances: [dict size $resistances] cut layers with a resistance in $tech_lef"
  }
  return $resistances
}
