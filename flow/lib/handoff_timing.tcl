source [file join [file dirname [info script]] handoff_load.tcl]

set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  error "no constrained path in $level, mode $mode, corner $corner"
}

set summary [list \
  "commit $::env(HANDOFF_COMMIT)" \
  "database $::env(HANDOFF_ODB)" \
  "parasitics $::env(HANDOFF_SPEF)" \
  [format "handoff_timing %s %s %s setup_ns %.3f tns_ns %.3f endpoints %d" $level $mode $corner \
    $setup [total_negative_slack -max] [sta::endpoint_violation_count max]] \
  [format "handoff_timing %s %s %s hold_ns %.3f tns_ns %.3f endpoints %d" $level $mode $corner \
    $hold [total_negative_slack -min] [sta::endpoint_violation_count min]] \
  [format "handoff_timing %s %s %s max_slew %d max_capacitance %d" $level $mode $corner \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]]

set report $::env(HANDOFF_REPORT)
set out [open $report w]
foreach line $summary {
  puts $line
  puts $out $line
}
close $out

# worst paths over the level, then the worst paths through its ports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min_max -from [all_inputs -no_clocks] -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_checks -path_delay min_max -to [all_outputs] -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 3 >> $report

# Insertion delay and skew of core_clk without derates, as the parent balances them. A lane
# instance at the top counts its clock pin only.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
utl::teeStringBegin
report_clock_latency -clock core_clk -digits 3
set latency_log [utl::teeStringEnd]
if {![regexp {([-0-9.]+)\s+([-0-9.]+) latency\s+([-0-9.]+) skew} $latency_log -> early late skew]} {
  error "no core_clk latency in $level"
}
set out [open $report a]
puts $out $latency_log
puts $out [format "handoff_timing %s %s %s clock_latency_ns %s to %s skew_ns %s" $level $mode $corner $early $late $skew]
close $out
