source [file join [file dirname [info script]] read_flat.tcl]

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set failures {}

# parasitics on every loaded net
# Drivers without a load (dummy clock loads, spare cells) and the ports, whose nets end on the
# bond side of their pads, carry no parasitics and are not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  lappend failures "[llength $bare] loaded nets without parasitics, such as the one from [lindex $bare 0]"
}

# setup and hold over both levels
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat_timing %s %s setup_slack_ns %.3f tns_ns %.3f" $mode $corner $setup [total_negative_slack -max]]
puts [format "flat_timing %s %s hold_slack_ns %.3f tns_ns %.3f" $mode $corner $hold [total_negative_slack -min]]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  lappend failures "no constrained path"
}
if {$setup < 0} {
  lappend failures [format "setup slack %.3f ns" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold slack %.3f ns" $hold]
}

report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $::env(REPORT)

foreach failure $failures {
  puts "flat_timing $mode $corner FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "flat_timing $mode $corner PASS"
