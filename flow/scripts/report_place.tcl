# PLACED TIMING
# Setup at SS with ideal clocks, derates and uncertainty from the SDC, and
# wires estimated from placement.
set ::env(CHECK_DB) $::env(RESULTS_DIR)/3_place.odb
source $::env(FLOW_SCRIPTS)/load_placed.tcl
estimate_parasitics -placement

set report $::env(FLOW_REPORT)
proc puts_report {text report} {
  set file [open $report a]
  puts $file "\n$text\n"
  close $file
}
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set file [open $report w]
puts $file "worst setup slack [format %.1f $worst] ps"
puts $file "wns [format %.1f [expr {min(0, $worst)}]] ps"
puts $file "tns [format %.1f $total] ps"
close $file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout} -digits 1 >> $report
puts_report "REGISTER TO REGISTER" $report
foreach clock {clk ring_clk} {
  report_checks -path_delay max -path_group $clock -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout} -digits 1 >> $report
}
puts_report "ENDPOINTS" $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
