# REPAIR ON GLOBAL ROUTES
# Design and setup repair on the global routes' parasitics. Hold stays with
# the tree step and the ECO on the routed database: on these parasitics the
# flow's hold pass placed 20 buffers in 35 minutes of 2,207 endpoints (run 21),
# since it legalises and reroutes after every few buffers.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/top_legalise.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/top_legalise.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# RESULT ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
