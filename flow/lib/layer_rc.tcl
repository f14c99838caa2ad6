source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's RC script sets every via to a tenth of the technology LEF's resistance.
# Extraction gives the same result either way, but the parasitics estimated from placement and
# global routes take this value, so the LEF's own is set again.
source $::env(FLOW_LIB)/cut_resistances.tcl
foreach {layer ohms} [cut_resistances $::env(TECH_LEF)] {
  if {$layer ne "Cont"} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}
