source $::env(SCRIPTS_DIR)/util.tcl
# Extraction orders every wire of the database again, and the detailed router then reads many
# reordered wires with an extended end as skewed (DRT-1010). The database that the stage
# repairs and routes is therefore never extracted in the same session. This script extracts it
# in a session of its own and writes one SPEF a corner.
log_cmd read_db $::env(PARASITICS_ODB)
set stem $::env(PARASITICS_STEM)

# cut resistances as sign-off sets them, from the technology LEF
source $::env(FLOW_LIB)/cut_resistances.tcl
set cut_resistances [cut_resistances $::env(TECH_LEF)]
puts "signoff eco: cut resistances $cut_resistances"
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $stem.spef

# nets split in the extraction
# The detailed router can write a net as paths that touch without a junction, and the
# extraction then leaves a part of the net unjoined although the layout connects it (LVS
# passes). Sign-off's parasitics check fails on such a net, so the ECO pass routes it again.
proc find_root {parents node} {
  upvar $parents parent
  while {$parent($node) ne $node} {
    set node $parent($node)
  }
  return $node
}

proc split_nets {spef} {
  set names {}
  set split {}
  set in_net 0
  set section ""
  set spef_file [open $spef]
  while {[gets $spef_file line] >= 0} {
    set fields [split [string trim $line]]
    set key [lindex $fields 0]
    if {$in_net == 0 && [regexp {^\*[0-9]+$} $key] && [llength $fields] == 2} {
      dict set names $key [lindex $fields 1]
    } elseif {$key eq "*D_NET"} {
      set in_net 1
      set net [lindex $fields 1]
      set section ""
      set pins {}
      array unset parent
    } elseif {$in_net && $key in {*CONN *CAP *RES}} {
      set section $key
    } elseif {$in_net && $key eq "*END"} {
      set roots {}
      foreach pin $pins {
        if {![info exists parent($pin)]} {
          set parent($pin) $pin
        }
        dict set roots [find_root parent $pin] 1
      }
      if {[dict size $roots] > 1} {
        set name [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
        lappend split [string map {\\ {}} $name]
      }
      set in_net 0
    } elseif {$in_net && $section eq "*CONN" && $key in {*I *P}} {
      lappend pins [lindex $fields 1]
    } elseif {$in_net && $section eq "*RES" && [llength $fields] >= 4} {
      foreach node [lrange $fields 1 2] {
        if {![info exists parent($node)]} {
          set parent($node) $node
        }
      }
      set parent([find_root parent [lindex $fields 1]]) [find_root parent [lindex $fields 2]]
    }
  }
  close $spef_file
  return $split
}

set split [split_nets $stem.spef]
set split_file [open ${stem}_split_nets.txt w]
foreach net $split {
  puts $split_file $net
}
close $split_file
puts "signoff eco: [llength $split] nets split in the extraction: [lrange $split 0 9]"

# corners
# The kit's extraction rules are nominal, so the slow and fast corners take its capacitance
# times 1.12 and 0.88 (C_UNIT), as sign-off does.
set spef_file [open $stem.spef]
set text [read $spef_file]
close $spef_file
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "signoff eco: $stem.spef has no C_UNIT of 1 PF"
  }
  set corner_file [open ${stem}_$corner.spef w]
  puts -nonewline $corner_file $scaled
  close $corner_file
}
file delete $stem.spef
