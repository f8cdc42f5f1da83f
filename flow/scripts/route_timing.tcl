# ROUTED TIMING
# The routed database is extracted and timed at both corners, each with its
# own reading of the SPEF, against the flow SDC read again on the built tree,
# before the final stage. The repair on these wires is not in this stage yet:
# repair_timing -hold on extracted wires legalised and extracted again after
# every buffer (about two minutes a buffer at 46,000 cells), and with the
# database's global routes loaded it stopped on RSZ-0074 or crashed in the
# router's database callbacks (run 23 record).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}

set report $::env(REPORTS_DIR)/5_5_route_timing.rpt
set file [open $report w]
puts $file "setup [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
puts $file "hold [format %.1f [sta::worst_slack -min]] ps, tns [format %.1f [sta::total_negative_slack -min]] ps"
close $file
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end >> $report
utl::info FLW 981 "Routed timing: [exec head -2 $report]"
