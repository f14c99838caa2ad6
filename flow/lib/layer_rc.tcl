source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's RC script sets every via to a tenth of the technology LEF's resistance, and
# extraction then read slow nets of the chip faster than sign-off does. The LEF's own values
# are set again, as sign-off extracts with them.
source $::env(FLOW_LIB)/cut_resistances.tcl
foreach {layer ohms} [cut_resistances $::env(TECH_LEF)] {
  if {$layer ne "Cont"} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}
