# GLOBAL ROUTE
# Clock nets keep to M4 and above, where their wires are estimated.
export MIN_CLK_ROUTING_LAYER = M4

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64
export SKIP_REPORT_METRICS = 1

# Design and timing repair run again on the global routes, with the same
# corners, margins and clock arrivals as after the tree.
export SKIP_INCREMENTAL_REPAIR = 0
