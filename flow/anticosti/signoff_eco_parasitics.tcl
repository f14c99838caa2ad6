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
