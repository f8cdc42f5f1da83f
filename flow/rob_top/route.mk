# GLOBAL ROUTE
# Clock nets keep to M4 and above, where their wires are estimated.
export MIN_CLK_ROUTING_LAYER = M4

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64
export SKIP_REPORT_METRICS = 1

# The flow's own repair after global routing is replaced by the hook, which
# repairs design and setup on the global routes and leaves hold to the tree
# step and the ECO stage (top_grt_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_repair.tcl
