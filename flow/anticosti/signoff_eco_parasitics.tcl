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

# pins that the extraction leaves apart from their driver
# The detailed router can write a net so that the extraction joins one of its pins to no
# resistor path from the driver, although the layout connects it (LVS passes); sign-off's
# parasitics check then fails on the net. Each such pin is listed as "net instance pin", and
# the ECO pass (signoff_eco.tcl) swaps it with an equivalent input of its cell, so that both
# nets are routed again. The list is read from the written SPEF's connections (*CONN) and
# resistors (*RES).
proc find_root {parents node} {
  upvar $parents parent
  while {$parent($node) ne $node} {
    set node $parent($node)
  }
  return $node
}

proc spef_name {names name} {
  if {[dict exists $names $name]} {
    set name [dict get $names $name]
  }
  return [string map {\\ {}} $name]
}

proc split_pins {spef} {
  set names {}
  set split {}
  set in_net 0
  set section ""
  set spef_file [open $spef]
  while {[gets $spef_file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    set key [lindex $fields 0]
    if {$in_net == 0 && [regexp {^\*[0-9]+$} $key] && [llength $fields] == 2} {
      dict set names $key [lindex $fields 1]
    } elseif {$key eq "*D_NET"} {
      set in_net 1
      set net [lindex $fields 1]
      set section ""
      set pins {}
      set drivers {}
      array unset parent
    } elseif {$in_net && $key in {*CONN *CAP *RES}} {
      set section $key
    } elseif {$in_net && $key eq "*END"} {
      foreach pin $pins {
        if {![info exists parent($pin)]} {
          set parent($pin) $pin
        }
      }
      foreach pin $drivers {
        if {![info exists parent($pin)]} {
          set parent($pin) $pin
        }
      }
      set roots {}
      foreach pin [concat $drivers $pins] {
        dict set roots [find_root parent $pin] 1
      }
      if {[dict size $roots] > 1 && [llength $drivers] != 1} {
        error "signoff eco: net [spef_name $names $net] is split in $spef and has [llength $drivers] drivers"
      } elseif {[dict size $roots] > 1} {
        set root [find_root parent [lindex $drivers 0]]
        foreach pin $pins {
          if {[find_root parent $pin] ne $root} {
            if {![regexp {^(.*):([^:]+)$} $pin -> inst term]} {
              error "signoff eco: unparsed pin $pin in $spef"
            }
            lappend split [list [spef_name $names $net] [spef_name $names $inst] $term]
          }
        }
      }
      set in_net 0
    } elseif {$in_net && $section eq "*CONN" && $key eq "*I"} {
      if {[lindex $fields 2] eq "O"} {
        lappend drivers [lindex $fields 1]
      } else {
        lappend pins [lindex $fields 1]
      }
    } elseif {$in_net && $section eq "*CONN" && $key eq "*P"} {
      # a top port: an input port drives the net, an output port is a load
      if {[lindex $fields 2] eq "I"} {
        lappend drivers [lindex $fields 1]
      } else {
        lappend pins [lindex $fields 1]
      }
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
  if {$in_net} {
    error "signoff eco: $spef ends inside a net"
  }
  return $split
}

set split [split_pins $stem.spef]
set split_file [open ${stem}_split_pins.txt w]
foreach item $split {
  puts $split_file [join $item]
}
close $split_file
puts "signoff eco: [llength $split] pins apart from their driver in the extraction: [lrange $split 0 9]"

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
